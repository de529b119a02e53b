# ============================================================================
# spare_plan.py: spare groups and cells for a metal-only patch
# ============================================================================

import json
import math
import os
import re
import sys
from collections import defaultdict
from random import Random

import odb
from openroad import Design, Tech

frozen_build = os.environ.get("FROZEN_BUILD", "build/dwe_top")
eco_build = os.environ.get("ECO_BUILD", "build/eco")
cone_files = os.environ["ECO_SPARES"].split()
reach_um = float(os.environ.get("SPARE_REACH", "150"))
os.makedirs(eco_build, exist_ok=True)

SPARE_NAME = re.compile(r"spare_(\d{3})_(\w+)$")
TIE_NET = re.compile(r"spare_\d{3}_low_\w+$")

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(frozen_build, "6_final.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def instance_pin(text):
    inst_name, pin = text.rsplit("/", 1)
    inst = block.findInst(db_name(inst_name))
    if inst is None:
        raise SystemExit(f"spare_plan: no instance {inst_name} in the 1.3 top")
    iterm = inst.findITerm(pin)
    if iterm is None:
        raise SystemExit(f"spare_plan: {inst_name} has no pin {pin}")
    return inst, iterm

# ---- patch cells -------------------------------------------------------------
cells = {}
moves = []

for path in cone_files:
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "move":
                if len(words) != 3:
                    raise SystemExit(f"spare_plan: {path}:{number}: move INSTANCE/PIN NET")
                moves.append({"pin": words[1], "net": words[2]})
                continue
            if len(words) < 4 or any("=" not in word for word in words[3:]):
                raise SystemExit(f"spare_plan: {path}:{number}: NAME MASTER OUTPUT PIN=SOURCE ...")
            name, master, output = words[:3]
            if name in cells:
                raise SystemExit(f"spare_plan: {path}:{number}: {name} given twice")
            cells[name] = {"master": master, "output": output,
                           "inputs": dict(word.split("=", 1) for word in words[3:])}

new_nets = {cell["output"] for cell in cells.values()}
for move in moves:
    if move["net"] not in new_nets:
        raise SystemExit(f"spare_plan: move to {move['net']}, which no patch cell drives")

# Every source is a new net, a tie or an existing pin, and each pin named is
# one of the master's inputs.
ends = {}
for name, cell in cells.items():
    master = block.getDataBase().findMaster(cell["master"])
    if master is None:
        raise SystemExit(f"spare_plan: {name}: no master {cell['master']}")
    inputs = {mterm.getName() for mterm in master.getMTerms()
              if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"}
    for pin, source in cell["inputs"].items():
        if pin not in inputs:
            raise SystemExit(f"spare_plan: {name}: {cell['master']} has no input {pin}")
        if source == "tie" or source in new_nets:
            continue
        inst, iterm = instance_pin(source)
        if iterm.getNet() is None:
            raise SystemExit(f"spare_plan: {source} is on no net")
        ends[inst.getName()] = centre(inst)
for move in moves:
    inst, iterm = instance_pin(move["pin"])
    if iterm.getNet() is None or not iterm.isInputSignal():
        raise SystemExit(f"spare_plan: {move['pin']} is no connected input")
    move["old_net"] = iterm.getNet().getName()
    ends[inst.getName()] = centre(inst)

# ---- spare groups in reach -------------------------------------------------------
# A group serves when none of its cells is used yet (every input on one of its
# own tie nets, every output free) and each of its cells lies within the
# spare reach, Manhattan, of one of the cells that the patch reads or drives.
groups = defaultdict(list)
for inst in block.getInsts():
    match = SPARE_NAME.match(inst.getName())
    if match:
        groups[match.group(1)].append(inst)


def unused(members):
    for inst in members:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.isOutputSignal() and not inst.getMaster().getName().startswith("sg13g2_tie"):
                if net is not None:
                    return False
            elif iterm.isInputSignal() and (net is None or not TIE_NET.match(net.getName())):
                return False
    return True


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


in_reach = {}
for group, members in sorted(groups.items()):
    if not unused(members):
        continue
    worst = max(min(distance(centre(inst), end) for end in ends.values()) for inst in members)
    if worst <= reach_um:
        in_reach[group] = worst
if not in_reach:
    raise SystemExit("spare_plan: no complete spare group within reach of the patch")

# ---- output pin access ------------------------------------------------------------
# The router reaches a spare's output only by moving another net whose
# Metal2 wire crosses the pin's Metal1 shape (run r26-eco), which a
# metal-only patch must not do, so such spares are left out. Tie nets are
# rerouted anyway and do not count.
boxes = [inst.getBBox() for group in in_reach for inst in groups[group]]
left = min(box.xMin() for box in boxes)
bottom = min(box.yMin() for box in boxes)
right = max(box.xMax() for box in boxes)
top = max(box.yMax() for box in boxes)
crossing = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or TIE_NET.match(net.getName()):
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia() or shape.getTechLayer().getName() != "Metal2":
                continue
            if shape.xMin() < right and left < shape.xMax() and shape.yMin() < top and bottom < shape.yMax():
                crossing.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), net.getName()))


