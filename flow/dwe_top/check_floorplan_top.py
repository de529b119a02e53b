#!/usr/bin/env python3
# ============================================================================
# check_floorplan_top.py: placed top against its floorplan and scan rules
# ============================================================================

import os
import re
import sys
from collections import defaultdict

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as cfg

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
failures = []


def um(value):
    return value / dbu


def check(condition, message):
    print(f"{'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


# ----------------------------------------------------------------------------
# Partitions and channels
# ----------------------------------------------------------------------------
partitions = {}
for inst in block.getInsts():
    match = re.fullmatch(r"u_part_([we][01])", inst.getName())
    if match and inst.getMaster().isBlock():
        partitions[match.group(1)] = inst
check(sorted(partitions) == ["e0", "e1", "w0", "w1"], f"four partitions found: {sorted(partitions)}")
if len(partitions) != 4:
    sys.exit(1)

for key, inst in sorted(partitions.items()):
    expected = "MY" if key.startswith("w") else "R0"
    check(inst.getOrient() == expected, f"u_part_{key} is {inst.getOrient()}, expected {expected}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"u_part_{key} is fixed")

boxes = {key: inst.getBBox() for key, inst in partitions.items()}
order = sorted(partitions, key=lambda key: boxes[key].xMin())
check(order == ["w1", "w0", "e0", "e1"], f"order west to east: {order}")
gaps = {"west end": boxes["w1"].xMin() - die.xMin(),
        "w1 to w0": boxes["w0"].xMin() - boxes["w1"].xMax(),
        "e0 to e1": boxes["e1"].xMin() - boxes["e0"].xMax(),
        "east end": die.xMax() - boxes["e1"].xMax()}
for name, gap in gaps.items():
    check(0 <= um(gap) <= 40.0 + 1e-6, f"channel {name} is {um(gap):.2f} um (at most 40)")
region_west, region_east = boxes["w0"].xMax(), boxes["e0"].xMin()
check(um(region_east - region_west) >= cfg.TOP_REGION_WIDTH,
      f"top region with its channels is {um(region_east - region_west):.2f} um wide")

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Their pins lie on the bottom edge in R0: the mesh SRAM faces them south and
# the staging SRAM north, toward the logic between them.
middle = (die.yMin() + die.yMax()) // 2
for master, orient, north in ((cfg.MESH_SRAM, "R0", True), (cfg.STAGING_SRAM, "MX", False)):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    check(len(found) == 1, f"one {master}")
    for inst in found:
        box = inst.getBBox()
        check(inst.getOrient() == orient, f"{inst.getName()} is {inst.getOrient()}, expected {orient}")
        check(region_west <= box.xMin() and box.xMax() <= region_east, f"{inst.getName()} in the top region")
        half = box.yMin() >= middle if north else box.yMax() <= middle
        check(half, f"{inst.getName()} in the {'north' if north else 'south'} half")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
north_prefixes = ("cmd_", "sts_", "clk", "rst_n", "scan_")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = "north" if name.startswith(north_prefixes) else "south" if name.startswith("axi_") else None
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            at = "north" if box.yMax() == die.yMax() else "south" if box.yMin() == die.yMin() else "other"
            if at != side or layer not in ("Metal2", "Metal4") or not region_west <= box.xMin() <= region_east:
                check(False, f"pin {name} on {layer} at the {at} edge, x {um(box.xMin()):.2f} (expected {side})")
check(True, "signal pins: north and south centre only, Metal2 or Metal4")

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
shapes = defaultdict(list)
vias = defaultdict(list)
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                vias[name].append((via.getName(), (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
            else:
                shapes[(name, box.getTechLayer().getName())].append(box)
    pins = [box for bterm in [block.findBTerm(name)] if bterm for pin in bterm.getBPins() for box in pin.getBoxes()]
    check(any(box.yMax() == die.yMax() for box in pins) and any(box.yMin() == die.yMin() for box in pins)
          and all(box.getTechLayer().getName() == "TopMetal2" for box in pins),
          f"{name} fed on TopMetal2 at the north and south edges ({len(pins)} pins)")
    columns = defaultdict(list)
    for box in shapes[(name, "TopMetal2")]:
        if box.getDY() > box.getDX():
            columns[(box.xMin(), box.xMax())].append(box)
    short = [um(x_low) for (x_low, _), boxes in sorted(columns.items())
             if not (any(box.yMin() == die.yMin() for box in boxes) and any(box.yMax() == die.yMax() for box in boxes))]
    check(columns and not short, f"{name}: {len(columns)} TopMetal2 straps reach both edges {short[:4]}")

# Supply nets in one piece
# Shapes join where they overlap or touch on one layer. All pin shapes of a
# macro count as one node, because the macro joins them inside.
def corners(box, x=0, y=0):
    return (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def connect(layer_shapes, parent):
    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    bucket = 20 * dbu
    for boxes in layer_shapes.values():
        cells = defaultdict(list)
        for index, (rect, _) in enumerate(boxes):
            for column in range(rect[0] // bucket, rect[2] // bucket + 1):
                for row in range(rect[1] // bucket, rect[3] // bucket + 1):
                    cells[(column, row)].append(index)
        for members in cells.values():
            for position, first in enumerate(members):
                rect, node = boxes[first]
                for second in members[position + 1:]:
                    other, other_node = boxes[second]
                    if rect[0] <= other[2] and other[0] <= rect[2] and rect[1] <= other[3] and other[1] <= rect[3]:
                        parent[find(node)] = find(other_node)
    return find


for name in ("VDD", "VSS"):
    net = block.findNet(name)
    parent = []
    layer_shapes = defaultdict(list)
    landings = []

    def node():
        parent.append(len(parent))
        return len(parent) - 1

    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                origin_x, origin_y = box.getViaXY()
                index = node()
                for part in via.getBoxes():
                    rect = corners(part, origin_x, origin_y)
                    layer_shapes[part.getTechLayer().getName()].append((rect, index))
                    if part.getTechLayer().getName() == "TopVia2":
                        landings.append(rect)
            else:
                index = node()
                layer_shapes[box.getTechLayer().getName()].append((corners(box), index))
    feeds = []
    bterm = block.findBTerm(name)
    for pin in bterm.getBPins() if bterm else []:
        for box in pin.getBoxes():
            index = node()
            feeds.append(index)
            layer_shapes[box.getTechLayer().getName()].append((corners(box), index))
    macro_pins = {}
    partition_pins = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != name:
                continue
            label = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            index = node()
            macro_pins[label] = index
            for layer, rect in iterm.getGeometries():
                bounds = corners(rect)
                layer_shapes[layer.getName()].append((bounds, index))
                if inst in partitions.values() and layer.getName() == "TopMetal1":
                    partition_pins.append((label, bounds))

    find = connect(layer_shapes, parent)
    pieces = defaultdict(list)
    for index in range(len(parent)):
        pieces[find(index)].append(index)
    fed = {find(index) for index in feeds}
    main = max(pieces, key=lambda root: len(pieces[root]))
    extents = defaultdict(list)
    for boxes in layer_shapes.values():
        for rect, index in boxes:
            extents[find(index)].append(rect)
    apart = [f"x {um(min(rect[0] for rect in extents[root])):.1f} to {um(max(rect[2] for rect in extents[root])):.1f}"
             for root in sorted(pieces, key=lambda root: min(rect[0] for rect in extents[root])) if root != main]
    cut_off = sorted(label for label, index in macro_pins.items() if find(index) != main)
    check(len(pieces) == 1 and fed == {main},
          f"{name} in one piece with its {len(feeds)} feed pins: {len(pieces)} pieces, {len(fed)} of them fed, "
          f"apart {apart[:8]}, macro pins cut off {cut_off[:4]}")
    bare = [label for label, (x_low, y_low, x_high, y_high) in partition_pins
            if not any(x_low <= cut[0] and cut[2] <= x_high and y_low <= cut[1] and cut[3] <= y_high
                       for cut in landings)]
    check(partition_pins and not bare,
          f"{name}: {len(partition_pins) - len(bare)} of {len(partition_pins)} partition TopMetal1 pin shapes "
          f"carry a TopVia2 {sorted(set(bare))[:4]}")

# No row on the north or south edge, where its rails would leave the die
edge_rows = [row.getName() for row in block.getRows()
             if row.getBBox().yMin() <= die.yMin() or row.getBBox().yMax() >= die.yMax()]
check(not edge_rows, f"rows on the north or south edge: {len(edge_rows)} {edge_rows[:3]}")

# TopMetal2 of the two nets apart by at least the layer's spacing
spacing2 = block.getTech().findLayer("TopMetal2").getSpacing()
close = [(um(power.xMin()), um(power.yMin()))
         for power in shapes[("VDD", "TopMetal2")] for ground in shapes[("VSS", "TopMetal2")]
         if power.xMin() - spacing2 < ground.xMax() and ground.xMin() < power.xMax() + spacing2
         and power.yMin() - spacing2 < ground.yMax() and ground.yMin() < power.yMax() + spacing2]
check(not close, f"VDD and VSS TopMetal2 at least {um(spacing2):.2f} um apart: {len(close)} closer {close[:3]}")

# TopMetal1 open over the trunk slot
slot = [box for box in block.getBlockages() if box.getBBox().getDX() == die.dx()]
if slot:
    band = slot[0].getBBox()
    crossing = [box for name in ("VDD", "VSS") for box in shapes[(name, "TopMetal1")]
                if box.yMin() < band.yMin() and box.yMax() > band.yMax()]
    check(not crossing, f"no top TopMetal1 strap crosses the trunk slot ({len(crossing)} do)")
else:
    check(False, "trunk slot blockage found")

# No placed cell on an unpowered row. A row is powered when both of its
# rails reach a via stack of their own net.
powered = []
for name in ("VDD", "VSS"):
    stack_points = sorted((y, x) for via, x, y in vias[name] if via.startswith("via1_"))
    for rail in shapes[(name, "Metal1")]:
        center_y = (rail.yMin() + rail.yMax()) // 2
        if any(y == center_y and rail.xMin() <= x <= rail.xMax() for y, x in stack_points):
            powered.append((center_y, rail.xMin(), rail.xMax()))
rails_by_y = defaultdict(list)
for y, x_low, x_high in powered:
    rails_by_y[y].append((x_low, x_high))
unpowered = []
cells = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    cells += 1
    box = inst.getBBox()
    for y in (box.yMin(), box.yMax()):
        if not any(x_low <= box.xMin() and box.xMax() <= x_high for x_low, x_high in rails_by_y.get(y, [])):
            unpowered.append(inst.getName())
            break
check(not unpowered, f"{cells} placed cells, {len(unpowered)} on an unpowered rail {unpowered[:3]}")

# ----------------------------------------------------------------------------
# Chain registers
# ----------------------------------------------------------------------------
for key, side in (("w0", "west"), ("e0", "east")):
    part = partitions[key]
    edge = part.getBBox().xMax() if side == "west" else part.getBBox().xMin()
    far = []
    count = 0
    for iterm in part.getITerms():
        if not iterm.getMTerm().getName().startswith("inner_") or iterm.getNet() is None:
            continue
        for other in iterm.getNet().getITerms():
            inst = other.getInst()
            if inst.getMaster().isBlock() or other.getMTerm().getName() not in ("D", "Q"):
                continue
            count += 1
            box = inst.getBBox()
            distance = max(abs(box.xMin() - edge), abs(box.xMax() - edge))
            if um(distance) > cfg.CHAIN_REGISTER_DEPTH + 1.0 or abs(box.yMin() - iterm.getBBox().yMin()) > 60 * dbu:
                far.append(inst.getName())
    check(count > 0 and not far, f"{side} chain registers: {count}, {len(far)} away from their pins {far[:3]}")

# ----------------------------------------------------------------------------
# Nets across the inner copies
# ----------------------------------------------------------------------------
# Every reset and scan net of an outer copy, in either direction, runs from a
# buffer in the channel beside the outer copy to a buffer in the channel
# beside the inner copy's inner edge, across the inner copy alone.
def far_cells(net, this):
    return [iterm for iterm in net.getITerms()
            if iterm.getInst() != this and iterm.getInst().getMaster().getName() != cfg.ANTENNA_CELL]


def in_channel(inst, low, high):
    box = inst.getBBox()
    return inst.getMaster().getName().startswith("sg13g2_buf_") and low <= box.xMin() and box.xMax() <= high


for key in ("w", "e"):
    inner, outer = partitions[key + "0"], partitions[key + "1"]
    if key == "w":
        copies = (outer.getBBox().xMax(), inner.getBBox().xMin())
        center = (inner.getBBox().xMax(), inner.getBBox().xMax() + int(cfg.CHANNEL_WIDTH * dbu))
    else:
        copies = (inner.getBBox().xMax(), outer.getBBox().xMin())
        center = (inner.getBBox().xMin() - int(cfg.CHANNEL_WIDTH * dbu), inner.getBBox().xMin())
    crossing, bare = 0, []
    for iterm in outer.getITerms():
        name = iterm.getMTerm().getName()
        if iterm.getNet() is None or iterm.getMTerm().getSigType() != "SIGNAL" or name == cfg.CLOCK_PORT:
            continue
        near = far_cells(iterm.getNet(), outer)
        ports = list(iterm.getNet().getBTerms())
        if ports:
            crossing += 1
            bare.append(f"{outer.getName()}/{name} (port {ports[0].getName()})")
            continue
        if not near or any(other.getInst().getMaster().isBlock() or other.getInst().getMaster().getName()
                           .startswith(("sg13g2_tiehi", "sg13g2_tielo")) for other in near):
            continue
        crossing += 1
        first = near[0].getInst() if len(near) == 1 else None
        ok = first is not None and in_channel(first, *copies)
        if ok:
            side = first.findITerm("X" if near[0].getMTerm().getName() == "A" else "A").getNet()
            far = far_cells(side, first) if side is not None else []
            ok = len(far) == 1 and in_channel(far[0].getInst(), *center)
        if not ok:
            bare.append(f"{outer.getName()}/{name}")
    check(crossing > 0 and not bare,
          f"{outer.getName()}: {crossing} reset and scan nets cross {inner.getName()} between channel buffers, "
          f"{len(bare)} do not {bare[:4]}")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def scan_sinks(net):
    # the next cell of a chain, through any buffers that repair put in
    found = []
    for iterm in net.getITerms():
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        if not iterm.isInputSignal():
            continue
        if pin == "SCD" or (inst.getMaster().getName() == cfg.LOCKUP_CELL and pin == "D"):
            found.append(iterm)
        elif inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            found += scan_sinks(inst.findITerm("X").getNet())
    return found


def scan_ports(net):
    # scan_out ports on the net, through any buffers that repair put in
    found = [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith("sg13g2_buf_"):
            found += scan_ports(iterm.getInst().findITerm("X").getNet())
    return found


def partition_loads(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or iterm.getInst().getMaster().getName() == cfg.ANTENNA_CELL:
            continue
        if iterm.getInst().getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            found += partition_loads(iterm.getInst().findITerm("X").getNet())
        else:
            found.append(iterm)
    return found


for number in range(cfg.TOP_CHAINS):
    bterm = block.findBTerm(f"scan_in[{number}]")
    targets = partition_loads(bterm.getNet()) if bterm else []
    check(len(targets) == 1 and targets[0].getInst() in partitions.values()
          and targets[0].getMTerm().getName().startswith("scan_in"),
          f"scan_in[{number}] reaches only a partition pin: {[iterm.getInst().getName() for iterm in targets]}")

lengths = []
for inst in partitions.values():
    for pin in ("scan_out[2]", "scan_out[3]"):
        net = inst.findITerm(pin).getNet()
        length, lockups, seen, ends_in = 0, 0, set(), None
        while net is not None:
            ports = scan_ports(net)
            if ports:
                ends_in = ports[0]
                break
            sinks = scan_sinks(net)
            if len(sinks) != 1 or sinks[0].getInst().getName() in seen or sinks[0].getInst().getMaster().isBlock():
                break
            cell = sinks[0].getInst()
            seen.add(cell.getName())
            if cell.getMaster().getName() == cfg.LOCKUP_CELL:
                lockups += 1
                check(length == 0, f"lockup {cell.getName()} stands before the top's flops")
                # the functional mode's false path through the partition pin
                # holds only while the pin reaches the latch alone, and the
                # latch one scan-data pin
                ahead = partition_loads(net)
                behind = partition_loads(cell.findITerm("Q").getNet())
                check(len(ahead) == 1 and len(behind) == 1 and behind[0].getMTerm().getName() == "SCD",
                      f"{inst.getName()}/{pin} reaches only {cell.getName()}, which reaches one SCD pin")
            else:
                length += 1
            net = cell.findITerm("Q").getNet()
        check(ends_in is not None and ends_in.startswith("scan_out") and lockups == 1 and length > 0,
              f"{inst.getName()}/{pin}: 1 lockup latch expected, {lockups} found, {length} top flops, to {ends_in}")
        lengths.append(length)
if lengths and min(lengths) > 0:
    check(max(lengths) - min(lengths) <= max(2, 0.05 * max(lengths)),
          f"top segments of similar length: {min(lengths)} to {max(lengths)}")

scan_reset = [inst.getName() for inst in block.getInsts()
              if inst.getName().startswith("u_reset_") and inst.getMaster().findMTerm("SCE") is not None]
check(not scan_reset, f"reset path registers out of the chains: {scan_reset} are scan flops")

print(f"check_floorplan_top: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
sys.exit(1 if failures else 0)
