# ============================================================================
# spare_reach.py: distance from every logic cell to a spare group
# ============================================================================

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--groups", required=True, help="group file: role and master a line")
parser.add_argument("--level", required=True)
parser.add_argument("--limit", type=float, required=True, help="um, Manhattan")
parser.add_argument("--share", type=float, nargs=2, metavar=("LOW", "HIGH"),
                    help="percent of the logic cells that the spare cells without ties must lie within")
parser.add_argument("--out", required=True)
parser.add_argument("--list", required=True, help="CSV list of the spare cells")
parser.add_argument("--used", action="store_true",
                    help="a database after a metal-only fix: spares joined to logic are listed as used")
parser.add_argument("--used-list", help="instance names of the used spares, one a line")
arguments = parser.parse_args()

SPARE_NAME = re.compile(r"spare_(\d{3})_(\w+)$")
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap|antenna|tiehi|tielo)")
TIE_PREFIX = "tie"
failures = []


def finish(lines):
    lines += [f"FAIL  {failure}" for failure in failures]
    lines.append(f"spare reach {arguments.level}: " + ("FAIL" if failures else "pass"))
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


# ---- group file ------------------------------------------------------------
roles = {}
try:
    with open(arguments.groups) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) < 2 or words[0] in roles:
                failures.append(f"{arguments.groups}:{number}: not a new role and master: {line.strip()}")
                continue
            roles[words[0]] = words[1]
except OSError as error:
    failures.append(f"cannot read {arguments.groups}: {error.strerror}")
tie_roles = [role for role in roles if role.startswith(TIE_PREFIX)]
if not failures and not tie_roles:
    failures.append(f"{arguments.groups}: no {TIE_PREFIX} role")
if failures:
    finish([])

# ---- database --------------------------------------------------------------
# read_db aborts the session on a file that it cannot open, which fails the
# check with no report, so a missing file is caught first.
if not os.access(arguments.db, os.R_OK):
    failures.append(f"cannot read {arguments.db}")
    finish([])
database = odb.dbDatabase.create()
odb.read_db(database, arguments.db)
if database.getChip() is None or database.getChip().getBlock() is None:
    failures.append(f"no block in {arguments.db}")
    finish([])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale


# ---- logic cells and spares ------------------------------------------------
# Logic is every standard cell but fill, decap, antenna, tie and spare cells,
# as in the is_logic rule of flow/common/spares.tcl. Blocks and macros never count.
logic_names, logic_points = [], []
unplaced_logic = []
groups = defaultdict(dict)
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster()
    if name.startswith("spare_"):
        match = SPARE_NAME.match(name)
        if match is None or match.group(2) not in roles:
            failures.append(f"spare name does not parse: {name} ({master.getName()})")
            continue
        groups[match.group(1)][match.group(2)] = inst
        continue
    if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
        continue
    if not inst.isPlaced():
        unplaced_logic.append(name)
        continue
    logic_names.append(name)
    logic_points.append(centre(inst))

if unplaced_logic:
    failures.append(f"{len(unplaced_logic)} logic cells not placed, first {unplaced_logic[0]}")
if not logic_names:
    failures.append("no placed logic cells")
if not groups:
    failures.append("no spare groups")

# ---- complete groups -------------------------------------------------------
# Every input, the flop's clock and clear included, is held by one of the
# group's tie nets (spare_NNN_low_X, driven by tie cell spare_NNN_tie_X), and
# no two inputs of one cell share a net. After a metal-only fix (--used) a
# spare with an input on any other net, or with a load on its output, is used.
# Its group still counts as complete for the reach of the base layers, whose
# cells are all still in place.
complete = {}
intact = {}
faults = {}
used = {}


def loads(net, inst):
    return [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
            if iterm.getInst() != inst and iterm.isInputSignal()] + [bterm.getName() for bterm in net.getBTerms()]


