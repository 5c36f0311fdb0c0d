# -----------------------------------------------------------------------------
# scripts/layout_picture.py   routed layout picture from the database
# -----------------------------------------------------------------------------

# Run as: VFV_PICTURE_DB=ODB VFV_PICTURE_PNG=PNG openroad -python -exit scripts/layout_picture.py
# OpenROAD's Python carries odb, NumPy and the KLayout modules, so the
# database is read and drawn in one process.

import os
import sys

import numpy
import odb
import klayout.db as kdb
import klayout.lay as lay

WIDTH_PX = 800
BIN_ROWS = 8
MARGIN   = {"west": 20.0, "east": 20.0, "south": 26.0, "north": 6.0}
PIN_TICK = 3.0

# colour ramp, cell area per bin from 0 to 100% of the bin
HEAT = ["#fff7d6", "#ffe69a", "#fed36e", "#fdb04a", "#fc8a3a", "#f0592a", "#d9301e", "#a8071a"]

MACRO_FILL  = "#c9d6ea"
MACRO_FRAME = "#1f3f7a"
NOTCH_FILL  = "#9a9a9a"
DIE_FRAME   = "#202020"
TEXT        = "#101010"
BUMP_FRAME  = {"VDD": "#c00000", "VSS": "#0050c0"}
PIN_COLOUR  = {"ingress": "#1a8a1a", "egress": "#d07000", "axil": "#7a2ca0", "other": "#404040"}

TABLE_NAMES = {"u_dialog_table": "dialog", "u_rate_table": "rate", "u_media_table": "media"}

db_path  = os.environ.get("VFV_PICTURE_DB")
png_path = os.environ.get("VFV_PICTURE_PNG")
if not (db_path and png_path):
    sys.exit("layout_picture: VFV_PICTURE_DB and VFV_PICTURE_PNG must be set")
if not os.path.isfile(db_path):
    sys.exit(f"layout_picture: no database {db_path}")

# -----------------------------------------------------------------------------
# Database
# -----------------------------------------------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, db_path)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"layout_picture: {db_path} holds no block")
block = chip.getBlock()
dbu   = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def box_um(box):
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


die = box_um(block.getDieArea())
die_w, die_h = die[2] - die[0], die[3] - die[1]

# notch from the routing obstructions over the MAC corner
corner = [box_um(obstruction.getBBox()) for obstruction in block.getObstructions()]
corner = [box for box in corner if box[2] >= die[2] and box[3] >= die[3]]
if not corner:
    sys.exit(f"layout_picture: {db_path} has no obstruction at the northeast corner")
notch_x = min(box[0] for box in corner)
notch_y = min(box[1] for box in corner)

# Square bins of a whole number of rows, because a bin that takes seven rows
# and the next eight would draw stripes of about 14%.
rows = list(block.getRows())
if not rows:
    sys.exit(f"layout_picture: {db_path} has no rows")
bin_um = BIN_ROWS * um(rows[0].getSite().getHeight())

# standard-cell area per bin, macros apart
bins_x, bins_y = int(numpy.ceil(die_w / bin_um)), int(numpy.ceil(die_h / bin_um))
cell_area = numpy.zeros((bins_y, bins_x))
macros = []
cell_count = 0
for inst in block.getInsts():
    master = inst.getMaster()
    x1, y1, x2, y2 = box_um(inst.getBBox())
    if master.isBlock():
        macros.append((inst.getName(), master.getName(), x1, y1, x2, y2))
        continue
    if master.isFiller() or master.getType() == "CORE_WELLTAP":
        continue
    col = min(bins_x - 1, int((x1 + x2) / 2 / bin_um))
    row = min(bins_y - 1, int((y1 + y2) / 2 / bin_um))
    cell_area[row, col] += (x2 - x1) * (y2 - y1)
    cell_count += 1
if cell_count == 0 or not macros:
    sys.exit(f"layout_picture: {db_path} has {cell_count} standard cells and {len(macros)} macros")
fill = cell_area / (bin_um * bin_um)

# signal pins by interface, supply pins as bumps
pins, bumps = [], []
for bterm in block.getBTerms():
    name = bterm.getName()
    supply = bterm.getSigType() in ("POWER", "GROUND")
    if name.startswith("s_axis"):
        group = "ingress"
    elif name.startswith("m_axis"):
        group = "egress"
    elif name.startswith("s_axil") or name.startswith("irq"):
        group = "axil"
    else:
        group = "other"
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if supply:
                bumps.append((bterm.getName(), *box_um(box)))
            else:
                pins.append((group, *box_um(box)))
