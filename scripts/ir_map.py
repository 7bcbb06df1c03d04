# ============================================================================
# ir_map.py
# Heat map picture of the core supplies' IR drop
# ============================================================================

# Run as: klayout -zz -r scripts/ir_map.py -rd folder=IR_FOLDER -rd output=PICTURE

import csv
import os

import numpy
import pya

folder = globals()["folder"]
output = globals()["output"]

BIN_UM = 12.0
PANEL_GAP_UM = 300.0
PIXELS = 1000

# Blue through green and yellow to red, as drop rises
COLOURS = [(0.0, 0x2040a0), (0.25, 0x2a9fd6), (0.5, 0x5cb85c), (0.75, 0xf0c419), (1.0, 0xd9381e)]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_outline(path):
    shapes = []
    with open(path) as handle:
        for line in handle:
            kind, name, *box = line.split()
            shapes.append((kind, name, [float(value) for value in box]))
    return shapes


def read_drops(path, net, supply):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        raise SystemExit(f"ir_map: {path} holds no pins")
    return numpy.array(points)


shapes = read_outline(os.path.join(folder, "outline.tsv"))
die = next(box for kind, _, box in shapes if kind == "die")
core = next(box for kind, _, box in shapes if kind == "core")
supply = next(box for kind, _, box in shapes if kind == "supply")[0]
limit, load_scale = next(box for kind, _, box in shapes if kind == "limit")
worst_at = {name: box for kind, name, box in shapes if kind == "worst"}
drops = {net: read_drops(os.path.join(folder, f"{net}.csv"), net, supply) for net in ("VDD", "VSS")}
top = max(points[:, 2].max() for points in drops.values())


# ----------------------------------------------------------------------------
# Heat maps
# ----------------------------------------------------------------------------

# The worst drop of the pins in each bin of the core. Bins without a pin,
# in the macros' halos for instance, take the mean of their neighbours, so
# that the map has no holes. The macros are drawn over it.
def heat_map(points):
    columns = int(numpy.ceil((core[2] - core[0]) / BIN_UM))
    rows = int(numpy.ceil((core[3] - core[1]) / BIN_UM))
    grid = numpy.full((rows, columns), numpy.nan)
    x = numpy.clip(((points[:, 0] - core[0]) / BIN_UM).astype(int), 0, columns - 1)
    y = numpy.clip(((points[:, 1] - core[1]) / BIN_UM).astype(int), 0, rows - 1)
    for column, row, drop in zip(x, y, points[:, 2]):
        if numpy.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop
    while numpy.isnan(grid).any():
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        known = ~numpy.isnan(around)
        count = known.sum(axis=0)
        mean = numpy.where(known, around, 0.0).sum(axis=0) / numpy.maximum(count, 1)
        grid = numpy.where(numpy.isnan(grid) & (count > 0), mean, grid)
    return grid


def add_image(view, grid, left, bottom, width, height, low, high):
    rows, columns = grid.shape
    transform = pya.DCplxTrans(width / columns, 0, False, pya.DVector(left, bottom))
    image = pya.Image(columns, rows, transform, [float(value) for value in grid.flatten()])
    mapping = pya.ImageDataMapping()
    mapping.clear_colormap()
    for position, colour in COLOURS:
        mapping.add_colormap_entry(position, colour)
    image.data_mapping = mapping
    image.min_value = low
    image.max_value = high
    image.pixel_height = height / rows
    view.insert_image(image)


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("ir_map")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
pad_layer = layout.layer(3, 0)
source_layer = layout.layer(4, 0)
text_layer = layout.layer(5, 0)

die_width = die[2] - die[0]


def box(values, offset):
    return pya.DBox(values[0] + offset, values[1], values[2] + offset, values[3])


# Font 2 of the layout viewer is a plain sans serif
def text(string, x, y, size=70.0):
    cell.shapes(text_layer).insert(pya.DText(string, pya.DTrans(pya.DVector(x, y)), size, 2))


summary = []
for index, net in enumerate(("VDD", "VSS")):
    offset = index * (die_width + PANEL_GAP_UM)
    points = drops[net]
    worst = points[:, 2].max()
    summary.append((net, worst))
    cell.shapes(outline_layer).insert(box(die, offset))
    for kind, name, values in shapes:
        if kind == "macro":
            cell.shapes(macro_layer).insert(box(values, offset))
        elif kind == "pad":
            cell.shapes(pad_layer).insert(box(values, offset))
        elif kind == "source" and name == net:
            cell.shapes(source_layer).insert(box(values, offset))
    text(f"{net}: worst {worst * 1e3:.1f} mV, {100 * worst / supply:.2f} % (limit {limit:g} %)",
         die[0] + offset, die[3] + 60.0)

    # Worst pin, as a cross with its place
    x, y = worst_at[net]
    cell.shapes(source_layer).insert(pya.DBox(x + offset - 40.0, y - 4.0, x + offset + 40.0, y + 4.0))
    cell.shapes(source_layer).insert(pya.DBox(x + offset - 4.0, y - 40.0, x + offset + 4.0, y + 40.0))
    text(f"{x:.0f}, {y:.0f}", x + offset + 50.0, y + 20.0, 50.0)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()

styles = {
    1: (0x000000, 0xffffff, 1, 2),
    2: (0x303030, 0xb0b0b0, 0, 1),
    3: (0x606060, 0xc0c0c0, 0, 1),
    4: (0x000000, 0x000000, 0, 1),
    5: (0x000000, 0x000000, 0, 1),
}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    frame, fill, pattern, width = styles[node.source_layer]
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = width
    layers.next()

for index, net in enumerate(("VDD", "VSS")):
    offset = index * (die_width + PANEL_GAP_UM)
    add_image(view, heat_map(drops[net]), core[0] + offset, core[1], core[2] - core[0], core[3] - core[1], 0.0, top)

# Scale under the first panel, caption under the second
scale = numpy.linspace(0.0, top, 256).reshape(1, 256)
add_image(view, scale, die[0], die[1] - 180.0, die_width, 70.0, 0.0, top)
for share in (0.0, 0.5, 1.0):
    text(f"{share * top * 1e3:.1f} mV", die[0] + share * (die_width - 300.0), die[1] - 290.0, 60.0)

cells_mw, macros_mw = next(box for kind, _, box in shapes if kind == "power")
caption = die[0] + die_width + PANEL_GAP_UM
text(f"Static drop at {load_scale:g} x full load, {cells_mw + macros_mw:.1f} mW", caption, die[1] - 140.0, 60.0)
text(f"cells {cells_mw:.1f} mW, SRAMs {macros_mw:.1f} mW, no pads", caption, die[1] - 230.0, 60.0)
text("fed at the supply bond pads (black)", caption, die[1] - 320.0, 60.0)

total = pya.DBox(die[0] - 50.0, die[1] - 400.0, die[2] + die_width + PANEL_GAP_UM + 120.0, die[3] + 180.0)
view.zoom_box(total)
height = int(PIXELS * total.height() / total.width())
view.save_image_with_options(output, PIXELS, height, 0, 1, 0, total, False)

for net, worst in summary:
    print(f"{net} worst drop {worst * 1e3:.2f} mV")
print(f"wrote {output}")
