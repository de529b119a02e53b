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
# Each top chain runs through two partition chains as the RTL connects them
# and ends on scan_out, which the partition's last chain drives. The top's own
# flops are put after that chain, so that every partition scan_in pin keeps
# its RTL source. A lockup latch on the top's clock, transparent while that
# clock is high, takes the partition's bit. It opens only at the edge on which
# the top's first flop captures, so an early partition tap cannot race that
# flop, and the bit has until the falling edge to arrive.
# The port buffer's input is the net that the partition pin drives.
chains = []
for bterm in block.getBTerms():
    match = re.fullmatch(r"scan_out\[(\d+)\]", bterm.getName())
    if not match:
        continue
    drivers = [iterm for iterm in bterm.getNet().getITerms() if iterm.isOutputSignal()]
    port_input = drivers[0].getInst().findITerm("A") if len(drivers) == 1 else None
    net = port_input.getNet() if port_input is not None else None
    sources = [iterm for iterm in net.getITerms()
               if iterm.getInst().getMaster().isBlock() and iterm.isOutputSignal()] if net else []
    if len(sources) != 1 or len(net.getITerms()) != 2:
        sys.exit(f"scan_stitch: {bterm.getName()} is not buffered from exactly one partition pin alone")
    chains.append((int(match.group(1)), bterm, port_input, net, sources[0]))
if len(chains) != cfg.TOP_CHAINS:
    sys.exit(f"scan_stitch: {len(chains)} scan_out ports, expected {cfg.TOP_CHAINS}")

# Flops are dealt to the chains west to east, in the order of the chains'
# partition pins, so that each chain stays on its own side.
chains.sort(key=lambda chain: (center(chain[4].getInst())[0], chain[0]))
flops.sort(key=center)
share = len(flops) / len(chains)
lengths = []
for index, (number, bterm, port_input, net, source) in enumerate(chains):
    group = flops[round(index * share):round((index + 1) * share)]
    pin_box = source.getBBox()
    here = ((pin_box.xMin() + pin_box.xMax()) / 2, (pin_box.yMin() + pin_box.yMax()) / 2)
    order = []
    while group:
        nearest = min(group, key=lambda inst: math.dist(here, center(inst)))
        group.remove(nearest)
        order.append(nearest)
        here = center(nearest)

    # partition pin to the lockup latch beside the first top flop
    first = order[0]
    latch = odb.dbInst_create(block, master_of[cfg.LOCKUP_CELL], f"scan_lockup_{number}")
    in_net = odb.dbNet_create(block, f"scan_lockup_{number}_d")
    out_net = odb.dbNet_create(block, f"scan_lockup_{number}_q")
    connect(source, in_net)
    latch.findITerm("D").connect(in_net)
    latch.findITerm("GATE").connect(first.findITerm("CLK").getNet())
    latch.findITerm("Q").connect(out_net)
    latch.setLocation(*first.getLocation())
    latch.setPlacementStatus("PLACED")

    # latch to the first flop, Q to SCD along the order, last Q to the port
    connect(first.findITerm("SCD"), out_net)
    for previous, inst in zip(order, order[1:]):
        connect(inst.findITerm("SCD"), previous.findITerm("Q").getNet())
    connect(port_input, order[-1].findITerm("Q").getNet())
    odb.dbNet_destroy(net)

    # The port buffer was placed beside the partition pin, so it goes back to
    # the port, whose wire would otherwise cross a partition.
    buffer = port_input.getInst()
    pin_box = list(bterm.getBPins())[0].getBBox()
    die = block.getDieArea()
    x = (pin_box.xMin() + pin_box.xMax()) // 2
    y = min(max(pin_box.yMin(), die.yMin()), die.yMax() - buffer.getMaster().getHeight())
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    lengths.append((number, source.getInst().getName(), source.getMTerm().getName(), len(order)))

for number, part, pin, length in sorted(lengths):
    print(f"scan_stitch: chain {number}: {part}/{pin}, lockup, {length:5d} top flops, scan_out[{number}]")

design.writeDb(os.path.join(cfg.BUILD, "3_2_stitched.odb"))
