# ============================================================================
# spare_use.py: database copy with one spare cell joined to logic
# ============================================================================

import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--spare", required=True, help="instance name, such as spare_026_nand")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
if database.getChip() is None or database.getChip().getBlock() is None:
    sys.exit(f"spare_use: no block in {arguments.db}")
block = database.getChip().getBlock()
spare = block.findInst(arguments.spare)
if spare is None:
    sys.exit(f"spare_use: no instance {arguments.spare} in {arguments.db}")

PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap|antenna|tiehi|tielo)")


def distance(inst):
    one, two = spare.getBBox(), inst.getBBox()
    return abs(one.xMin() - two.xMin()) + abs(one.yMin() - two.yMin())


logic = sorted((inst for inst in block.getInsts() if not inst.getName().startswith("spare_")
                and not inst.getMaster().isBlock() and not PHYSICAL_ONLY.match(inst.getMaster().getName())
                and inst.isPlaced()), key=distance)

# ---- source and load -------------------------------------------------------
# The nearest register's output feeds the spare's first input, and the first
# data input of the nearest other logic cell becomes the spare's one load.
source = next((iterm.getNet() for inst in logic if inst.getMaster().isSequential()
               for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None), None)
load = next((iterm for inst in logic for iterm in inst.getITerms() if iterm.isInputSignal()
             and not iterm.isClocked() and iterm.getNet() is not None and iterm.getNet() != source
             and iterm.getNet().getSigType() == "SIGNAL"), None)
spare_input = next((iterm for iterm in spare.getITerms() if iterm.isInputSignal()), None)
spare_output = next((iterm for iterm in spare.getITerms() if iterm.isOutputSignal()), None)
if None in (source, load, spare_input, spare_output):
    sys.exit(f"spare_use: no register output, load pin or spare pins near {arguments.spare}")

# ---- rewiring --------------------------------------------------------------
# Held nets and cells refuse a change of pins, so they are released first.
spare.setDoNotTouch(False)
for net in (spare_input.getNet(), load.getNet(), source):
    if net is not None:
        net.setDoNotTouch(False)
tie = spare_input.getNet().getName()
spare_input.disconnect()
spare_input.connect(source)
old_net = load.getNet().getName()
load.disconnect()
new_net = odb.dbNet.create(block, f"eco_{arguments.spare}")
load.connect(new_net)
spare_output.connect(new_net)

odb.write_db(database, arguments.out)
print(f"spare_use: {arguments.spare}/{spare_input.getMTerm().getName()} from {tie} to {source.getName()}, "
      f"{spare_output.getMTerm().getName()} drives {new_net.getName()} to {load.getInst().getName()}/"
      f"{load.getMTerm().getName()} (was on {old_net}), written to {arguments.out}")
