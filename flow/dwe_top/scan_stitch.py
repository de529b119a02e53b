# ============================================================================
# scan_stitch.py: top scan flops into the eight top chains
# ============================================================================

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as cfg

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(cfg.BUILD, "3_1_global.odb"))
block = design.getBlock()
master_of = {lib_master.getName(): lib_master
             for lib in block.getDataBase().getLibs() for lib_master in lib.getMasters()}


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def connect(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


# ----------------------------------------------------------------------------
# Scan flops and enable
# ----------------------------------------------------------------------------
flops = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().findMTerm("SCE") is not None]
scan_enable = block.findBTerm("scan_en").getNet()
for inst in flops:
    connect(inst.findITerm("SCE"), scan_enable)
print(f"scan_stitch: {len(flops)} top scan flops on scan_en")

# ----------------------------------------------------------------------------
# Top chains
# ----------------------------------------------------------------------------
# Each top chain enters one partition chain at the scan_in port. The top's
# own flops are put in front of it, and a lockup latch on the top's clock
# holds the last top bit for half a cycle, because the partition shifts on a
# different clock tap.
chains = []
for bterm in block.getBTerms():
    match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
    if not match:
        continue
    net = bterm.getNet()
    targets = [iterm for iterm in net.getITerms() if iterm.getInst().getMaster().isBlock()]
    if len(targets) != 1:
        sys.exit(f"scan_stitch: {bterm.getName()} reaches {len(targets)} partition pins, expected 1")
    chains.append((int(match.group(1)), bterm, net, targets[0]))
if len(chains) != cfg.TOP_CHAINS:
    sys.exit(f"scan_stitch: {len(chains)} scan_in ports, expected {cfg.TOP_CHAINS}")

# The synchronizer's two stages shift as one unit, so that its first stage
# feeds only the second and no chain ends on it.
first_stage = [inst for inst in flops if inst.getName().startswith(cfg.SYNC_FIRST_STAGE)]
second_name = cfg.SYNC_FIRST_STAGE.replace("stage_1", "stage_2")
second_stage = [inst for inst in flops if inst.getName().startswith(second_name)]
if len(first_stage) != 1 or len(second_stage) != 1:
    sys.exit("scan_stitch: reset synchronizer stages not found")
units = [[inst] for inst in flops if inst not in first_stage + second_stage]
units.append([first_stage[0], second_stage[0]])

# Flops are dealt to the chains west to east, in the order of the chains'
# partition pins, so that each chain stays on its own side.
chains.sort(key=lambda chain: (center(chain[3].getInst())[0], chain[0]))
units.sort(key=lambda unit: center(unit[0]))
share = len(units) / len(chains)
lengths = []
for index, (number, bterm, net, target) in enumerate(chains):
    group = units[round(index * share):round((index + 1) * share)]
    start_box = list(bterm.getBPins())[0].getBBox()
    here = ((start_box.xMin() + start_box.xMax()) / 2, (start_box.yMin() + start_box.yMax()) / 2)
    order = []
    while group:
        nearest = min(group, key=lambda unit: math.dist(here, center(unit[0])))
        group.remove(nearest)
        order += nearest
        here = center(nearest[-1])

    # scan_in port to the first flop, then Q to SCD along the order
    target.disconnect()
    connect(order[0].findITerm("SCD"), net)
    for previous, inst in zip(order, order[1:]):
        connect(inst.findITerm("SCD"), previous.findITerm("Q").getNet())

    # lockup latch, transparent while clk is low, beside the last top flop
    last = order[-1]
    latch = odb.dbInst_create(block, master_of[cfg.LOCKUP_CELL], f"scan_lockup_{number}")
    tie = odb.dbInst_create(block, master_of["sg13g2_tiehi"], f"scan_lockup_{number}_tie")
    tie_net = odb.dbNet_create(block, f"scan_lockup_{number}_reset_n")
    out_net = odb.dbNet_create(block, f"scan_lockup_{number}_q")
    tie.findITerm("L_HI").connect(tie_net)
    latch.findITerm("RESET_B").connect(tie_net)
    latch.findITerm("D").connect(last.findITerm("Q").getNet())
    latch.findITerm("GATE_N").connect(last.findITerm("CLK").getNet())
    latch.findITerm("Q").connect(out_net)
    target.connect(out_net)
    x, y = last.getLocation()
    for inst in (latch, tie):
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
    lengths.append((number, len(order), target.getInst().getName(), target.getMTerm().getName()))

for number, length, part, pin in sorted(lengths):
    print(f"scan_stitch: chain {number}: {length:5d} top flops, lockup, then {part}/{pin}")

design.writeDb(os.path.join(cfg.BUILD, "3_2_stitched.odb"))
