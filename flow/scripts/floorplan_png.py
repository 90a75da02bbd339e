# Floorplan picture

import os
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

if len(sys.argv) not in (3, 4):
    raise SystemExit("usage: openroad -python floorplan_png.py ODB PNG [WIDTH]")
odb_file, png_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) == 4 else 1200

# Read the database
if not os.path.isfile(odb_file):
    raise SystemExit(f"floorplan_png: {odb_file} is missing")
print(f"floorplan_png: reading {odb_file}")
database = odb.dbDatabase.create()
if odb.read_db(database, odb_file) is None:
    raise SystemExit(f"floorplan_png: cannot read {odb_file}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def microns(value):
    return value / dbu


die_box = kdb.DBox(microns(die.xMin()), microns(die.yMin()), microns(die.xMax()), microns(die.yMax()))
core_box = kdb.DBox(microns(core.xMin()), microns(core.yMin()), microns(core.xMax()), microns(core.yMax()))

# Sort the instances into macros and standard cells
macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append((inst.getName(), box))
    elif master.getType() != "CORE_SPACER":
        cells.append(box)
line_buffer = sorted((name, box) for name, box in macros if name.startswith("u_line_buffer."))
history = sorted((name, box) for name, box in macros if name.startswith("u_history."))
if len(line_buffer) != 3 or len(history) != 6 or len(macros) != 9:
    raise SystemExit(f"floorplan_png: expected 3 line buffer and 6 history macros, found {len(macros)} macros")
print(f"floorplan_png: {len(cells)} cells, {len(macros)} macros")

# Derive the central region from the macro row
# The third line buffer bank faces the centre, so its pin channel comes
# before the region starts.
channel = 12.0
central_lx = max(microns(box.xMax()) for _, box in line_buffer) + channel
central_ux = min(microns(box.xMin()) for _, box in history)
central_box = kdb.DBox(central_lx, core_box.bottom, central_ux, core_box.top)
print(f"floorplan_png: central region x {central_lx:.3f} to {central_ux:.3f} um")

# Bin the cell area
# The bins are twenty rows (5.4 um) tall and about as wide.
rows_per_bin = 20
bin_height = rows_per_bin * 0.27
columns = round(core_box.width() / bin_height)
bin_rows = round(core_box.height() / bin_height)
bin_width = core_box.width() / columns
bin_height = core_box.height() / bin_rows
area = [[0.0] * columns for _ in range(bin_rows)]
for box in cells:
    x1, y1 = microns(box.xMin()) - core_box.left, microns(box.yMin()) - core_box.bottom
    x2, y2 = microns(box.xMax()) - core_box.left, microns(box.yMax()) - core_box.bottom
    for row in range(max(0, int(y1 / bin_height)), min(bin_rows, int(y2 / bin_height) + 1)):
        overlap_y = min(y2, (row + 1) * bin_height) - max(y1, row * bin_height)
        if overlap_y <= 0:
            continue
        for column in range(max(0, int(x1 / bin_width)), min(columns, int(x2 / bin_width) + 1)):
            overlap_x = min(x2, (column + 1) * bin_width) - max(x1, column * bin_width)
            if overlap_x > 0:
                area[row][column] += overlap_x * overlap_y

# Classify the pins by interface
interfaces = [
    ("raw_ mv_", "raw, mv (north)", "#1a9850"),
    ("hist_", "hist (south)", "#2166ac"),
    ("fused_", "fused (south)", "#7b3294"),
    ("apb_", "apb (west)", "#b35806"),
    ("clk pclk rst_n presetn", "clocks, resets (west)", "#000000"),
    ("scan_", "scan (west)", "#de77ae"),
]


def interface_of(name):
    for index, (prefixes, _, _) in enumerate(interfaces):
        for prefix in prefixes.split():
            if name == prefix or prefix.endswith("_") and name.startswith(prefix):
                return index
    raise SystemExit(f"floorplan_png: pin {name} belongs to no interface")


pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    box = bterm.getBBox()
    pins.append((interface_of(bterm.getName()), microns(box.xCenter()), microns(box.yCenter())))
if not pins:
    raise SystemExit("floorplan_png: no signal pins")
print(f"floorplan_png: {len(pins)} signal pins")

# Set up the layers
# Ten density steps from white to dark red, then the outlines, macros,
# pins and text, drawn in that order.
heat_colors = ["#ffffff", "#fff5d6", "#fee8a8", "#fed17a", "#fdb557",
               "#fc8e3c", "#f4632e", "#dd3a24", "#b81d23", "#800026"]
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tnr_floorplan")
styles = []


def add_layer(color, filled=True, frame=None, line_width=1):
    number = len(styles) + 1
    styles.append((number, color, filled, frame or color, line_width))
    return top.shapes(layout.layer(number, 0))


heat = [add_layer(color) for color in heat_colors]
core_layer = add_layer("#808080", filled=False)
die_layer = add_layer("#000000", filled=False)
region_layer = add_layer("#0570b0", filled=False, line_width=3)
macro_layer = add_layer("#c9d3e3", frame="#203050", line_width=2)
pin_layers = [add_layer(color) for _, _, color in interfaces]
text_layer = add_layer("#000000")
legend_frame = add_layer("#606060", filled=False)

# Draw the density map
for row in range(bin_rows):
    for column in range(columns):
        fraction = area[row][column] / (bin_width * bin_height)
        step = min(len(heat) - 1, int(fraction * 10))
        if step == 0:
            continue
        x = core_box.left + column * bin_width
        y = core_box.bottom + row * bin_height
        heat[step].insert(kdb.DBox(x, y, x + bin_width, y + bin_height))

# Draw the outlines and the region
die_layer.insert(die_box)
core_layer.insert(core_box)
region_layer.insert(central_box)

# Draw text as polygons
# The stroke font has capitals only, so every label reads in capitals.
font = kdb.TextGenerator.default_generator()


def text(label, x, y, height, align="left"):
    region = font.text(label, layout.dbu, height / 0.8)
    box = region.bbox()
    dx = {"left": -box.left, "centre": -box.center().x, "right": -box.right}[align]
    region.move(dx + round(x / layout.dbu), -box.bottom + round(y / layout.dbu))
    text_layer.insert(region)
    return region.bbox().right * layout.dbu


# Draw the macros with short labels
for group, prefix in ((line_buffer, "LB"), (history, "H")):
    for bank, (name, box) in enumerate(group):
        shape = kdb.DBox(microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax()))
        macro_layer.insert(shape)
        text(f"{prefix}{bank}", shape.center().x, shape.center().y - 2.0, 4.0, "centre")

