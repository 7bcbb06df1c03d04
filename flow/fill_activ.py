# ============================================================================
# fill_activ.py
# Activ and GatPoly fill in tiles outside the cells
# ============================================================================

# Run in KLayout's batch mode with -rd for: input, output and top.

import sys
import time

import klayout.db as db

start = time.time()
layout = db.Layout()
layout.read(input)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    sys.stderr.write(f"fill_activ: no cell {top} in {input}\n")  # noqa: F821
    sys.exit(1)


def um(value):
    return int(round(value / layout.dbu))


# ----------------------------------------------------------------------------
# Free area
# ----------------------------------------------------------------------------

# Every placed cell, macro, pad and bond pad keeps its whole outline (wells
# and implants included) plus 1.5 um, the largest filler spacing (AFil.i).
# Via cells, the metal fill and the seal ring are no cells of the netlist.
keep_out = db.Region()
for instance in top_cell.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or name.endswith("_FILL_CELL") or name == "sealring":
        continue
    keep_out.insert(instance.bbox())
for layer, datatype in ((1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)):
    keep_out.insert(top_cell.shapes(layout.layer(layer, datatype)))
keep_out.merge()

# Inside the seal ring, clear of its own diffusion and wells
edge_seal = db.Region(top_cell.begin_shapes_rec(layout.layer(39, 0)))
if edge_seal.is_empty():
    sys.stderr.write("fill_activ: no seal ring (EdgeSeal) in the layout\n")
    sys.exit(1)
seal_ring = db.Region()
for layer, datatype in ((1, 0), (5, 0), (14, 0), (31, 0)):
    seal_ring.insert(db.Region(top_cell.begin_shapes_rec(layout.layer(layer, datatype))) & edge_seal)

margin = um(1.5)
free = edge_seal.holes() - keep_out.sized(margin) - seal_ring.sized(margin)

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

# One 4.6 x 4.8 um tile holds an Activ block and a GatPoly L beside it, with
# no overlap. Abutted tiles keep 1.6 um between blocks and 0.9 um between the
# L shapes (AFil.b 0.42, GFil.c 0.8). The L is 1.1 um wide, because GatPoly
# is the layer short of its density (GFil.g) without fill.
activ_filler = layout.layer(1, 22)
gatpoly_filler = layout.layer(5, 22)
tile = db.Box(0, 0, um(4.6), um(4.8))

fill_cell = layout.create_cell("FEOL_FILL_CELL")
fill_cell.shapes(activ_filler).insert(db.Box(um(0.2), um(0.2), um(3.0), um(3.2)))
gatpoly_l = db.Region([db.Box(um(3.4), um(0.8), um(4.5), um(4.7)), db.Box(um(0.8), um(3.6), um(3.4), um(4.7))])
gatpoly_l.merge()
fill_cell.shapes(gatpoly_filler).insert(gatpoly_l)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The tiles start on a common grid, so that tiles of neighbouring free
# polygons keep the abutment spacing
top_cell.fill_region(free, fill_cell.cell_index(), tile, db.Point(0, 0))

tiles = sum(instance.size() for instance in top_cell.each_inst() if instance.cell_index == fill_cell.cell_index())
die = top_cell.bbox().area()
added = {name: db.Region(fill_cell.shapes(layer)).area() * tiles / die * 100 for name, layer in (("Activ", activ_filler), ("GatPoly", gatpoly_filler))}
layout.write(output)  # noqa: F821
sys.stderr.write(f"fill_activ: {tiles} tiles in {free.area() * layout.dbu ** 2:.0f} um2 free, adding Activ {added['Activ']:.2f}% "
                 f"and GatPoly {added['GatPoly']:.2f}% of the die, {time.time() - start:.0f} s\n")
