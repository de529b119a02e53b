# ============================================================================
# check_floorplan.py: placed dwe_part against its floorplan and scan targets
# ============================================================================

import os
import re
import sys
import tomllib

sys.path.insert(0, "flow/common")
sys.path.insert(0, "flow/dwe_part")

from flow import Session
import macros
import pins

database = sys.argv[1]
session = Session()
tcl = session.tcl
tcl(f"read_db {database}")
block = session.block
failures = []


def check(condition, message):
    print(f"{'pass' if condition else 'FAIL'}  {message}")
    if not condition:
        failures.append(message)


def centre_x(box):
    return (box.xMin() + box.xMax()) // 2


def centre_y(box):
    return (box.yMin() + box.yMax()) // 2


def area(box):
    return session.microns(box.xMax() - box.xMin()) * session.microns(box.yMax() - box.yMin())


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


die = block.getDieArea()
core = block.getCoreArea()
halo = session.dbu(session.number("macro_halo"))
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
banks = macros.find_banks(session)

# ---- macro column ----------------------------------------------------------
# Orientation as set, order north to south, and signal pins facing the
# partner bank across the pin channel.
order = macros.column_order(session)
orient = macros.column_orient(session)
partner = {order[0]: order[1], order[1]: order[0], order[2]: order[3], order[3]: order[2]}
keep_outs = {}
for bank, inst in sorted(banks.items()):
    box = inst.getBBox()
    check(inst.getOrient() == orient[bank],
          f"bank {bank} orientation {inst.getOrient()} (plan {orient[bank]})")
    check(box.xMax() <= core.xMax() and core.xMax() - box.xMax() < session.dbu(0.48),
          f"bank {bank} flush with the outer core edge")
    signal = [iterm.getAvgXY()[2] for iterm in inst.getITerms()
              if iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None]
    pin_y = sum(signal) / max(len(signal), 1)
    other = banks[partner[bank]].getBBox()
    facing = (pin_y < centre_y(box)) == (centre_y(other) < centre_y(box))
    check(signal and facing, f"bank {bank} pins face bank {partner[bank]}")
    keep_outs[bank] = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
heights = [banks[bank].getBBox().yMin() for bank in order]
check(heights == sorted(heights, reverse=True), f"banks {order} stand from north to south")

# ---- keep-outs and utilization ---------------------------------------------
intruders = 0
for inst in cells:
    box = inst.getBBox()
    for x_low, y_low, x_high, y_high in keep_outs.values():
        if box.xMin() < x_high and x_low < box.xMax() and box.yMin() < y_high and y_low < box.yMax():
            intruders += 1
check(intruders == 0, f"no cell inside a bank halo ({intruders} found)")

blocked = 0.0
for x_low, y_low, x_high, y_high in keep_outs.values():
    width = min(x_high, core.xMax()) - max(x_low, core.xMin())
    height = min(y_high, core.yMax()) - max(y_low, core.yMin())
    blocked += session.microns(width) * session.microns(height)
free = area(core) - blocked


def cell_area(insts):
    return sum(area(inst.getBBox()) for inst in insts)


logic = [inst for inst in cells if not re.match(r"sg13g2_(buf|tie|inv)", inst.getMaster().getName())]
netlist_utilization = cell_area(logic) / free
placed_utilization = cell_area(cells) / free
target = session.number("utilization")
limit = session.number("check_max_utilization")
check(netlist_utilization <= target + 0.03,
      f"netlist utilization {netlist_utilization:.3f} at most {target:.2f} + 0.03")
check(placed_utilization <= limit, f"placed utilization {placed_utilization:.3f} at most {limit:.2f}")
print(f"      die {session.microns(die.dx()):.2f} x {session.microns(die.dy()):.2f} um, "
      f"free area {free:.0f} um2, {len(cells)} cells")

# ---- pins ------------------------------------------------------------------
limits = tomllib.load(open(f"signoff/{session.design_name}.limits.toml", "rb"))
top_layer = session.design.getDb().getTech().findLayer(limits["routing"]["top_layer"])
check(session.setting("max_signal_layer") == top_layer.getName(),
      f"flow routes signals up to {session.setting('max_signal_layer')} ({top_layer.getName()} allowed)")

low_edge = banks[order[2]].getBBox().yMax() + halo
high_edge = banks[order[1]].getBBox().yMin() - halo


def pin_box(name):
    bterm = block.findBTerm(name)
    pins_of = list(bterm.getBPins()) if bterm else []
    boxes = [box for pin in pins_of for box in pin.getBoxes()]
    return boxes[0] if len(boxes) == 1 else None


pin_layer = session.setting("pin_layer")
for side, names, x_edge in (("west", pins.INNER_CHAIN + pins.TEST_PINS, die.xMin()),
                            ("east", pins.OUTER_CHAIN, die.xMax())):
    wrong = [name for name in names
             if (box := pin_box(name)) is None or box.getTechLayer().getName() != pin_layer
             or x_edge not in (box.xMin(), box.xMax())]
    check(not wrong, f"{len(names)} pins on the {side} edge on {pin_layer} ({len(wrong)} misplaced)")

