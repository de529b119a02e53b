# ============================================================================
# patch.py: changed cones and new registers into the frozen top
# ============================================================================

import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech, Timing

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import BUFFER, TIE, Netlist

sys.setrecursionlimit(20000)
frozen_build = os.environ.get("FROZEN_BUILD", "build/dwe_top")
eco_build = os.environ.get("ECO_BUILD", "build/eco")
reports = os.path.join(eco_build, "reports")
os.makedirs(reports, exist_ok=True)

ANTENNA = "sg13g2_antennanp"
SCAN_ENABLE = "SCE"
SCAN_DATA = "SCD"
MAX_LOADS = 8
LOCAL_NET_PINS = 16

# ----------------------------------------------------------------------------
# Frozen database, both syntheses and the list of changes
# ----------------------------------------------------------------------------
tech = Tech()
design = Design(tech)


def tcl(command):
    """Runs Tcl in the session and stops the stage on a Tcl error."""
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]")
    if design.evalTclString("set ::eco_status") != "0":
        raise SystemExit(f"patch: {command}: {design.evalTclString('set ::eco_message')}")


frozen_db = os.path.relpath(os.path.join(frozen_build, "6_final.odb"), eco_build)
tcl(f"set stage_input {frozen_db}; source flow/dwe_top/corners.tcl")
block = design.getBlock()
tcl('estimate placement; report_figures "eco, frozen"')

# Setup slack at each old driver, read once before any edit
timing = Timing(design)
driver_slack = {}
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            driver_slack[iterm.getNet().getName()] = min(timing.getPinSlack(iterm, timing.Rise, timing.Max),
                                                         timing.getPinSlack(iterm, timing.Fall, timing.Max))
masters = {master.getName(): master for lib in block.getDataBase().getLibs() for master in lib.getMasters()}