# Name the groups above the die
label_y = die_box.top + 6.0
line_buffer_x = (microns(line_buffer[0][1].xMin()) + microns(line_buffer[-1][1].xMax())) / 2
history_x = (microns(history[0][1].xMin()) + microns(history[-1][1].xMax())) / 2
text("u_line_buffer.bank[0-2] (LB0-LB2)", line_buffer_x, label_y, 3.0, "centre")
text("central region (MAC array, kernel apply)", central_box.center().x, label_y, 3.0, "centre")
text("u_history.bank[0-5] (H0-H5)", history_x, label_y, 3.0, "centre")

# Draw each pin as a tick outside its edge
# Interfaces that share an edge take their own lane, one beside the other,
# because the west edge interleaves APB, scan, clock and reset pins.
tick = 3.0
lane_pitch = 3.6
half = 0.3
edges = {}
for index, x, y in pins:
    distances = {"north": die_box.top - y, "south": y - die_box.bottom, "west": x - die_box.left, "east": die_box.right - x}
    edge = min(distances, key=distances.get)
    edges.setdefault(edge, {}).setdefault(index, []).append(x if edge in ("north", "south") else y)
extents = {}
for edge, groups in edges.items():
    for lane, index in enumerate(sorted(groups)):
        for position in groups[index]:
            inner = lane * lane_pitch
            if edge == "north":
                box = kdb.DBox(position - half, die_box.top + inner, position + half, die_box.top + inner + tick)
            elif edge == "south":
                box = kdb.DBox(position - half, die_box.bottom - inner - tick, position + half, die_box.bottom - inner)
            elif edge == "west":
                box = kdb.DBox(die_box.left - inner - tick, position - half, die_box.left - inner, position + half)
            else:
                box = kdb.DBox(die_box.right + inner, position - half, die_box.right + inner + tick, position + half)
            pin_layers[index].insert(box)
        extents[index] = (edge, min(groups[index]), max(groups[index]), len(groups[index]))

# Name the pin groups on the north and south edges
for index, (edge, low, high, count) in extents.items():
    label = f"{interfaces[index][1].split(' (')[0]} ({count})"
    if edge == "north":
        text(label, high + 2.0, die_box.top, 2.5)
    elif edge == "south":
        text(label, high + 2.0, die_box.bottom - 2.5, 2.5)

# Draw the legend under the die
legend_y = die_box.bottom - 10.0
x = die_box.left
for index, (_, label, _) in enumerate(interfaces):
    pin_layers[index].insert(kdb.DBox(x, legend_y, x + 2.5, legend_y + 2.5))
    x = text(f"{label} {extents[index][3]}", x + 3.5, legend_y, 2.5) + 6.0
key_y = legend_y - 7.0
key_x = text(f"cell area per {bin_width:.1f} x {bin_height:.1f} um bin", die_box.left, key_y, 2.5) + 4.0
for step, layer in enumerate(heat):
    box = kdb.DBox(key_x + step * 6.0, key_y, key_x + (step + 1) * 6.0, key_y + 2.5)
    layer.insert(box)
    legend_frame.insert(box)
for step in (0, 5, 10):
    text(f"{step * 10}%", key_x + step * 6.0, key_y - 4.0, 2.5, "centre")

# Render
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, color, filled, frame, line_width in styles:
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
frame_box = top.dbbox().enlarged(3.0, 3.0)
height = round(width * frame_box.height() / frame_box.width())
view.save_image_with_options(png_file, width, height, 0, 2, 0, frame_box, False)
print(f"floorplan_png: wrote {png_file} ({width} x {height})")