for number, members in sorted(groups.items()):
    group = f"spare_{number}"
    problems = [f"no {role}" for role in roles if role not in members]
    problems += [f"{role} is {inst.getMaster().getName()}" for role, inst in members.items()
                 if inst.getMaster().getName() != roles[role]]
    problems += [f"{role} not placed" for role, inst in members.items() if not inst.isPlaced()]
    tie_nets = {}
    for role in tie_roles:
        name = f"{group}_low_{role[len(TIE_PREFIX) + 1:]}"
        net = block.findNet(name)
        tie = members.get(role)
        if tie is not None and (net is None or not any(iterm.getInst() == tie for iterm in net.getITerms())):
            problems.append(f"{name} not driven by {tie.getName()}")
        tie_nets[name] = role
    for role, inst in members.items():
        if role in tie_roles:
            continue
        seen = set()
        inputs, drives = [], []
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.isOutputSignal():
                if net is not None and loads(net, inst):
                    drives.append(net.getName())
                continue
            if not iterm.isInputSignal():
                continue
            if net is None:
                problems.append(f"{role}/{pin} on no net")
            elif net.getName() not in tie_nets:
                inputs.append(f"{pin}={net.getName()}")
            elif net.getName() in seen:
                problems.append(f"{role}/{pin} shares {net.getName()} with another pin of the cell")
            else:
                seen.add(net.getName())
        if not inputs and not drives:
            continue
        if arguments.used:
            used[inst.getName()] = (inputs, drives)
        else:
            problems += [f"{role}/{text.replace('=', ' on ')}" for text in inputs]
            problems += [f"{role} drives {net}" for net in drives]
    if problems:
        faults[group] = problems
        continue
    complete[group] = [centre(members[role]) for role in roles]
    if not any(inst.getName() in used for inst in members.values()):
        intact[group] = complete[group]

for group, problems in faults.items():
    failures.append(f"{group} incomplete: {', '.join(problems)}")
if groups and not complete:
    failures.append("no complete spare group")

# ---- reach -----------------------------------------------------------------
# The farthest member from a point is found on the turned axes u = x + y and
# v = x - y, where a Manhattan distance is the larger of the u and v offsets.
# Each group is kept as its extremes in u and v.
def reach_to(candidates):
    names = sorted(candidates)
    points = numpy.array(logic_points)
    u = (points[:, 0] + points[:, 1])[:, None]
    v = (points[:, 0] - points[:, 1])[:, None]
    extremes = []
    for name in names:
        member = numpy.array(candidates[name])
        member_u = member[:, 0] + member[:, 1]
        member_v = member[:, 0] - member[:, 1]
        extremes.append((member_u.min(), member_u.max(), member_v.min(), member_v.max()))
    u_low, u_high, v_low, v_high = numpy.array(extremes).T
    distance = numpy.maximum.reduce([u_high - u, u - u_low, v_high - v, v - v_low])
    nearest = distance.argmin(axis=1)
    return names, nearest, distance[numpy.arange(len(logic_names)), nearest]


lines = [f"Spare groups of {arguments.level} in {arguments.db}", ""]
reach = numpy.zeros(0)
if logic_names and complete:
    names, nearest, reach = reach_to(complete)
    worst = int(reach.argmax())
    beyond = int((reach > arguments.limit).sum())
    served = numpy.bincount(nearest, minlength=len(names))

# ---- report ----------------------------------------------------------------
ties = sum(role in tie_roles for members in groups.values() for role in members)
spares = sum(len(members) for members in groups.values()) - ties
cells = max(len(logic_names), 1)
lines += [f"{'Logic cells':<34}{len(logic_names):>10,}",
          f"{'Spare groups, complete':<34}{len(complete):>10}",
          f"{'Spare groups, incomplete':<34}{len(faults):>10}",
          *([f"{'Spare groups, used':<34}{len(complete) - len(intact):>10}",
             f"{'Spare cells, used':<34}{len(used):>10}"] if arguments.used else []),
          f"{'Spare cells without ties':<34}{spares:>10}  {spares / cells:7.2%} of logic cells",
          f"{'Spare cells with ties':<34}{spares + ties:>10}  {(spares + ties) / cells:7.2%} of logic cells",
          f"{'Limit (um, Manhattan)':<34}{arguments.limit:>10.1f}"]
