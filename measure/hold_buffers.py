# ============================================================================
# hold_buffers.py: hold-buffer share of cell area at each level
# ============================================================================

import argparse
import re
import sys

import odb

LIMIT = 0.10
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)_")

# repair_timing -hold names each buffer that it inserts "hold" and a number.
# Delay cells are counted whatever their name, except those on clock nets,
# which match the H-tree branches and are no hold padding.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
DELAY_CELL = re.compile(r"sg13g2_dlygate")

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", default=[], help="NAME=DATABASE")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lines = [f"{'Level':<10}  {'Cell area':>11}  {'hold* cells':>11}  {'Area':>9}  {'Delay cells':>11}  "
         f"{'Area':>9}  {'Share':>7}  Database"]
failures = []
if not arguments.level:
    failures.append("no level given")
for level in arguments.level:
    name, _, path = level.partition("=")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        failures.append(f"{name}: cannot read {path}")
        continue
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    cell_area = named_area = delay_area = padding_area = 0.0
    named = delays = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight() / scale ** 2
        cell_area += area
        is_named = bool(HOLD_NAME.search(inst.getName()))
        is_delay = bool(DELAY_CELL.match(master.getName())) and not any(
            iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms())
        named += is_named
        named_area += area if is_named else 0.0
        delays += is_delay
        delay_area += area if is_delay else 0.0
        padding_area += area if is_named or is_delay else 0.0
    if cell_area == 0:
        failures.append(f"{name}: no standard cells in {path}")
        continue
    share = padding_area / cell_area
    lines.append(f"{name:<10}  {cell_area:>11.0f}  {named:>11}  {named_area:>9.0f}  {delays:>11}  "
                 f"{delay_area:>9.0f}  {share:>7.2%}  {path}")
    if share >= LIMIT:
        failures.append(f"{name}: hold padding {share:.2%} of cell area, limit below {LIMIT:.0%}")

lines += ["", "Share is the area of hold* cells and of delay cells off the clock nets, each counted",
          "once, over the standard-cell area of the level, macros, fill and decap left out. Areas in um2."]
lines += [f"FAIL  {failure}" for failure in failures]
lines.append("hold buffers: " + ("FAIL" if failures else "pass"))
with open(arguments.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
