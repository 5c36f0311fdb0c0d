# -----------------------------------------------------------------------------
# tests/cases/integrator_gds_instance_missing.py     GDS less one cell instance
# -----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

good, bad = sys.argv[1:3]

layout = db.Layout()
layout.read(os.path.join(good, "vfv.gds"))
top = layout.top_cells()[0]

# the first single instance of a drawn standard cell
for inst in top.each_inst():
    cell = layout.cell(inst.cell_index)
    if not inst.is_regular_array() and not cell.is_empty() and cell.name.startswith("BUF"):
        print(f"case: instance of {cell.name} at {inst.trans} removed")
        inst.delete()
        break
else:
    sys.exit("case: no BUF instance in the GDS")

os.remove(os.path.join(bad, "vfv.gds"))
layout.write(os.path.join(bad, "vfv.gds"))