def covered_output(inst):
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal():
            continue
        shapes = odb.dbITermShapeItr()
        shapes.begin(iterm)
        shape = odb.dbShape()
        while shapes.next(shape):
            if shape.isVia() or shape.getTechLayer().getName() != "Metal1":
                continue
            for x1, y1, x2, y2, name in crossing:
                if x1 < shape.xMax() and shape.xMin() < x2 and y1 < shape.yMax() and shape.yMin() < y2:
                    return f"{iterm.getMTerm().getName()} under {name}"
    return None


slots = defaultdict(list)
left_out = {}
for group in in_reach:
    for inst in sorted(groups[group], key=lambda inst: inst.getName()):
        reason = covered_output(inst)
        if reason:
            left_out[inst.getName()] = reason
            continue
        slots[inst.getMaster().getName()].append(inst.getName())
for name, reason in sorted(left_out.items()):
    print(f"spare_plan: {name} left out, output {reason}")
need = defaultdict(int)
for cell in cells.values():
    need[cell["master"]] += 1
short = {master: (count, len(slots[master])) for master, count in need.items() if count > len(slots[master])}
if short:
    for master, (count, have) in short.items():
        print(f"spare_plan: {master}: {count} needed, {have} in reach")
    raise SystemExit("spare_plan: the patch needs more cells of a master than the groups in reach hold")

# ---- placement of patch cells on spares --------------------------------------
# The cost is the half perimeter of every net the patch wires, counted from
# the cells' centres. An existing net counts its driver and its new loads.
place = {inst.getName(): centre(inst) for insts in groups.values() for inst in insts}
nets = defaultdict(lambda: {"fixed": [], "cells": []})
for name, cell in cells.items():
    nets[cell["output"]]["cells"].append(name)
    for pin, source in cell["inputs"].items():
        if source == "tie":
            continue
        if source in new_nets:
            nets[source]["cells"].append(name)
        else:
            inst, _ = instance_pin(source)
            nets[source]["fixed"].append(centre(inst))
            nets[source]["cells"].append(name)
for move in moves:
    inst, _ = instance_pin(move["pin"])
    nets[move["net"]]["fixed"].append(centre(inst))
cell_nets = defaultdict(list)
for key, net in nets.items():
    for name in set(net["cells"]):
        cell_nets[name].append(key)


def net_length(key, assignment):
    points = list(nets[key]["fixed"]) + [place[assignment[name]] for name in nets[key]["cells"] if name in assignment]
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# A stage's delay follows the wire that it drives, so the chain from a
# register through the patch to a moved load is measured as the sum of the
# nets along it, and counts three times over.
PATH_WEIGHT = 3.0
driver_of = {cell["output"]: name for name, cell in cells.items()}
fixed_pins = defaultdict(list)
cell_inputs = defaultdict(list)
for name, cell in cells.items():
    for pin, source in cell["inputs"].items():
        if source == "tie":
            continue
        if source in new_nets:
            cell_inputs[name].append(driver_of[source])
        else:
            fixed_pins[name].append(pin)
move_points = [(driver_of[move["net"]], centre(instance_pin(move["pin"])[0])) for move in moves]