frozen = Netlist(os.path.join(frozen_build, "1_synth.v"), os.path.join(eco_build, "diff"))
patched = Netlist(os.path.join(eco_build, "1_synth.v"), os.path.join(eco_build, "diff"))
with open(os.path.join(eco_build, "diff.json")) as handle:
    diff = json.load(handle)


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(name):
    inst = block.findInst(db_name(name))
    if inst is None:
        raise SystemExit(f"patch: {name} is not in the frozen database")
    return inst


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def real_loads(net):
    loads = [iterm for iterm in net.getITerms()
             if iterm.isInputSignal() and iterm.getInst().getMaster().getName() != ANTENNA]
    return loads + [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Fill comes out first, so that the new cells find room.
tcl("remove_fillers")

# The routing layers and adjustments are read from the top's own global
# routing stage, so that the two cannot differ.
with open("flow/dwe_top/global_route.tcl") as handle:
    for line in handle:
        if re.match(r"set_(routing_layers|global_routing_layer_adjustment) ", line):
            tcl(line.strip())
tcl("global_route -start_incremental")
original = {inst.getName() for inst in block.getInsts()}
original_nets = {net.getName() for net in block.getNets()}
touched = set()


def touch(net):
    if net is not None:
        touched.add(net.getName())


# ----------------------------------------------------------------------------
# Sources of the patched netlist
# ----------------------------------------------------------------------------
# Buffers of either synthesis are looked through, so a source is a port, a
# register or macro output, a constant or a gate.
def source(netlist, bit):
    while isinstance(bit, int):
        found = netlist.driver.get(bit)
        if found is None:
            return ("const", "x")
        if found[0] == "port":
            return ("port", found[1], found[2])
        _, cell, pin, index = found
        kind = netlist.cells[cell][0]
        if BUFFER.match(kind):
            bit = netlist.pin_bits(cell, "A")[0]
            continue
        if TIE.match(kind):
            return ("const", "1" if kind.endswith("hi") else "0")
        if netlist.is_register(cell):
            return ("reg", netlist.keys[cell], pin)
        if netlist.is_macro(cell):
            return ("macro", cell, pin, index)
        return ("gate", cell)
    return ("const", bit)


def cone_sources(bit, seen=None):
    """Registers, ports and macro pins that a patched bit depends on."""
    seen = set() if seen is None else seen
    found = source(patched, bit)
    if found[0] != "gate":
        return {found}
    if found[1] in seen:
        return set()
    seen.add(found[1])
    result = set()
    cell = found[1]
    for pin, bits in patched.cells[cell][1].items():
        if patched.cells[cell][2].get(pin) == "input":
            result |= cone_sources(bits[0], seen)
    return result


# ----------------------------------------------------------------------------
# Database nets of the sources
# ----------------------------------------------------------------------------
new_register_nets = {}


def source_net(found):
    kind = found[0]
    if kind == "reg":
        key, pin = found[1], found[2]
        if key in new_register_nets:
            return new_register_nets[key]
        return find_inst(frozen.registers[key]).findITerm(pin).getNet()
    if kind == "macro":
        cell, pin, index = found[1], found[2], found[3]
        width = len(patched.pin_bits(cell, pin))
        return find_inst(cell).findITerm(pin if width == 1 else f"{pin}[{index}]").getNet()
    if kind == "port":
        name, index = found[1], found[2]
        width = len(patched.ports[name][1])
        bterm = block.findBTerm(name if width == 1 else f"{name}[{index}]")
        return bterm.getNet()
    raise SystemExit(f"patch: no database net for {found}")


def family(net):
    """The net and every net that buffers repeat from it."""
    members, queue = [], [net]
    while queue:
        current = queue.pop()
        members.append(current)
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and BUFFER.match(inst.getMaster().getName()) and not inst.isDoNotTouch():
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        queue.append(out.getNet())
    return members


def driver_location(net):
    iterm = driver(net)
    box = iterm.getBBox() if iterm is not None else net.getBTerms()[0].getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# A new load hangs on an old net directly only where the net's driver has
# setup slack to spare and the net has room for another load. Elsewhere the
# old source gets one tap buffer, on the copy of the source nearest to the
# first cone that reads it, and repair_design buffers the tap's new net where
# it fans out further, so that the frozen paths through the old net see one
# buffer input and a short stub. Where that copy is at the fanout limit
# already, its old load nearest to the tap moves onto the tap.
DIRECT_SLACK = 1.0e-9
TAP_BUFFER = "sg13g2_buf_1"
DIRECT_DISTANCE = 200000
taps = {}
pinned = set()


def source_tap(net, anchor):
    members = [member for member in family(net) if not member.getBTerms()] or [net]
    for member in members:
        if member.getName() in taps:
            return taps[member.getName()]
    for member in members:
        if driver_slack.get(member.getName(), 0) >= DIRECT_SLACK and len(real_loads(member)) < MAX_LOADS \
                and math.dist(driver_location(member), anchor) < DIRECT_DISTANCE:
            touch(member)
            return member
    best = min(members, key=lambda member: (len(real_loads(member)) >= MAX_LOADS,
                                            math.dist(driver_location(member), anchor)))
    name = f"eco_tap_{len(taps) + 1}"
    buffer = new_inst(TAP_BUFFER, name, driver_location(best))
    pinned.add(name)
    tap = new_net(f"eco_tap_net_{len(taps) + 1}")
    buffer.findITerm("X").connect(tap)
    if len(real_loads(best)) >= MAX_LOADS:
        moved = min((iterm for iterm in real_loads(best) if isinstance(iterm, odb.dbITerm)),
                    key=lambda iterm: math.dist(location(iterm.getInst()), anchor))
        moved.disconnect()
        moved.connect(tap)
    buffer.findITerm("A").connect(best)
    touch(best)
    taps[best.getName()] = tap
    return tap


# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------
created = {}
anchors = {}
counter = {"tie": 0}


# A net and a cell of one name cannot stand in one Verilog module.
def new_inst(master_name, name, anchor):
    if block.findInst(name) is not None or block.findNet(name) is not None:
        raise SystemExit(f"patch: {name} exists already")
    inst = odb.dbInst_create(block, masters[master_name], name)
    anchors[inst.getName()] = anchor
    return inst


def new_net(name):
    if block.findNet(name) is not None or block.findInst(name) is not None:
        raise SystemExit(f"patch: net {name} exists already")
    return odb.dbNet_create(block, name)


# A patched gate that an old gate was proven to compute is not copied. Its
# loads take the old gate's net, through a tap.
def old_gate_net(cell):
    kind, pins, directions = patched.cells[cell]
    for pin in pins:
        if directions.get(pin) == "output" and f"{cell}|{pin}" in diff["same_gates"]:
            old_cell, old_pin = diff["same_gates"][f"{cell}|{pin}"]
            inst = block.findInst(db_name(old_cell))
            if inst is not None and inst.getName() in original and inst.findITerm(old_pin).getNet() is not None:
                return inst.findITerm(old_pin).getNet()
    return None


def gate_net(cell, anchor):
    old = old_gate_net(cell) if cell not in created else None
    if old is not None:
        return source_tap(old, anchor)
    if cell not in created:
        kind, pins, directions = patched.cells[cell]
        inst = new_inst(kind, "eco" + cell if cell.startswith("_") else "eco_" + cell, anchor)
        created[cell] = inst
        for pin, bits in pins.items():
            if directions.get(pin) == "output":
                net = new_net(f"eco_net{cell}" if cell.startswith("_") else f"eco_net_{cell}")
                inst.findITerm(pin).connect(net)
        for pin, bits in pins.items():
            if directions.get(pin) == "input":
                connect(inst, pin, bits[0], anchor)
    inst = created[cell]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getNet()


def connect(inst, pin, bit, anchor):
    found = source(patched, bit)
    iterm = inst.findITerm(pin)
    if found[0] == "const":
        value = found[1] if found[1] in ("0", "1") else "0"
        counter["tie"] += 1
        tie = new_inst("sg13g2_tiehi" if value == "1" else "sg13g2_tielo", f"eco_tie_{counter['tie']}", anchor)
        net = new_net(f"eco_tie_net_{counter['tie']}")
        tie.findITerm("L_HI" if value == "1" else "L_LO").connect(net)
        iterm.connect(net)
    elif found[0] == "gate":
        iterm.connect(gate_net(found[1], anchor))
    else:
        net = source_net(found)
        iterm.connect(source_tap(net, anchor) if net.getName() in original_nets else net)


def cone_anchor(bit):
    points = []
    for found in cone_sources(bit):
        if found[0] == "reg" and found[1] in frozen.registers:
            points.append(location(find_inst(frozen.registers[found[1]])))
        elif found[0] == "macro":
            points.append(location(find_inst(found[1])))
    if not points:
        raise SystemExit("patch: a new register's cone reads no placed register or macro")
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# A new register is the scan twin of the flop that synthesis chose, named as
# synthesis named it, with its output net named after the register.
new_registers = {}
for key, cell in sorted(diff["new_registers"].items()):
    kind = patched.cells[cell][0]
    scan_kind = kind.replace("sg13g2_df", "sg13g2_sdf")
    inst = new_inst(scan_kind if scan_kind in masters else kind, db_name(cell), None)
    new_registers[key] = inst
    q_bit = patched.pin_bits(cell, "Q")[0]
    net = new_net(db_name(patched.names.get(q_bit, key)))
    inst.findITerm("Q").connect(net)
    new_register_nets[key] = net

for key, inst in new_registers.items():
    anchors[inst.getName()] = cone_anchor(patched.pin_bits(patched.registers[key], "D")[0])

# ----------------------------------------------------------------------------
# Changed points
# ----------------------------------------------------------------------------
endpoints = []
for label in diff["changed_points"]:
    kind, owner, pin = label.split("|")
    if kind == "reg":
        inst = find_inst(frozen.registers[owner])
        bit = patched.pin_bits(patched.registers[owner], pin)[0]
    elif kind == "macro":
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
        inst = find_inst(owner)
        bit = patched.pin_bits(owner, match.group(1))[int(match.group(2) or 0)]
    else:
        raise SystemExit(f"patch: {label} is an output port, which this stage does not patch")
    endpoints.append((inst, pin, bit))

for inst, pin, bit in endpoints:
    iterm = inst.findITerm(pin)
    touch(iterm.getNet())
    iterm.disconnect()
    connect(inst, pin, bit, location(inst))

# ----------------------------------------------------------------------------
# New registers' inputs
# ----------------------------------------------------------------------------
# Clock, reset and scan enable join the net that the nearest register with
# the same source has at that pin, so the new register hangs on a leaf of the
# clock tree and of the reset and scan-enable trees. Data inputs are copied.
def same_source_net(key, pin, anchor):
    wanted = source(patched, patched.pin_bits(patched.registers[key], pin)[0])
    if wanted[0] in ("gate", "const"):
        return None
    candidates = []
    for other, cell in frozen.registers.items():
        pins = frozen.cells[cell][1]
        if pin in pins and source(frozen, pins[pin][0]) == wanted:
            inst = block.findInst(db_name(cell))
            if inst is not None and inst.findITerm(pin) is not None and inst.findITerm(pin).getNet() is not None:
                candidates.append(inst)
    if not candidates:
        return None
    nearest = min(candidates, key=lambda inst: (len(real_loads(inst.findITerm(pin).getNet())) >= MAX_LOADS,
                                                math.dist(location(inst), anchor)))
    return nearest.findITerm(pin).getNet()


scan_flops = [inst for inst in block.getInsts()
              if inst.getName() in original and inst.getMaster().findMTerm(SCAN_ENABLE) is not None]
for key, inst in new_registers.items():
    cell = patched.registers[key]
    anchor = anchors[inst.getName()]
    for pin, bits in patched.cells[cell][1].items():
        if patched.cells[cell][2].get(pin) != "input":
            continue
        net = same_source_net(key, pin, anchor) if pin != "D" else None
        if net is not None:
            touch(net)
            inst.findITerm(pin).connect(net)
        else:
            connect(inst, pin, bits[0], anchor)
    if inst.getMaster().findMTerm(SCAN_ENABLE) is not None:
        nearest = min(scan_flops, key=lambda other: (len(real_loads(other.findITerm(SCAN_ENABLE).getNet())) >= MAX_LOADS,
                                                     math.dist(location(other), anchor)))
        net = nearest.findITerm(SCAN_ENABLE).getNet()
        touch(net)
        inst.findITerm(SCAN_ENABLE).connect(net)

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------
# The new registers go into the top chain after the old scan flop nearest to
# them whose output feeds exactly one scan input directly.
stitched = []
scan_new = [inst for inst in new_registers.values() if inst.getMaster().findMTerm(SCAN_DATA) is not None]
if scan_new:
    center = (sum(anchors[inst.getName()][0] for inst in scan_new) / len(scan_new),
              sum(anchors[inst.getName()][1] for inst in scan_new) / len(scan_new))
    for previous in sorted(scan_flops, key=lambda inst: math.dist(location(inst), center)):
        q_net = previous.findITerm("Q").getNet()
        nexts = [iterm for iterm in q_net.getITerms() if iterm.getMTerm().getName() == SCAN_DATA]
        if len(nexts) == 1:
            break
    following = nexts[0]
    here, order, left = location(previous), [], list(scan_new)
    while left:
        nearest = min(left, key=lambda inst: math.dist(here, anchors[inst.getName()]))
        left.remove(nearest)
        order.append(nearest)
        here = anchors[nearest.getName()]
    net = q_net
    touch(q_net)
    for inst in order:
        inst.findITerm(SCAN_DATA).connect(net)
        net = inst.findITerm("Q").getNet()
    following.disconnect()
    following.connect(net)
    stitched = [previous.getName()] + [inst.getName() for inst in order] + [following.getInst().getName()]
    print(f"patch: scan chain {' -> '.join(stitched)}")

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# Gates whose outputs no longer reach a load are removed, with the antenna
# diodes of their nets, back through their cones.
removed = []


def removable(inst):
    master = inst.getMaster()
    return (inst.getName() in original and not master.isBlock() and not master.isSequential()
            and not inst.isDoNotTouch() and not inst.getName().startswith("htree_")
            and master.getName() != ANTENNA)


def destroy_net(net):
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if inst.getMaster().getName() == ANTENNA:
            removed.append((inst.getName(), ANTENNA))
            odb.dbInst_destroy(inst)
    touched.discard(net.getName())
    odb.dbNet_destroy(net)


queue = sorted(touched)
while queue:
    net = block.findNet(queue.pop())
    if net is None or net.isSpecial() or real_loads(net):
        continue
    source_iterm = driver(net)
    if source_iterm is None:
        if not net.getBTerms():
            destroy_net(net)
        continue
    inst = source_iterm.getInst()
    if not removable(inst):
        continue
    outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    if any(real_loads(other) for other in outputs):
        continue
    inputs = [iterm.getNet() for iterm in inst.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None and not iterm.getNet().isSpecial()]
    removed.append((inst.getName(), inst.getMaster().getName()))
    odb.dbInst_destroy(inst)
    for other in outputs:
        destroy_net(other)
    for other in inputs:
        touch(other)
        queue.append(other.getName())

# ----------------------------------------------------------------------------
# First placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at its cone's anchor and is then drawn to the mean of
# the cells it connects to, old cells fixed, over a few rounds. High-fanout
# nets (clock, reset, scan enable) are left out of the mean. Taps stay at
# their source, so that the old net grows by a stub alone.
new_insts = [inst for inst in block.getInsts() if inst.getName() not in original]
position = {inst.getName(): anchors[inst.getName()] for inst in new_insts}
for round_ in range(30):
    for inst in new_insts:
        if inst.getName() in pinned:
            continue
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or len(net.getITerms()) > LOCAL_NET_PINS:
                continue
            for other in net.getITerms():
                peer = other.getInst()
                if peer is inst or peer.getMaster().getName() == ANTENNA:
                    continue
                points.append(position.get(peer.getName()) or location(peer))
        if points:
            position[inst.getName()] = (sum(x for x, _ in points) / len(points),
                                        sum(y for _, y in points) / len(points))
core = block.getCoreArea()
for inst in new_insts:
    x, y = position[inst.getName()]
    x = min(max(int(x), core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(int(y), core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")

# ----------------------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------------------
# Every old cell and net is locked and held dont-touch, so that only the new
# cells move and only new cells and nets are sized or buffered. The resizer
# cannot buffer an old net, because its old loads are held.
held = []
for inst in block.getInsts():
    if inst.getName() in original:
        held.append((inst, inst.getPlacementStatus(), inst.isDoNotTouch()))
        if inst.getPlacementStatus() == "PLACED":
            inst.setPlacementStatus("LOCKED")
        inst.setDoNotTouch(True)
held_nets = []
for net in block.getNets():
    if net.getName() in original_nets and not net.isDoNotTouch():
        held_nets.append(net)
        net.setDoNotTouch(True)
tcl("source flow/dwe_top/eco/repair.tcl")
for inst, status, dont_touch in held:
    inst.setPlacementStatus(status)
    inst.setDoNotTouch(dont_touch)
for net in held_nets:
    net.setDoNotTouch(False)

# ----------------------------------------------------------------------------
# Incremental global routing
# ----------------------------------------------------------------------------
# Every net with a new, moved or lost pin is routed again.
new_insts = [inst for inst in block.getInsts() if inst.getName() not in original]
rerouted = set(name for name in touched if block.findNet(name) is not None)
for inst in new_insts:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            rerouted.add(iterm.getNet().getName())
for name in sorted(rerouted):
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
tcl(f"global_route -end_incremental -congestion_report_file {reports}/grt_congestion_eco.rpt")

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
added = sorted((inst.getName(), inst.getMaster().getName()) for inst in new_insts)
record = {
    "added": added,
    "removed": sorted(removed),
    "rerouted_nets": sorted(rerouted & original_nets),
    "new_nets": sorted(name for name in rerouted if name not in original_nets),
    "scan_chain": stitched,
}
with open(os.path.join(eco_build, "patch.json"), "w") as handle:
    json.dump(record, handle, indent=1)
print(f"patch: {len(endpoints)} changed points, {len(new_registers)} new registers, "
      f"{len(added)} cells added, {len(removed)} removed, {len(record['rerouted_nets'])} old nets rerouted")

# ----------------------------------------------------------------------------
# H-tree trunks
# ----------------------------------------------------------------------------
# The frozen trunks are routed wiring, which the detailed router refuses on
# nets without guides (DRT-0415). They become special again, drawn as
# htree.py drew them, so that the router routes around them, and the route
# stage's htree_wires.py turns them back afterwards.
with open(os.path.join(frozen_build, "htree.json")) as handle:
    htree = json.load(handle)
with open(os.path.join(eco_build, "htree.json"), "w") as handle:
    json.dump(htree, handle)
db_tech = block.getTech()
for name, shapes in htree["nets"].items():
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    wire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape["kind"] == "via":
            odb.dbSBox_create(wire, db_tech.findVia(shape["via"]), *shape["point"], "NONE")
            continue
        (x1, y1), (x2, y2) = shape["points"]
        half = shape["width"] // 2
        odb.dbSBox_create(wire, db_tech.findLayer(shape["layer"]), min(x1, x2) - half, min(y1, y2) - half,
                          max(x1, x2) + half, max(y1, y2) + half, "NONE")

tcl(f"write_db {eco_build}/5_1_grt.odb")
