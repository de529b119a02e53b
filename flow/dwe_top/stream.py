#!/usr/bin/env python3
# ============================================================================
# stream.py: GDS of the top with partition and SRAM layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
srams = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
part_gds = os.environ.get("PART_GDS", "build/dwe_part/views/dwe_part.gds")

# The partition's GDS is required, because without it the top would stream
# with an empty partition cell.
if not os.path.isfile(part_gds):
    sys.exit(f"stream: no partition GDS at {part_gds}; the partition has not written its views yet")

gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds"), part_gds] \
    + [os.path.join(sram_dir, "gds", name + ".gds") for name in srams]

# ---- DEF with its LEFs -----------------------------------------------------
# The LEF paths are given in full, because the kit's layer properties count
# them from the DEF's folder and a DEF streamed from elsewhere loses its vias.
tech = db.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                                   os.path.join(platform, "lef", "sg13g2_stdcell.lef")] \
    + [os.path.join(sram_dir, "lef", name + ".lef") for name in srams] \
    + [os.path.abspath(os.environ["PART_LEF"])]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name
top_index = layout.top_cell().cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# ---- cell layouts ----------------------------------------------------------
for path in gds_files:
    layout.read(path)

output = db.Layout()
output.dbu = layout.dbu
top = output.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# The SRAM layouts hold bit-cell placeholders with no shapes of their own.
placeholder = re.compile(r"RM_IHPSG13_2P_BITKIT_16x2_.*")
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not placeholder.fullmatch(cell.name):
        print(f"stream: ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"stream: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, no GDS written")

output.write(gds_file)
print(f"stream: {gds_file} written from {def_file} and {len(gds_files)} layouts")
