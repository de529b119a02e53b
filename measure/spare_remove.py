# ============================================================================
# spare_remove.py: database copy without some spare cells
# ============================================================================

import argparse
import fnmatch
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("pattern", nargs="+", help="instance names to remove, such as spare_006_*")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
if database.getChip() is None or database.getChip().getBlock() is None:
    sys.exit(f"spare_remove: no block in {arguments.db}")
block = database.getChip().getBlock()

# ---- instances -------------------------------------------------------------
# Held nets refuse a disconnection, so they are released for the removal and
# held again after it. A tie net left with no pin goes as well.
removed = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")
           and any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in arguments.pattern)]
if not removed:
    sys.exit(f"spare_remove: no spare cell matches {' '.join(arguments.pattern)}")
nets = {iterm.getNet().getName(): iterm.getNet() for inst in removed for iterm in inst.getITerms()
        if iterm.getNet() is not None}
held = [net for net in nets.values() if net.isDoNotTouch()]
for net in held:
    net.setDoNotTouch(False)
names = sorted(inst.getName() for inst in removed)
for inst in removed:
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)

for net in held:
    if net.getName().startswith("spare_") and not net.getITerms():
        odb.dbNet.destroy(net)
    else:
        net.setDoNotTouch(True)

odb.write_db(database, arguments.out)
print(f"spare_remove: {len(names)} cells removed ({', '.join(names)}), written to {arguments.out}")
