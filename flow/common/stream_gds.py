# ============================================================================
# stream_gds.py: final DEF to GDS with cell and macro layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("top")
parser.add_argument("out")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# ---- DEF with its LEF views ------------------------------------------------
# LEF paths are given whole, because the technology file would look for them
# beside the DEF and drop every via it cannot find.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: top cell {args.top} not in {args.def_file}")

# ---- cell layouts ----------------------------------------------------------
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

# The SRAM layouts hold bit-cell placeholders with no shapes of their own.
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
orphans = [cell.name for cell in result.each_cell()
           if cell.name != args.top and cell.parent_cells() == 0]
for name in empty:
    print(f"stream_gds: cell {name} has no layout")
for name in orphans:
    print(f"stream_gds: orphan cell {name}")
result.write(args.out)
print(f"stream_gds: {args.out}, {sum(1 for _ in result.each_cell())} cells")
sys.exit(1 if empty or orphans else 0)
