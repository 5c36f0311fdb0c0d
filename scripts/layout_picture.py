# -----------------------------------------------------------------------------
# scripts/layout_picture.py   routed layout picture from the GDS
# -----------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=GDS -rd lyp=LYP -rd png=PNG
# The layer properties come from the platform at run time.

import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 2048

gds_path = globals().get("gds")
lyp_path = globals().get("lyp")
png_path = globals().get("png")
if not (gds_path and lyp_path and png_path):
    sys.exit("layout_picture: gds, lyp and png must be given with -rd")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_path, True)
view.load_layer_props(lyp_path)
view.max_hier()

# cells and the M8/M9 grid would hide the wiring: the drawn M2 to M7 only,
# filled solid
shown = {f"M{level} drawing" for level in range(2, 8)}
for layer in view.each_layer():
    words = layer.name.split()
    layer.visible = " ".join(words[-2:]) in shown
    layer.dither_pattern = 0

view.zoom_fit()
cell = view.cellview(index).cell
box = cell.dbbox()
height = int(WIDTH * box.height() / box.width())
view.save_image(png_path, WIDTH, height)
print(f"layout_picture: {png_path} written, {WIDTH} x {height}")
