# ============================================================================
# fill_metal.py
# Metal1 to TopMetal2 fill aimed at a target density
# ============================================================================

# Run in KLayout's batch mode with -rd for: input, output and top.

import collections
import math
import sys
import time

import klayout.db as db

# ----------------------------------------------------------------------------
# Rules and targets
# ----------------------------------------------------------------------------

# Lengths in um, densities as fractions of the chip or window area
GRID            = 0.005         # offgrid
METAL_WIDTH     = 1.0           # MFil.a1
METAL_WIDTH_MAX = 5.0           # MFil.a2
METAL_SPACE     = 0.42          # MFil.b
METAL_TO_METAL  = 0.42          # MFil.c
METAL_TO_TRANS  = 1.0           # MFil.d
METAL_GLOBAL    = (0.35, 0.60)  # M1.j, M1.k, Mn.j, Mn.k
METAL_WINDOW    = (0.25, 0.75)  # MFil.h, MFil.k
TOP_WIDTH       = 5.0           # TM1Fil.a, TM2Fil.a
TOP_WIDTH_MAX   = 10.0          # TM1Fil.a1, TM2Fil.a1
TOP_SPACE       = 3.0           # TM1Fil.b, TM2Fil.b
TOP_TO_METAL    = 3.0           # TM1Fil.c, TM2Fil.c
TOP_TO_TRANS    = 4.9           # TM1Fil.d, TM2Fil.d
TOP_GLOBAL      = (0.25, 0.70)  # TM1.c, TM1.d, TM2.c, TM2.d
WINDOW          = 800.0         # MFil.h window
WINDOW_STEP     = 400.0         # half a window, as the kit's deck steps
TARGET          = 0.45          # global density aimed at
TILE_TARGET_MAX = 0.70          # local ceiling, clear of MFil.k
TILE            = 60.0          # tile of the density balance
PHASES          = 4             # grid offsets per axis and square size
THREADS         = 4             # tiling processor

Rules = collections.namedtuple("Rules", "width width_max space to_metal to_trans density window")
METAL = Rules(METAL_WIDTH, METAL_WIDTH_MAX, METAL_SPACE, METAL_TO_METAL, METAL_TO_TRANS, METAL_GLOBAL, METAL_WINDOW)
TOP = Rules(TOP_WIDTH, TOP_WIDTH_MAX, TOP_SPACE, TOP_TO_METAL, TOP_TO_TRANS, TOP_GLOBAL, None)

LAYERS = (("Metal1",      8, METAL),
          ("Metal2",     10, METAL),
          ("Metal3",     30, METAL),
          ("Metal4",     50, METAL),
          ("Metal5",     67, METAL),
          ("TopMetal1", 126, TOP),
          ("TopMetal2", 134, TOP))

DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
TRANS         = (26, 0)
INDUCTOR      = (27, 0)
EDGE_SEAL     = (39, 0)
SEAL_BOUNDARY = (39, 4)
NO_METAL_FILL = (160, 0)
PR_BOUNDARY   = (189, 0)

# Macros, pads, bond pads and the rest of the pad ring keep their outline
KEEP_OUT_CELLS = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

start = time.time()
layout = db.Layout()
layout.read(input)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    sys.stderr.write(f"fill_metal: no cell {top} in {input}\n")  # noqa: F821
    sys.exit(1)


def um(value):
    return int(round(value / layout.dbu))


def on_grid(value):
    return int(round(value / um(GRID))) * um(GRID)


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top_cell.begin_shapes_rec(index))


# Chip area as the kit's density deck takes it
chip = shapes(*PR_BOUNDARY)
if chip.is_empty():
    chip = shapes(*SEAL_BOUNDARY)
if chip.is_empty():
    chip = db.Region(top_cell.bbox())
chip.merge()
chip_box = chip.bbox()
chip_area = chip.area()
origin = chip_box.p1

edge_seal = shapes(*EDGE_SEAL)
if edge_seal.is_empty():
    sys.stderr.write("fill_metal: no seal ring (EdgeSeal) in the layout\n")
    sys.exit(1)