if arguments.share:
    low, high = arguments.share
    share = 100.0 * spares / cells
    lines.append(f"{'Share limits (% of logic cells)':<34}{low:>10.2f}  to {high:.2f}")
    if not low <= share <= high:
        failures.append(f"spare share {share:.2f}% of the logic cells, outside {low:g} to {high:g}%")
if reach.size:
    x, y = logic_points[worst]
    lines += [f"{'Worst reach (um)':<34}{reach[worst]:>10.1f}  {logic_names[worst]} at ({x:.2f}, {y:.2f}) "
              f"to {names[nearest[worst]]}",
              f"{'Cells beyond the limit':<34}{beyond:>10}", ""]
    lines.append("Percentiles of the reach (um): " + ", ".join(
        f"{percent}% {numpy.percentile(reach, percent):.1f}" for percent in (50, 90, 99, 100)))
    lines += ["", f"{'Reach (um)':<16}{'Cells':>8}"]
    edges = [arguments.limit * step / 6 for step in range(7)]
    for low, high in zip(edges, edges[1:]):
        count = int(((reach > low) & (reach <= high)).sum()) + int(low == 0 and (reach == 0).sum())
        lines.append(f"{low:>6.0f} to {high:<6.0f}{count:>8}")
    lines.append(f"{'over':>6} {arguments.limit:<9.0f}{beyond:>8}")
    if beyond:
        lines += ["", "Out of reach, farthest first (up to 20):"]
        for index in numpy.argsort(-reach)[:min(beyond, 20)]:
            x, y = logic_points[index]
            lines.append(f"  {logic_names[index]:<40} ({x:9.2f}, {y:8.2f})  {reach[index]:7.1f} um "
                         f"to {names[nearest[index]]}")
    lines += ["", f"{'Busiest group':<34}{names[served.argmax()]:>10}  nearest group of {served.max()} cells",
              f"{'Idlest group':<34}{names[served.argmin()]:>10}  nearest group of {served.min()} cells"]
    if beyond:
        failures.append(f"{beyond} logic cells beyond {arguments.limit:g} um, worst {reach[worst]:.1f} um "
                        f"({logic_names[worst]})")
lines += ["", "The reach of a cell is the Manhattan distance from its centre to the farthest",
          "member of the complete group that is nearest in that sense."]

# ---- used spares -----------------------------------------------------------
# The reach over the groups that no fix has touched yet is a figure of the
# run and carries no limit, because the limit holds for the base layers.
if arguments.used:
    lines += ["", "Used spares:"]
    for name, (inputs, drives) in sorted(used.items()):
        lines.append(f"  {name:<24} drives {', '.join(drives) or 'no load':<24} inputs {' '.join(inputs) or 'tied'}")
    if not used:
        lines.append("  none")
    if logic_names and intact:
        intact_names, intact_nearest, intact_reach = reach_to(intact)
        farthest = int(intact_reach.argmax())
        lines += ["", f"{'Worst reach, unused groups (um)':<34}{intact_reach[farthest]:>10.1f}  "
                      f"{logic_names[farthest]} to {intact_names[intact_nearest[farthest]]}",
                  f"{'Cells beyond the limit, unused':<34}{int((intact_reach > arguments.limit).sum()):>10}"]
    elif logic_names:
        failures.append("no spare group is left unused")
    if arguments.used_list:
        with open(arguments.used_list, "w") as file:
            file.write("".join(f"{name}\n" for name in sorted(used)))

# ---- spare list ------------------------------------------------------------
with open(arguments.list, "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["group", "instance", "master", "x_um", "y_um", "orientation", "used", "drives", "inputs"])
    for number, members in sorted(groups.items()):
        for role in [role for role in roles if role in members]:
            inst = members[role]
            x, y = centre(inst)
            inputs, drives = used.get(inst.getName(), ([], []))
            writer.writerow([f"spare_{number}", inst.getName(), inst.getMaster().getName(),
                             f"{x:.3f}", f"{y:.3f}", inst.getOrient(), "yes" if inst.getName() in used else "no",
                             " ".join(drives), " ".join(inputs)])

finish(lines)