def longest_path(assignment):
    """Largest sum, along a chain from a register to a moved load, of the
    half perimeters of the nets that each stage drives."""
    memo = {}

    def reach(name):
        if name not in memo:
            lengths = [net_length(cells[name]["inputs"][pin], assignment) for pin in fixed_pins[name]]
            lengths += [reach(other) + net_length(cells[other]["output"], assignment) for other in cell_inputs[name]]
            memo[name] = max(lengths, default=0.0)
        return memo[name]

    return max(reach(name) + net_length(cells[name]["output"], assignment) for name, _ in move_points)


def wire_length(assignment):
    return sum(net_length(key, assignment) for key in nets)


def total(assignment):
    if len(assignment) < len(cells):
        return wire_length(assignment)
    return wire_length(assignment) + PATH_WEIGHT * longest_path(assignment)


assignment = {}
for name in cells:
    master = cells[name]["master"]
    free = [slot for slot in slots[master] if slot not in assignment.values()]
    best = None
    for slot in free:
        assignment[name] = slot
        cost = sum(net_length(key, assignment) for key in cell_nets[name])
        if best is None or cost < best[0]:
            best = (cost, slot)
    assignment[name] = best[1]

# Annealing over moves and exchanges, a free spare counting as an empty
# partner, from a fixed seed so that the plan repeats, then pairwise
# exchanges until none shortens the wiring.
random = Random(1)
names = sorted(cells)
current = total(assignment)
best = (current, dict(assignment))
steps = 30000
for step in range(steps):
    temperature = 200.0 * (1.0 - step / steps) + 0.1
    name = random.choice(names)
    slot = random.choice(slots[cells[name]["master"]])
    if slot == assignment[name]:
        continue
    other = next((key for key, value in assignment.items() if value == slot), None)
    trial = dict(assignment)
    trial[name] = slot
    if other is not None:
        trial[other] = assignment[name]
    cost = total(trial)
    if cost < current or random.random() < math.exp((current - cost) / temperature):
        assignment, current = trial, cost
        if cost < best[0]:
            best = (cost, dict(trial))
assignment = best[1]

improved = True
rounds = 0
while improved and rounds < 50:
    improved = False
    rounds += 1
    for name in names:
        master = cells[name]["master"]
        for slot in slots[master]:
            if slot == assignment[name]:
                continue
            other = next((key for key, value in assignment.items() if value == slot), None)
            trial = dict(assignment)
            trial[name], old = slot, assignment[name]
            if other is not None:
                trial[other] = old
            if total(trial) < total(assignment) - 1e-6:
                assignment = trial
                improved = True

# ---- plan ------------------------------------------------------------------------
used_groups = sorted({SPARE_NAME.match(slot).group(1) for slot in assignment.values()})
by_master = defaultdict(int)
for name in cells:
    by_master[cells[name]["master"]] += 1
plan = {
    "reach_um": reach_um,
    "groups_in_reach": {group: round(worst, 1) for group, worst in in_reach.items()},
    "groups_used": used_groups,
    "spares_left_out": left_out,
    "cells_by_master": dict(sorted(by_master.items())),
    "spares_in_reach_by_master": {master: len(slots[master]) for master in sorted(by_master)},
    "wire_estimate_um": round(wire_length(assignment), 1),
    "longest_path_um": round(longest_path(assignment), 1),
    "cells": {name: dict(cells[name], spare=assignment[name]) for name in cells},
    "moves": moves,
}
with open(os.path.join(eco_build, "plan.json"), "w") as handle:
    json.dump(plan, handle, indent=1)

print(f"spare_plan: {len(cells)} cells on {len(used_groups)} of {len(in_reach)} groups in reach "
      f"({reach_um:g} um), half-perimeter estimate {wire_length(assignment):.0f} um, "
      f"longest chain {longest_path(assignment):.0f} um, after {rounds} rounds")
print(f"{'master':18s} {'used':>5s} {'in reach':>9s}")
for master in sorted(by_master):
    print(f"{master:18s} {by_master[master]:5d} {len(slots[master]):9d}")
for group, worst in sorted(in_reach.items()):
    members = [name for name, slot in sorted(assignment.items()) if slot.startswith(f"spare_{group}_")]
    print(f"group {group}: farthest cell {worst:6.1f} um from a patch end, uses {', '.join(members) or 'nothing'}")
for name in cells:
    print(f"  {name:14s} -> {assignment[name]}")