keep_out = db.Region()
for instance in top_cell.each_inst():
    if instance.cell.name.startswith(KEEP_OUT_CELLS):
        keep_out.insert(instance.bbox())
allowed = edge_seal.holes() - keep_out
no_fill = shapes(*NO_METAL_FILL) + shapes(*INDUCTOR)
trans = shapes(*TRANS)

fill_cell = layout.create_cell("BEOL_FILL_CELL")
top_cell.insert(db.CellInstArray(fill_cell.cell_index(), db.Trans()))

# ----------------------------------------------------------------------------
# Free area
# ----------------------------------------------------------------------------

# Each fill square is placed as a box grown by half the fill space, so that
# boxes which do not overlap keep the fill space. The metal is grown by its
# spacing less that half. Slivers too narrow for any box are dropped, which
# keeps the fill passes short, and the free area is cut at the tile edges.


def free_area(layer, rules, tile):
    half = um(rules.space) // 2
    border = max(rules.to_metal, rules.to_trans) + rules.width + rules.space
    tiles = db.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = THREADS
    tiles.tile_origin(origin.x * layout.dbu, origin.y * layout.dbu)
    tiles.tile_size(tile * layout.dbu, tile * layout.dbu)
    tiles.tile_border(border, border)

    # The processor only refers to its inputs, which must outlive it
    metal = shapes(layer, DRAWING) + shapes(layer, PIN) + shapes(layer, FILLER)
    excluded = shapes(layer, NOFILL) + shapes(layer, SLIT) + no_fill
    tiles.input("allowed", allowed)
    tiles.input("metal", metal)
    tiles.input("trans", trans)
    tiles.input("excluded", excluded)
    tiles.var("to_metal", um(rules.to_metal) - half)
    tiles.var("to_trans", um(rules.to_trans) - half)
    tiles.var("reach", um(rules.width + rules.space) // 2)
    pieces = db.Region()
    tiles.output("pieces", pieces)
    tiles.queue("""
        var free = allowed - metal.sized(to_metal) - trans.sized(to_trans) - excluded;
        _output(pieces, free & free.sized(-reach).sized(reach) & _tile)
    """)
    tiles.execute(f"fill_metal: free area on {layer}")
    pieces.merged_semantics = False
    return pieces

# ----------------------------------------------------------------------------
# Candidate squares
# ----------------------------------------------------------------------------

# Squares of several pitches go in largest first, each at several grid
# offsets, into what the larger ones left free.


def candidates(layer, rules, free, pitch, largest):
    half = um(rules.space) // 2
    scratch = layout.create_cell(f"FILL_{layer}")
    remaining = free
    for count in range(largest, 0, -1):
        side = count * pitch - um(rules.space)
        square = layout.create_cell(f"FILL_{layer}_{side}")
        square.shapes(layout.layer(layer, FILLER)).insert(db.Box(half, half, half + side, half + side))
        box = db.Box(0, 0, count * pitch, count * pitch)
        for step_x in range(PHASES):
            for step_y in range(PHASES):
                offset = db.Vector(on_grid(box.width() * step_x / PHASES), on_grid(box.height() * step_y / PHASES))
                fitting = remaining.with_bbox_min(box.width(), None, False)
                parts, untouched = db.Region(), db.Region()
                scratch.fill_region(fitting, square.cell_index(), box, origin + offset, parts, db.Vector(), untouched)
                remaining = parts + untouched + remaining.with_bbox_min(box.width(), None, True)
                remaining.merged_semantics = False
    scratch.flatten(True)
    boxes = [shape.box for shape in scratch.shapes(layout.layer(layer, FILLER)).each()]
    scratch.delete()
    return boxes

# ----------------------------------------------------------------------------
# Density balance
# ----------------------------------------------------------------------------

# Each tile is filled up to one local target, found so that the chip meets
# the global target. Tiles short of room take all their squares.


def balance(metal, boxes, tile):
    columns = math.ceil(chip_box.width() / tile)
    rows = math.ceil(chip_box.height() / tile)
    step = db.Vector(tile, tile)
    metal_area = metal.rasterize(origin, step, columns, rows)
    tile_area = chip.rasterize(origin, step, columns, rows)

    by_tile = collections.defaultdict(list)
    for box in boxes:
        by_tile[((box.left - origin.x) // tile, (box.bottom - origin.y) // tile)].append(box)
    room = {key: sum(box.area() for box in group) for key, group in by_tile.items()}

    def needed(target, column, row):
        return max(0.0, target * tile_area[row][column] - metal_area[row][column])

    def kept(target):
        return sum(min(area, needed(target, column, row)) for (column, row), area in room.items())

    low, high = 0.0, TILE_TARGET_MAX
    wanted = TARGET * chip_area - metal.area()
    if kept(high) > wanted:
        for _ in range(30):
            middle = (low + high) / 2
            low, high = (middle, high) if kept(middle) < wanted else (low, middle)

    # Spread the kept squares evenly over each tile
    chosen = []
    for (column, row), group in sorted(by_tile.items()):
        share = needed(high, column, row) / room[(column, row)]
        quota = 0.0
        for box in sorted(group, key=lambda box: (box.bottom, box.left)):
            quota += share * box.area()
            if quota > box.area() / 2:
                chosen.append(box)
                quota -= box.area()
    return chosen, high

# ----------------------------------------------------------------------------
# Density figures
# ----------------------------------------------------------------------------


def window_starts(low, high, size, step):
    starts = list(range(low, max(low, high - size) + 1, step))
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


windows = [db.Box(x, y, x + um(WINDOW), y + um(WINDOW))
           for x in window_starts(chip_box.left, chip_box.right, um(WINDOW), um(WINDOW_STEP))
           for y in window_starts(chip_box.bottom, chip_box.top, um(WINDOW), um(WINDOW_STEP))]


# Fill keeps clear of the metal, so the two areas add up
def densities(metal, fill, rules):
    overall = (metal.area() + fill.area()) / chip_area
    if rules.window is None:
        return overall, None, None
    ratios = [(metal.area(box) + fill.area(box)) / chip.area(box) for box in windows]
    return overall, min(ratios), max(ratios)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------


failed = []
for name, layer, rules in LAYERS:
    layer_start = time.time()
    pitch = um(rules.width + rules.space)
    largest = int((rules.width_max + rules.space) / (rules.width + rules.space) + 1e-9)
    tile = math.lcm(*range(1, largest + 1)) * pitch
    tile *= math.ceil(um(TILE) / tile)

    # Rasterizing counts overlaps twice, so the metal is merged first
    metal = shapes(layer, DRAWING) + shapes(layer, FILLER) - shapes(layer, SLIT)
    metal.merge()
    free = free_area(layer, rules, tile)
    boxes = candidates(layer, rules, free, pitch, largest)
    chosen, target = balance(metal, boxes, tile)

    fill = db.Region()
    fill_shapes = fill_cell.shapes(layout.layer(layer, FILLER))
    for box in chosen:
        fill_shapes.insert(box)
        fill.insert(box)

    overall, lowest, highest = densities(metal, fill, rules)
    low, high = rules.density
    line = (f"fill_metal: {name:9s} {len(chosen):7d} squares, tile target {target * 100:4.1f}%, "
            f"global {overall * 100:5.2f}% ({low * 100:.0f} to {high * 100:.0f})")
    if not low <= overall <= high:
        failed.append(f"{name} global")
    if lowest is not None:
        low, high = rules.window
        line += f", windows {lowest * 100:5.2f} to {highest * 100:5.2f}% ({low * 100:.0f} to {high * 100:.0f})"
        if lowest < low or highest > high:
            failed.append(f"{name} windows")
    sys.stderr.write(f"{line}, {time.time() - layer_start:.0f} s\n")

# No time stamps, so that a rerun writes the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)  # noqa: F821
sys.stderr.write(f"fill_metal: {output}, {time.time() - start:.0f} s\n")  # noqa: F821
if failed:
    sys.stderr.write(f"fill_metal: density limits missed: {', '.join(failed)}\n")
    sys.exit(1)
