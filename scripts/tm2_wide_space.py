#!/usr/bin/env python3
# ============================================================================
# tm2_wide_space.py
# Space beside wide TopMetal2 lines in a GDS
# ============================================================================

# The kit's recommended rule TM2.bR asks for 5.0 um between TopMetal2 lines
# where one of them is wider than 5.0 um and they run side by side for more
# than 50.0 um, away from inductor regions. The sign-off's DRC leaves the
# recommended rules out, so the rule is measured here on the merged shapes.

import argparse
import sys

import klayout.db as db

RULE        = "TM2.bR"
SPACE       = 5.0
WIDE        = 5.0
RUN         = 50.0
TOPMETAL2   = (134, 0)
INDUCTOR    = (27, 0)


def layer_region(layout, top, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description="Checks the space beside wide TopMetal2 lines (TM2.bR) in a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="dufur_chip")
    args = parser.parse_args()

    # Layers
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"tm2-space: no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu
    metal = layer_region(layout, top, *TOPMETAL2) - layer_region(layout, top, *INDUCTOR)
    if metal.is_empty():
        print(f"tm2-space: no TopMetal2 shapes in {args.gds}")
        return 1

    # Parts wider than the rule's width survive an opening by half of it
    half = round(WIDE / 2 / dbu)
    wide_edges = metal.sized(-half).sized(half).edges()

    # Facing edges closer than the space over a run of more than RUN, kept
    # where one edge lies along a wide part for more than RUN
    pairs = metal.space_check(round(SPACE / dbu), False, db.Region.Projection, None, round(RUN / dbu) + 1, None)
    markers = []
    for pair in pairs.each():
        along = max((db.Edges([edge]) & wide_edges).length() for edge in (pair.first, pair.second))
        if along * dbu > RUN:
            markers.append(pair)

    # Report
    print(f"tm2-space: {metal.count()} TopMetal2 polygons, {pairs.count()} close pairs over {RUN:g} um")
    for pair in markers:
        box = pair.bbox()
        gap = pair.distance() * dbu
        print(f"tm2-space: {RULE} space {gap:.2f} um < {SPACE:g} um at ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})"
              f" over {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um")
    print(f"tm2-space: {len(markers)} markers of {RULE} in {args.top}")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
