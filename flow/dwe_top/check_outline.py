#!/usr/bin/env python3
# ============================================================================
# check_outline.py: every top shape inside the die
# ============================================================================

import os
import re
import sys
from collections import defaultdict

# A database is read in openroad's Python, a GDS in KLayout's and a LEF as
# text, so the make target calls this file once for each kind.
usage = "check_outline.py 6_final.odb | --def 6_final.def 6_final.gds | dwe_top.lef"
outside = defaultdict(lambda: [0, 0.0, None])


def record(source, layer, box, die):
    x_low, y_low, x_high, y_high = box
    beyond = max(die[0] - x_low, die[1] - y_low, x_high - die[2], y_high - die[3])
    if beyond <= 1e-9:
        return
    entry = outside[(source, layer)]
    entry[0] += 1
    if beyond > entry[1]:
        entry[1], entry[2] = beyond, box


def verdict(name, die, sources):
    print(f"check_outline: {name}, die {die[0]:.2f} {die[1]:.2f} {die[2]:.2f} {die[3]:.2f} um")
    sources = dict.fromkeys(sources, 0)
    for (source, layer), (count, beyond, box) in sorted(outside.items()):
        sources[source] += count
        print(f"FAIL {source:12s} {layer:28s} {count:6d} shapes, up to {beyond:.3f} um out, "
              f"worst ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})")
    for source in sorted(sources):
        print(f"check_outline: {sources[source]} shapes of the {source} outside the die")
    print(f"check_outline: {'FAIL' if outside else 'PASS'} {name}")
    sys.exit(1 if outside else 0)


# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
def check_odb(path):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = (area.xMin() / dbu, area.yMin() / dbu, area.xMax() / dbu, area.yMax() / dbu)

    def um(x_low, y_low, x_high, y_high):
        return (x_low / dbu, y_low / dbu, x_high / dbu, y_high / dbu)

    # supply wires and via stacks
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    record("top", f"{net.getName()} {box.getTechLayer().getName()}",
                           um(box.xMin(), box.yMin(), box.xMax(), box.yMax()), die)
                    continue
                via = box.getBlockVia() or box.getTechVia()
                origin_x, origin_y = box.getViaXY()
                for part in via.getBoxes():
                    record("top", f"{net.getName()} {part.getTechLayer().getName()} (via)",
                           um(part.xMin() + origin_x, part.yMin() + origin_y,
                              part.xMax() + origin_x, part.yMax() + origin_y), die)

    # signal wires
    paths, wire_path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths.begin(wire)
        while paths.getNextPath(wire_path):
            while paths.getNextShape(shape):
                box = shape.shape.getBox()
                record("top", "signal wires", um(box.xMin(), box.yMin(), box.xMax(), box.yMax()), die)

    # pins
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                record("top", f"pin {box.getTechLayer().getName()}",
                       um(box.xMin(), box.yMin(), box.xMax(), box.yMax()), die)

    # Cells, with the pin and obstruction shapes of those near an edge, since
    # a cell's rails reach past its outline
    margin = 5 * dbu
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        source = "partition" if inst.getMaster().getName() == "dwe_part" else "top"
        record(source, "cell outlines", um(box.xMin(), box.yMin(), box.xMax(), box.yMax()), die)
        if min(box.xMin() - area.xMin(), box.yMin() - area.yMin(),
               area.xMax() - box.xMax(), area.yMax() - box.yMax()) > margin:
            continue
        for iterm in inst.getITerms():
            for layer, rect in iterm.getGeometries():
                record(source, f"cell pins {layer.getName()}",
                       um(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), die)
        transform = inst.getTransform()
        for obstruction in inst.getMaster().getObstructions():
            corners = [odb.Point(obstruction.xMin(), obstruction.yMin()),
                       odb.Point(obstruction.xMax(), obstruction.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs, ys = [corner.x() for corner in corners], [corner.y() for corner in corners]
            record(source, f"cell obstructions {obstruction.getTechLayer().getName()}",
                   um(min(xs), min(ys), max(xs), max(ys)), die)
    verdict(path, die, ("top", "partition"))


# ----------------------------------------------------------------------------
# Streamed GDS
# ----------------------------------------------------------------------------
def def_die(path):
    units = area = None
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                area = [int(value) for value in match.groups()]
            if units and area:
                return tuple(value / units for value in area)
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"check_outline: FAIL no rectangular DIEAREA in {path}")


def check_gds(path, die):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"check_outline: FAIL {path} has {len(tops)} top cells")
    top = tops[0]
    scale = layout.dbu
    inside = db.Box(*(round(value / scale) for value in die))
    far = 10 * max(inside.width(), inside.height())
    bands = [db.Box(-far, -far, far, inside.bottom), db.Box(-far, inside.top, far, far),
             db.Box(-far, -far, inside.left, far), db.Box(inside.right, -far, far, far)]

    # Each shape is charged to the cell placed in the top that holds it, so
    # the partition's own layout is counted apart from the top's.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if top.bbox_per_layer(index).inside(inside):
            continue
        seen = set()
        for band in bands:
            shapes = top.begin_shapes_rec_touching(index, band)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                elements = shapes.path()
                owner = layout.cell(elements[0].inst().cell_index).name if elements else top.name
                key = (owner, box.left, box.bottom, box.right, box.top)
                if key not in seen and not box.inside(inside):
                    seen.add(key)
                    source = "partition" if owner == "dwe_part" else "top"
                    record(source, f"{info.layer}/{info.datatype} in {owner}",
                           (box.left * scale, box.bottom * scale, box.right * scale, box.top * scale), die)
                shapes.next()
    verdict(path, die, ("top", "partition"))


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def check_lef(path):
    with open(path) as text:
        words = text.read().replace(";", " ; ").split()
    size, layer = None, None
    for index, word in enumerate(words):
        if word == "SIZE":
            size = (0.0, 0.0, float(words[index + 1]), float(words[index + 3]))
        elif word == "ORIGIN" and (float(words[index + 1]), float(words[index + 2])) != (0.0, 0.0):
            sys.exit(f"check_outline: FAIL {path} has ORIGIN {words[index + 1]} {words[index + 2]}, "
                     f"which this check does not read")
        elif word == "LAYER":
            layer = words[index + 1]
        elif word == "RECT":
            if size is None:
                sys.exit(f"check_outline: FAIL {path} has a RECT before its SIZE")
            end = words.index(";", index)
            values = [float(value) for value in words[end - 4:end]]
            box = (min(values[0], values[2]), min(values[1], values[3]),
                   max(values[0], values[2]), max(values[1], values[3]))
            record("top", layer, box, size)
        elif word in ("POLYGON", "PATH", "VIA", "ITERATE"):
            sys.exit(f"check_outline: FAIL {path} has a {word} statement, which this check does not read")
    if size is None:
        sys.exit(f"check_outline: FAIL no SIZE in {path}")
    verdict(path, size, ("top",))


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
arguments = sys.argv[1:]
if not arguments:
    sys.exit(f"usage: {usage}")
for name in arguments:
    if not name.startswith("--") and not os.path.isfile(name):
        sys.exit(f"check_outline: FAIL missing file {name}")
if len(arguments) == 1 and arguments[0].endswith(".odb"):
    check_odb(arguments[0])
elif len(arguments) == 1 and arguments[0].endswith(".lef"):
    check_lef(arguments[0])
elif len(arguments) == 3 and arguments[0] == "--def" and arguments[2].endswith(".gds"):
    check_gds(arguments[2], def_die(arguments[1]))
else:
    sys.exit(f"usage: {usage}")