if not pins:
    sys.exit(f"layout_picture: {db_path} has no signal pins")

# A bump's pins are the M9 strips inside its footprint: strips of one net
# whose centres lie within 15 um of the first strip's make one bump, drawn
# as one circle over their extent.
clusters = []
for net, x1, y1, x2, y2 in sorted(bumps):
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    for c in clusters:
        if c[0] == net and abs(c[1] - cx) <= 15 and abs(c[2] - cy) <= 15:
            c[3:] = [min(c[3], x1), min(c[4], y1), max(c[5], x2), max(c[6], y2)]
            break
    else:
        clusters.append([net, cx, cy, x1, y1, x2, y2])
bump_pins = len(bumps)
bumps = []
for net, _, _, x1, y1, x2, y2 in clusters:
    cx, cy, r = (x1 + x2) / 2, (y1 + y2) / 2, max(x2 - x1, y2 - y1) / 2
    bumps.append((net, cx - r, cy - r, cx + r, cy + r))

# -----------------------------------------------------------------------------
# Picture layout
# -----------------------------------------------------------------------------

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def shapes(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return top.shapes(layers[name])


def rect(name, x1, y1, x2, y2):
    shapes(name).insert(kdb.DBox(x1, y1, x2, y2))


def label(name, text, x, y, height, rotate=False, centre=True):
    glyphs = kdb.TextGenerator.default_generator().text(text, layout.dbu, height)
    bounds = glyphs.bbox()
    if rotate:
        glyphs.transform(kdb.Trans(kdb.Trans.R90))
        bounds = glyphs.bbox()
    dx = x / layout.dbu - (bounds.center().x if centre else bounds.left)
    dy = y / layout.dbu - bounds.center().y
    glyphs.move(int(dx), int(dy))
    shapes(name).insert(glyphs)


# cell density
for row in range(bins_y):
    for col in range(bins_x):
        if cell_area[row, col] <= 0.0:
            continue
        level = min(len(HEAT) - 1, int(fill[row, col] * len(HEAT)))
        rect(f"heat{level}", die[0] + col * bin_um, die[1] + row * bin_um,
             min(die[2], die[0] + (col + 1) * bin_um), min(die[3], die[1] + (row + 1) * bin_um))

# notch, owned by the MAC
rect("notch", notch_x, notch_y, die[2], die[3])
label("text", "MAC", (notch_x + die[2]) / 2, (notch_y + die[3]) / 2, 8.0)

# macros, labelled by table and size
for inst_name, master_name, x1, y1, x2, y2 in macros:
    rect("macro", x1, y1, x2, y2)
    table = TABLE_NAMES.get(inst_name.split(".")[0], inst_name.split(".")[0])
    size = master_name.split("_")[-1]
    width = x2 - x1
    label("text", f"{table} {size}", (x1 + x2) / 2, (y1 + y2) / 2, min(4.2, 0.55 * width), rotate=(y2 - y1) > width)

# bumps as round outlines, so that they differ from the macros
for net, x1, y1, x2, y2 in bumps:
    shapes(f"bump_{net}").insert(kdb.DPolygon.ellipse(kdb.DBox(x1, y1, x2, y2), 32))

# signal pins as ticks out of their edge
ticks = {}
for group, x1, y1, x2, y2 in pins:
    xc, yc = (x1 + x2) / 2, (y1 + y2) / 2
    half = 0.25
    if xc <= die[0] + 0.5:
        edge = "west"
        rect(f"pin_{group}", die[0] - PIN_TICK, yc - half, die[0], yc + half)
    elif xc >= die[2] - 0.5:
        edge = "east"
        rect(f"pin_{group}", die[2], yc - half, die[2] + PIN_TICK, yc + half)
    elif yc <= die[1] + 0.5:
        edge = "south"
        rect(f"pin_{group}", xc - half, die[1] - PIN_TICK, xc + half, die[1])
    else:
        edge = "north"
        rect(f"pin_{group}", xc - half, die[3], xc + half, die[3] + PIN_TICK)
    ticks.setdefault((group, edge), []).append(yc if edge in ("west", "east") else xc)

# die outline as an L
outline = kdb.DPolygon([kdb.DPoint(die[0], die[1]), kdb.DPoint(die[2], die[1]), kdb.DPoint(die[2], notch_y),
                        kdb.DPoint(notch_x, notch_y), kdb.DPoint(notch_x, die[3]), kdb.DPoint(die[0], die[3])])
shapes("die").insert(outline)

# interface names beside their pins
GROUP_NAMES = {"ingress": "ingress", "egress": "egress", "axil": "AXI4-Lite and irq", "other": "clocks, resets and scan"}
for (group, edge), places in ticks.items():
    middle = (min(places) + max(places)) / 2
    if edge == "west":
        label("text", GROUP_NAMES[group], die[0] - PIN_TICK - 5.0, middle, 5.0, rotate=True)
    elif edge == "east":
        label("text", GROUP_NAMES[group], die[2] + PIN_TICK + 5.0, middle, 5.0, rotate=True)
    elif edge == "south":
        label("text", GROUP_NAMES[group], middle, die[1] - PIN_TICK - 5.0, 4.5)
    else:
        label("text", GROUP_NAMES[group], middle, die[3] + PIN_TICK + 3.0, 4.5)

# density scale under the south edge
scale_y = die[1] - MARGIN["south"] + 2.0
scale_x = die[0] + 4.0
step = 10.0
for level in range(len(HEAT)):
    rect(f"heat{level}", scale_x + level * step, scale_y, scale_x + (level + 1) * step, scale_y + 5.0)
shapes("scale").insert(kdb.DBox(scale_x, scale_y, scale_x + len(HEAT) * step, scale_y + 5.0))
label("text", "0", scale_x - 3.0, scale_y + 2.5, 4.5)
label("text", "100%", scale_x + len(HEAT) * step + 2.0, scale_y + 2.5, 4.5, centre=False)
label("text", f"cell area per {bin_um:.2f} um bin", scale_x + len(HEAT) * step + 22.0, scale_y + 2.5, 4.5, centre=False)

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

styles = {"die": (None, DIE_FRAME, 2), "notch": (NOTCH_FILL, NOTCH_FILL, 1), "macro": (MACRO_FILL, MACRO_FRAME, 2),
          "text": (TEXT, TEXT, 0), "scale": (None, DIE_FRAME, 1)}
for level, colour in enumerate(HEAT):
    styles[f"heat{level}"] = (colour, colour, 0)
for net, colour in BUMP_FRAME.items():
    styles[f"bump_{net}"] = (None, colour, 2)
for group, colour in PIN_COLOUR.items():
    styles[f"pin_{group}"] = (colour, colour, 0)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
order = [f"heat{level}" for level in range(len(HEAT))] + ["notch", "macro", "bump_VDD", "bump_VSS"] + \
        [f"pin_{group}" for group in PIN_COLOUR] + ["die", "scale", "text"]
for name in order:
    if name not in layers:
        continue
    fill_colour, frame_colour, frame_width = styles[name]
    node = lay.LayerPropertiesNode()
    node.source = f"{layers[name] + 1}/0@{index + 1}"
    node.source_layer_index = layers[name]
    node.source_cellview = index
    node.name = name
    node.frame_color = int(frame_colour[1:], 16)
    node.fill_color = int((fill_colour or frame_colour)[1:], 16)
    node.dither_pattern = 0 if fill_colour else 1
    node.width = frame_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

left, bottom = die[0] - MARGIN["west"], die[1] - MARGIN["south"]
right, upper = die[2] + MARGIN["east"], die[3] + MARGIN["north"]
view.zoom_box(kdb.DBox(left, bottom, right, upper))
height_px = int(round(WIDTH_PX * (upper - bottom) / (right - left)))
view.save_image(png_path, WIDTH_PX, height_px)

# caption
COLOUR_NAMES = {"ingress": "green", "egress": "orange", "axil": "purple", "other": "dark grey"}
kinds = sorted({master for _, master, *_ in macros})
sides = []
for group in PIN_COLOUR:
    edges = sorted({edge for (name, edge) in ticks if name == group})
    if edges:
        sides.append(f"{GROUP_NAMES[group]} on the {' and '.join(edges)} edge ({COLOUR_NAMES[group]})")
print(f"layout_picture: {png_path} written, {WIDTH_PX} x {height_px} px, from {db_path}")
print(f"Layout of vfv, {die_w:g} x {die_h:g} um. Standard-cell area per {bin_um:.2f} um bin is shaded from "
      f"pale (empty) to dark red (full), over {cell_count} cells. The {len(macros)} SRAM macros "
      f"({', '.join(kinds)}) are outlined in blue and labelled by table and size. The MAC's notch is grey. "
      f"Signal pins are ticks on their edge, {', '.join(sides)}. The {len(bumps)} supply bumps "
      f"({bump_pins} M9 pins) are drawn as circles over their pins (VDD red, VSS blue). The supply straps are left out on purpose, because the M8 "
      f"and M9 straps cover the whole core and would hide the cells. The IR maps show the grid.")
