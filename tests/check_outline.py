# ============================================================================
# check_outline.py: every shape of a block inside its die
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--gds")
parser.add_argument("--lef")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
outline = (die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale)
failures = []


def check(condition, message):
    print(f"{'pass' if condition else 'FAIL'}  {message}")
    if not condition:
        failures.append(message)


def overhang(x_low, y_low, x_high, y_high):
    """Microns by which a box reaches beyond the outline, 0 when inside."""
    return max(0.0, outline[0] - x_low, outline[1] - y_low, x_high - outline[2], y_high - outline[3])


class Worst:
    """Shapes beyond the outline by kind, with the farthest of each."""

    def __init__(self):
        self.count = {}
        self.far = {}

    def add(self, kind, box, scale=1.0):
        distance = overhang(*(value / scale for value in box))
        if distance > 0:
            self.count[kind] = self.count.get(kind, 0) + 1
            self.far[kind] = max(self.far.get(kind, 0.0), distance)

    def report(self, source, unit="shapes"):
        total = sum(self.count.values())
        check(total == 0, f"{source}: {total} {unit} beyond the die")
        for kind in sorted(self.count):
            print(f"      {kind}: {self.count[kind]} {unit}, up to {self.far[kind]:.3f} um beyond")


def corners(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


print(f"      die {outline[0]:.2f} {outline[1]:.2f} {outline[2]:.2f} {outline[3]:.2f} um")

# ---- database --------------------------------------------------------------
found = Worst()
for inst in block.getInsts():
    found.add(f"cell {inst.getMaster().getName()}", corners(inst.getBBox()), scale)
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for shape in via.getBoxes():
                    layer = shape.getTechLayer().getName()
                    found.add(f"{net.getName()} via on {layer}",
                              (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y), scale)
            else:
                found.add(f"{net.getName()} {box.getTechLayer().getName()}", corners(box), scale)
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                found.add("signal wires", corners(shape.shape), scale)
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            found.add(f"pin on {box.getTechLayer().getName()}", corners(box), scale)
for obstruction in block.getObstructions():
    found.add("obstruction", corners(obstruction.getBBox()), scale)
found.report(args.odb)

# ---- abstract --------------------------------------------------------------
# The LEF's own origin and size are held to the die first, then every RECT and
# POLYGON point of the macro.
if args.lef:
    found = Worst()
    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    check(origin is None or (float(origin[1]) == 0 and float(origin[2]) == 0), f"{args.lef}: origin at 0 0")
    check(size is not None and abs(float(size[1]) - outline[2]) < 1e-3 and abs(float(size[2]) - outline[3]) < 1e-3,
          f"{args.lef}: size {size[1] if size else '?'} by {size[2] if size else '?'} um equals the die")
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] in (["RECT"], ["POLYGON"]):
            values = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
            xs, ys = values[0::2], values[1::2]
            found.add(f"{layer} {words[0]}", (min(xs), min(ys), max(xs), max(ys)))
    found.report(args.lef)

# ---- streamed layout -------------------------------------------------------
# Each layer's bounding box over the whole hierarchy is held to the die, so a
# cell or via whose layout reaches past its abstract is caught as well.
if args.gds:
    found = Worst()
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    check(len(tops) == 1 and tops[0].name == block.getName(), f"{args.gds}: one top cell, {block.getName()}")
    for index in layout.layer_indexes():
        box = tops[0].dbbox_per_layer(index)
        if not box.empty():
            found.add(f"layer {layout.get_info(index)}", (box.left, box.bottom, box.right, box.top))
    found.report(args.gds, "layers")

print(f"{len(failures)} failed" if failures else "outline check passed")
sys.exit(1 if failures else 0)