unpaired = [name for name, other in zip(pins.INNER_CHAIN, pins.OUTER_CHAIN)
            if (a := pin_box(name)) is None or (b := pin_box(other)) is None
            or a.yMin() != b.yMin() or not (low_edge <= a.yMin() and a.yMax() <= high_edge)]
check(not unpaired, f"chain pins paired at equal heights in the corridor ({len(unpaired)} not)")

clock = pin_box("clk")
check(clock is not None and clock.getTechLayer().getName() == session.setting("clock_pin_layer")
      and abs(centre_x(clock) - die.xCenter()) <= session.dbu(0.48)
      and abs(centre_y(clock) - die.yCenter()) <= session.dbu(0.01),
      "clk pin on Metal4 at the partition centre")
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"
             for pin in bterm.getBPins()
             for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top_layer.getRoutingLevel()]
check(not high_pins, f"no signal pin above {top_layer.getName()}")

# ---- scan chains -----------------------------------------------------------
scan_data = session.setting("scan_data_pin")
scan_enable = session.setting("scan_enable_pin")
scan_output = session.setting("scan_output_pin")
flops = [inst for inst in cells if inst.findITerm(scan_data) is not None]


def scan_loads(net, seen=0):
    """Scan data pins reached from a net through buffers."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if name == scan_data:
            found.append(inst)
        elif inst.getMaster().getName().startswith("sg13g2_buf_") and seen < 20:
            output = inst.findITerm("X").getNet()
            found += scan_loads(output, seen + 1) if output else []
    return found


def reaches_port(net, port, seen=0):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf_") and seen < 20:
            output = inst.findITerm("X").getNet()
            if output and reaches_port(output, port, seen + 1):
                return True
    return False


chained = set()
lengths = []
for chain in range(int(session.setting("scan_chains"))):
    net = block.findBTerm(session.tcl(f"format $scan_in_pattern {chain}")).getNet()
    port = session.tcl(f"format $scan_out_pattern {chain}")
    length = 0
    while net is not None:
        following = scan_loads(net)
        if len(following) != 1:
            break
        flop = following[0]
        if flop.getName() in chained:
            break
        chained.add(flop.getName())
        length += 1
        net = flop.findITerm(scan_output).getNet()
    ends = net is not None and reaches_port(net, port)
    check(length > 0 and ends, f"chain {chain}: {length} flops from scan_in to {port}")
    lengths.append(length)
check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flops in a chain")
check(max(lengths) - min(lengths) <= 1, f"chain lengths balanced ({', '.join(map(str, lengths))})")
enable_port = session.setting("scan_enable")
def driven_by_port(net, port, seen=0):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() and inst.getMaster().getName().startswith("sg13g2_buf_") and seen < 20:
            source = inst.findITerm("A").getNet()
            return source is not None and driven_by_port(source, port, seen + 1)
    return False


loose = [flop.getName() for flop in flops
         if (net := flop.findITerm(scan_enable).getNet()) is None or not driven_by_port(net, enable_port)]
check(not loose, f"every scan enable on {enable_port} ({len(loose)} not)")

# ---- powered rows ----------------------------------------------------------
# A Metal1 rail is powered where one of its Via1 cuts lies under a TopMetal1
# strap of its net. Every placed cell needs powered rails on both edges.
tech = session.design.getDb().getTech()
rails, feeds, straps = {}, {}, {}
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    rails[net_name], feeds[net_name], straps[net_name] = [], [], []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                if via.getBottomLayer().getName() == "Metal1":
                    feeds[net_name].append(box)
            elif box.getTechLayer().getName() == "Metal1":
                rails[net_name].append(box)
            elif box.getTechLayer().getName() == "TopMetal1":
                straps[net_name].append(box)

powered = set()
for net_name in rails:
    for index, rail in enumerate(rails[net_name]):
        for via in feeds[net_name]:
            if rail.xMin() <= centre_x(via) <= rail.xMax() and rail.yMin() <= centre_y(via) <= rail.yMax() \
                    and any(strap.xMin() <= centre_x(via) <= strap.xMax()
                            and strap.yMin() <= centre_y(via) <= strap.yMax() for strap in straps[net_name]):
                powered.add((net_name, index))
                break

unpowered = 0
for inst in cells:
    box = inst.getBBox()
    for edge in (box.yMin(), box.yMax()):
        if not any((net_name, index) in powered
                   for net_name in rails for index, rail in enumerate(rails[net_name])
                   if rail.yMin() <= edge <= rail.yMax() and rail.xMin() <= box.xMin() and box.xMax() <= rail.xMax()):
            unpowered += 1
            break
check(unpowered == 0, f"no placed cell on an unpowered row ({unpowered} found)")

# The trunk slot splits every TopMetal1 strap, so the grid is one piece only
# through the Metal4 straps that cross it.
for net_name in ("VDD", "VSS"):
    try:
        connected = tcl(f"check_power_grid -net {net_name}") == "1"
    except Exception:
        connected = False
    check(connected, f"{net_name} grid is one connected piece")

print(f"{len(failures)} failed" if failures else "floorplan check passed")
sys.exit(1 if failures else 0)
