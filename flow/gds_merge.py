# ============================================================================
# gds_merge.py
# Final DEF merged with cell, pad and SRAM layouts
# ============================================================================

# Run in KLayout's batch mode with -rd for: def_file, lef_files and
# gds_files (comma lists), map_file, top and output.

import re
import sys

import klayout.db as db

lef_list = [path for path in lef_files.split(",") if path]  # noqa: F821
gds_list = [path for path in gds_files.split(",") if path]  # noqa: F821

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

layouts = []
for path in gds_list:
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# LEF files are given with their full paths, because a technology's LEF
# paths count from the DEF's folder and vias are lost without a warning
# where they are not found. Every macro takes its drawn layout, never its
# LEF abstract (resolution mode 2).
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_list
config.map_file = map_file  # noqa: F821
config.read_lef_with_def = False
config.macro_layouts = layouts
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False

design = db.Layout()
design.dbu = 0.001
design.read(def_file, options)  # noqa: F821

# Without a map the reader numbers each LEF layer by its place in the
# technology LEF (Metal1 on 7, a device layer of the kit), and says nothing.
# Every layer that the DEF made must carry a number from the map.
mapped = {}
with open(map_file) as map_text:  # noqa: F821
    for line in map_text:
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name = {"NAME": fields[1].split("/")[0], "DIEAREA": "OUTLINE"}.get(fields[0], fields[0])
        mapped.setdefault(name, set()).add((int(fields[2]), int(fields[3])))
wrong = []
for index in design.layer_indexes():
    info = design.get_info(index)
    name = info.name.split(".")[0]
    if info.name and (info.layer, info.datatype) not in mapped.get(name, set()):
        wrong.append(f"{info.name} on {info.layer}/{info.datatype}")
if wrong:
    sys.stderr.write(f"gds_merge: layers off the map: {', '.join(sorted(wrong))}\n")
    sys.exit(1)

# Every instance must have a drawn layout: a cell left empty is an abstract
# that no GDS file supplied. The SRAMs' bit kits hold some cells that are
# empty by design.
allowed = re.compile(r"^RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")
empty = [cell.name for cell in design.each_cell()
         if cell.is_empty() and not cell.name.startswith("VIA") and not allowed.match(cell.name)]
if empty:
    sys.stderr.write(f"gds_merge: cells without a layout: {', '.join(sorted(empty)[:20])}\n")
    sys.exit(1)

top_cell = design.top_cell()
top_cell.name = top  # noqa: F821

design.write(output)  # noqa: F821
sys.stderr.write(f"gds_merge: {output} with top cell {top_cell.name}, {design.cells()} cells\n")  # noqa: F821
