# ============================================================================
# current_density.py: grid currents against the LEF's DC limits
# ============================================================================

import argparse
import csv
import glob
import os
import re
import sys
from collections import defaultdict

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
NEAR_UM = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--level", action="append", default=[], help="NAME=DATABASE,IR_FOLDER")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


class Undecided(Exception):
    pass


# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
def read_limits(path):
    """{layer: (type, mA per um of width or per cut)}; a table form is refused."""
    limits = {}
    layer = kind = None
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer, kind = words[1], None
            elif len(words) >= 2 and words[0] == "TYPE" and layer:
                kind = words[1]
            elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
                layer = None
            elif words[:1] == ["DCCURRENTDENSITY"] and layer:
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise Undecided(f"{path}: DCCURRENTDENSITY of {layer} is not a single value: {line.strip()}")
                limits[layer] = (kind, float(words[2]))
    if not limits:
        raise Undecided(f"{path}: no DCCURRENTDENSITY found")
    return limits


# ----------------------------------------------------------------------------
# Geometry of one supply net
# ----------------------------------------------------------------------------
class Metal:
    """Rectangles of one layer, bucketed for point queries."""

    def __init__(self, bucket):
        self.bucket = bucket
        self.cells = defaultdict(list)

    def add(self, rect):
        x0, y0, x1, y1 = rect
        for i in range(x0 // self.bucket, x1 // self.bucket + 1):
            for j in range(y0 // self.bucket, y1 // self.bucket + 1):
                self.cells[i, j].append(rect)

    def width(self, x, y, horizontal):
        """Width across a current at (x, y) running along x or along y.

        A pin or pad that merely crosses the wire (shorter along the current
        than across it) does not widen it, so the widest shape that runs along
        the current is taken, and only without one the narrowest shape there.
        """
        rects = [r for r in self.cells.get((x // self.bucket, y // self.bucket), [])
                 if r[0] <= x <= r[2] and r[1] <= y <= r[3]]
        if not rects:
            return 0
        spans = [((r[2] - r[0]), (r[3] - r[1])) if horizontal else ((r[3] - r[1]), (r[2] - r[0])) for r in rects]
        along = [across for length, across in spans if length >= across]
        return max(along) if along else min(across for _, across in spans)


def net_geometry(block, net):
    bucket = round(BUCKET_UM * block.getDbUnitsPerMicron())
    metals = defaultdict(lambda: Metal(bucket))
    vias = defaultdict(list)
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                metals[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = box.getTechVia() or box.getBlockVia()
            origin = box.getViaXY()
            cuts = []
            for shape in via.getBoxes():
                rect = (origin[0] + shape.xMin(), origin[1] + shape.yMin(),
                        origin[0] + shape.xMax(), origin[1] + shape.yMax())
                if shape.getTechLayer().getRoutingLevel() == 0:
                    cuts.append(((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2))
                else:
                    metals[shape.getTechLayer().getName()].add(rect)
            pair = (via.getBottomLayer().getName(), via.getTopLayer().getName())
            vias[pair].append(((box.xMin(), box.yMin(), box.xMax(), box.yMax()), cuts))

    # Pins carry grid current too (cell rails, SRAM supply pins, partition straps)
    for iterm in net.getITerms():
        if not iterm.getInst().isPlaced():
            continue
        for layer, rect in iterm.getGeometries():
            if layer is not None and layer.getRoutingLevel() != 0:
                metals[layer.getName()].add((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return metals, vias


# ----------------------------------------------------------------------------
# Judging one current file
# ----------------------------------------------------------------------------
def read_rows(path, scale):
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != HEADER:
            raise Undecided(f"{path}: header {header}, expected {HEADER}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 7:
                raise Undecided(f"{path} line {number}: {len(fields)} fields")
            try:
                rows.append((fields[0], round(float(fields[1]) * scale), round(float(fields[2]) * scale),
                             fields[3], round(float(fields[4]) * scale), round(float(fields[5]) * scale),
                             abs(float(fields[6]))))
            except ValueError:
                raise Undecided(f"{path} line {number}: unparsed {fields}") from None
    if not rows:
        raise Undecided(f"{path}: no segment")
    return rows


def segment_width(metal, row):
    _, x0, y0, _, x1, y1, _ = row
    samples = [(x0 + (x1 - x0) * f // 4, y0 + (y1 - y0) * f // 4) for f in (1, 2, 3)]
    if y0 == y1 or x0 == x1:
        return min(metal.width(x, y, y0 == y1) for x, y in samples)
    # The solver also links nodes off an axis where pins cross a rail. The
    # current there is the rail's, so the wire reading of either axis is taken.
    return max(min(metal.width(x, y, horizontal) for x, y in samples) for horizontal in (True, False))


def via_arrays(vias, rows, scale):
    """Rows of each via, by a node inside it, with the via's cut count.

    The grid solver splits a via into nodes and merges nearby ones, so the
    rows of one via carry its current between them. Its cuts are in parallel
    between the same two pads and share that current, so each via is judged
    by the sum of its rows over its cuts.

    The solver also puts a via's row on the nearest node of each layer, which
    can lie just outside the via (a TopVia2 array between two TopMetal2 nodes,
    an SRAM pin node beside its Metal5 strap). A row with no node inside any
    via goes to the nearest via of its layers within NEAR_UM, and the largest
    such distance is reported.
    """
    size = 5000
    near = round(NEAR_UM * scale)
    members_by_via = defaultdict(set)
    taken = set()
    buckets_by_pair = defaultdict(lambda: defaultdict(list))
    for index, row in rows:
        for x, y in ((row[1], row[2]), (row[4], row[5])):
            buckets_by_pair[row[0], row[3]][x // size, y // size].append((index, x, y))
    for pair, buckets in buckets_by_pair.items():
        for number, ((x0, y0, x1, y1), cuts) in enumerate(vias.get(pair, [])):
            members = {node[0] for i in range(x0 // size, x1 // size + 1) for j in range(y0 // size, y1 // size + 1)
                       for node in buckets.get((i, j), [])
                       if x0 <= node[1] <= x1 and y0 <= node[2] <= y1 and node[0] not in taken}
            if members:
                taken |= members
                members_by_via[pair, number] |= members

    # rows left over, to the nearest via of their layers
    farthest = 0
    boxes_by_pair = defaultdict(lambda: defaultdict(list))
    for pair, placed in vias.items():
        for number, ((x0, y0, x1, y1), _) in enumerate(placed):
            for i in range((x0 - near) // size, (x1 + near) // size + 1):
                for j in range((y0 - near) // size, (y1 + near) // size + 1):
                    boxes_by_pair[pair][i, j].append(number)
    for index, row in rows:
        if index in taken:
            continue
        pair = (row[0], row[3])
        best = None
        for x, y in ((row[1], row[2]), (row[4], row[5])):
            for number in boxes_by_pair[pair].get((x // size, y // size), []):
                x0, y0, x1, y1 = vias[pair][number][0]
                distance = max(x0 - x, 0, x - x1, y0 - y, 0, y - y1)
                if distance <= near and (best is None or distance < best[0]):
                    best = (distance, number)
        if best is not None:
            taken.add(index)
            members_by_via[pair, best[1]].add(index)
            farthest = max(farthest, best[0])

    arrays = []
    for (pair, number), members in members_by_via.items():
        (x0, y0, _, _), cuts = vias[pair][number]
        arrays.append((pair, (x0, y0), len(cuts), sorted(members)))
    return arrays, taken, farthest


def judge_net(block, net_name, path, limits, lines, failures):
    net = block.findNet(net_name)
    if net is None or not net.getSigType() in ("POWER", "GROUND"):
        raise Undecided(f"{path}: {net_name} is not a supply net of {block.getName()}")
    scale = block.getDbUnitsPerMicron()
    rows = read_rows(path, scale)
    metals, vias = net_geometry(block, net)
    tech = block.getTech()

    worst = {}
    unmatched = []
    via_rows = []
    for index, row in enumerate(rows):
        if row[0] == row[3]:
            layer = row[0]
            width = segment_width(metals[layer], row) if layer in metals else 0
            if width <= 0:
                unmatched.append(row)
                continue
            capacity = width / scale
            unit = "um"
        else:
            via_rows.append((index, row))
            continue
        if layer not in limits:
            raise Undecided(f"{path}: no DC limit for {layer}")
        ratio = row[6] * 1e3 / (limits[layer][1] * capacity)
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, row, capacity, unit)

    arrays, taken, farthest = via_arrays(vias, via_rows, scale)
    unmatched += [row for index, row in via_rows if index not in taken]
    for (bottom_name, top_name), (x, y), cuts, members in arrays:
        bottom = tech.findLayer(bottom_name)
        cut = bottom.getUpperLayer() if bottom else None
        if cut is None or cut.getUpperLayer() is None or cut.getUpperLayer().getName() != top_name:
            raise Undecided(f"{path}: {bottom_name} to {top_name} is not one via level")
        layer = cut.getName()
        if layer not in limits:
            raise Undecided(f"{path}: no DC limit for {layer}")
        current = sum(rows[index][6] for index in members)
        ratio = current * 1e3 / cuts / limits[layer][1]
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, (layer, x, y, layer, x, y, current), cuts, "cuts")

    order = {layer.getName(): number for number, layer in enumerate(tech.getLayers())}
    for layer in sorted(worst, key=order.get):
        ratio, row, capacity, unit = worst[layer]
        verdict = "pass" if ratio <= 1.0 else "FAIL"
        amount = f"{capacity:>8.3f}" if unit == "um" else f"{capacity:>8d}"
        lines.append(f"  {net_name:<6}  {layer:<10}  {row[6] * 1e3:>9.4f}  {amount} {unit:<4}  "
                     f"{limits[layer][1]:>6.2f}  {ratio:>7.3f}  ({row[1] / scale:.2f}, {row[2] / scale:.2f})  {verdict}")
        if ratio > 1.0:
            failures.append(f"{net_name} {layer}: {ratio:.3f} of the DC limit at ({row[1] / scale:.2f}, {row[2] / scale:.2f})")
    off_axis = sum(1 for row in rows if row[0] == row[3] and row[1] != row[4] and row[2] != row[5])
    lines.append(f"  {net_name:<6}  {len(rows)} segments and vias read from {path}, {off_axis} segments off an axis")
    lines.append(f"  {net_name:<6}  via rows placed by proximity lie at most {farthest / scale:.2f} um outside their via")
    if unmatched:
        first = unmatched[0]
        failures.append(f"{net_name}: {len(unmatched)} rows match no wire or via of the database, first "
                        f"{first[0]} ({first[1] / scale:.2f}, {first[2] / scale:.2f}) to "
                        f"{first[3]} ({first[4] / scale:.2f}, {first[5] / scale:.2f})")


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
lines = ["Worst ratio of current to the technology LEF's DCCURRENTDENSITY on each layer.",
         "Wire width is that of the shape that carries the segment. A via's current is the sum",
         "of its segments, shared by its cuts. Place is the segment's node or the via's corner.", ""]
failures = []
try:
    limits = read_limits(arguments.tech_lef)
    if not arguments.level:
        raise Undecided("no level given")
    for level in arguments.level:
        name, _, paths = level.partition("=")
        database_path, _, folder = paths.partition(",")
        if not os.path.isfile(database_path):
            raise Undecided(f"{name}: no database {database_path}")
        if not os.path.isdir(folder):
            raise Undecided(f"{name}: no folder {folder}")
        files = sorted(glob.glob(os.path.join(folder, "*.current.csv")))
        if not files:
            raise Undecided(f"{name}: no *.current.csv in {folder}")
        database = odb.read_db(odb.dbDatabase.create(), database_path)
        if database is None or database.getChip() is None:
            raise Undecided(f"{name}: cannot read {database_path}")
        block = database.getChip().getBlock()

        # Every supply net with a grid needs its own current file
        supplies = sorted(net.getName() for net in block.getNets()
                          if net.getSigType() in ("POWER", "GROUND") and net.getSWires())
        found = sorted(re.sub(r"\.current\.csv$", "", os.path.basename(path)) for path in files)
        if not supplies or found != supplies:
            raise Undecided(f"{name}: current files for {found}, supply nets {supplies}")
        lines.append(f"{name} ({database_path})")
        lines.append(f"  {'Net':<6}  {'Layer':<10}  {'I (mA)':>9}  {'Width/cuts':>13}  {'Limit':>6}  {'Ratio':>7}  Place (um)")
        level_failures = []
        for path in files:
            net_name = re.sub(r"\.current\.csv$", "", os.path.basename(path))
            judge_net(block, net_name, path, limits, lines, level_failures)
        failures += [f"{name} {failure}" for failure in level_failures]
        lines.append("")
except Undecided as error:
    failures.append(f"cannot judge: {error}")

lines += [f"FAIL  {failure}" for failure in failures]
lines.append("current density: " + ("FAIL" if failures else "pass"))
with open(arguments.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
