# ============================================================================
# power_straps.py: trunk slot, Metal5 and TopMetal2 straps, joining bars
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as cfg

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(cfg.BUILD, "2_2_grid.odb"))
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

figures = {}
with open(os.path.join(cfg.BUILD, "floorplan.tcl")) as source:
    for line in source:
        words = line.split()
        if len(words) == 3 and words[0] == "set":
            figures[words[1]] = float(words[2])


def to_dbu(value):
    return int(round(value * dbu / 5.0)) * 5


def layer(name):
    return db_tech.findLayer(name)


slot_low = to_dbu(figures["slot_low"])
slot_high = to_dbu(figures["slot_high"])
region_west = to_dbu(figures["region_west"])
region_east = to_dbu(figures["region_east"])
supplies = {name: block.findNet(name) for name in ("VDD", "VSS")}


def stripe_wire(net):
    wires = list(net.getSWires())
    return wires[0] if wires else odb.dbSWire_create(net, "ROUTED")


# ----------------------------------------------------------------------------
# Trunk slot
# ----------------------------------------------------------------------------
# The H-tree trunk crosses on TopMetal1, so every TopMetal1 strap of the top
# opens over the slot. Rails, vias and the stacks' Metal5 pads inside the
# slot would be left floating and are removed with it, and the rows there
# are blocked.
opened = 0
for net in supplies.values():
    for wire in net.getSWires():
        for box in list(wire.getWires()):
            if box.yMax() <= slot_low or box.yMin() >= slot_high:
                continue
            center_y = (box.yMin() + box.yMax()) // 2
            if box.isVia():
                if slot_low <= center_y <= slot_high:
                    odb.dbSBox_destroy(box)
                continue
            name = box.getTechLayer().getName()
            filled = name == "Metal1" or box.getWireShapeType() == "DRCFILL"
            if filled and slot_low <= center_y <= slot_high:
                odb.dbSBox_destroy(box)
            elif name == "TopMetal1" and box.getDY() > box.getDX():
                shape = box.getWireShapeType()
                x_low, y_low, x_high, y_high = box.xMin(), box.yMin(), box.xMax(), box.yMax()
                odb.dbSBox_destroy(box)
                if y_low < slot_low:
                    odb.dbSBox_create(wire, layer("TopMetal1"), x_low, y_low, x_high, slot_low, shape, 1)
                if y_high > slot_high:
                    odb.dbSBox_create(wire, layer("TopMetal1"), x_low, slot_high, x_high, y_high, shape, 1)
                opened += 1
print(f"power_straps: {opened} TopMetal1 straps opened over the trunk slot")


# ----------------------------------------------------------------------------
# Via arrays
# ----------------------------------------------------------------------------
def via_array(name, cut_layer, cut, spacing, below, above, enclose_below, enclose_above, columns, rows):
    via = block.findVia(name)
    if via is not None:
        return via
    via = odb.dbVia_create(block, name)
    pitch = cut + spacing
    width = columns * cut + (columns - 1) * spacing
    height = rows * cut + (rows - 1) * spacing
    left, bottom = -width // 2, -height // 2
    for column in range(columns):
        for row in range(rows):
            x = left + column * pitch
            y = bottom + row * pitch
            odb.dbBox_create(via, layer(cut_layer), x, y, x + cut, y + cut)
    odb.dbBox_create(via, layer(below), left - enclose_below, bottom - enclose_below,
                     left + width + enclose_below, bottom + height + enclose_below)
    odb.dbBox_create(via, layer(above), left - enclose_above, bottom - enclose_above,
                     left + width + enclose_above, bottom + height + enclose_above)
    return via


def cuts_across(extent, cut, spacing, enclosure):
    return max(1, (extent - 2 * enclosure + spacing) // (cut + spacing))


def topmetal1_straps():
    straps = {name: [] for name in supplies}
    for name, net in supplies.items():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal1" and box.getDY() > box.getDX():
                    straps[name].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() or inst.getMaster().getName() in cfg.SRAMS:
            continue
        # pin shapes as placed, by the instance's own transform (the west pair is MY)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.getSigType() not in ("POWER", "GROUND") or net is None or net.getName() not in straps:
                continue
            for pin_layer, rect in iterm.getGeometries():
                if pin_layer.getName() == "TopMetal1":
                    straps[net.getName()].append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return straps


# ----------------------------------------------------------------------------
# Metal5 straps of the top region
# ----------------------------------------------------------------------------
# As in the partition, each strap lies midway between two rails, because a
# via stack from a rail to TopMetal1 cannot pass a strap above it. The trunk's
# row lies midway between two straps, so the branch tracks stay free. Straps
# stop at the SRAM grids.
metal5_width = to_dbu(1.2)
row_pitch = block.getRows()[0].getSite().getHeight()
metal5_step = 6 * row_pitch
trunk_y = (slot_low + slot_high) // 2
trunk_row_middle = (trunk_y // row_pitch) * row_pitch + row_pitch // 2
first = trunk_row_middle - metal5_step // 2 - metal5_width // 2
first_index = (first // metal5_step) % 2
first -= (first // metal5_step) * metal5_step
keepouts = []
for inst in block.getInsts():
    if inst.getMaster().getName() in cfg.SRAMS:
        box = inst.getBBox()
        halo = to_dbu(cfg.SRAM_HALO)
        keepouts.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

straps = topmetal1_straps()
topvia1 = via_array("top_via1_2x1", "TopVia1", to_dbu(0.42), to_dbu(0.42), "Metal5", "TopMetal1",
                    to_dbu(0.1), to_dbu(0.42), 2, 1)
drawn = 0
for index, y in enumerate(range(first, die.yMax() - metal5_width, metal5_step)):
    name = "VDD" if (index + first_index) % 2 == 0 else "VSS"
    y_low, y_high = y, y + metal5_width
    if y_high > slot_low - to_dbu(2.0) and y_low < slot_high + to_dbu(2.0):
        continue
    spans = [(region_west, region_east)]
    for x_low, k_low, x_high, k_high in keepouts:
        if y_high <= k_low or y_low >= k_high:
            continue
        spans = [piece for start, end in spans
                 for piece in ((start, min(end, x_low)), (max(start, x_high), end)) if piece[1] > piece[0]]
    wire = stripe_wire(supplies[name])
    for start, end in spans:
        odb.dbSBox_create(wire, layer("Metal5"), start, y_low, end, y_high, "STRIPE", 0)
        drawn += 1
        for x_low, s_low, x_high, s_high in straps[name]:
            center_x = (x_low + x_high) // 2
            if start < x_low and x_high < end and s_low < y_low and y_high < s_high:
                odb.dbSBox_create(wire, topvia1, center_x, (y_low + y_high) // 2, "STRIPE")
print(f"power_straps: {drawn} Metal5 straps in the top region")

# ----------------------------------------------------------------------------
# TopMetal2 straps and joining bars
# ----------------------------------------------------------------------------
# pdngen lays TopMetal2 east to west, so the north-south straps over every
# TopMetal1 strap of both levels are drawn here, fed at both ends.
#
# The partitions span the whole height, so nothing below TopMetal2 can join
# the grid of one partition or channel to the next. An east-west TopMetal2
# bar near each edge does it, VDD in the north and VSS in the south. A strap
# of the other net stops short of the bar and passes under it on its own
# TopMetal1 strap, with a TopVia2 array on each side, so every strap still
# reaches both edges.
width2 = to_dbu(cfg.TOPMETAL2_WIDTH)
feed = to_dbu(cfg.FEED_PIN_LENGTH)
via_pitch = to_dbu(cfg.TOPVIA2_PITCH)
spacing2 = layer("TopMetal2").getSpacing()
bar_width = to_dbu(cfg.BAR_WIDTH)
bar_depth = to_dbu(cfg.BAR_DEPTH)
bars = {"VDD": (die.yMax() - bar_depth - bar_width, die.yMax() - bar_depth),
        "VSS": (die.yMin() + bar_depth, die.yMin() + bar_depth + bar_width)}

columns = {name: {} for name in supplies}
for name in supplies:
    for x_low, y_low, x_high, y_high in straps[name]:
        columns[name].setdefault((x_low, x_high), []).append((y_low, y_high))
bar_spans = {name: (min((x_low + x_high) // 2 for x_low, x_high in columns[name]) - width2 // 2,
                    max((x_low + x_high) // 2 for x_low, x_high in columns[name]) + width2 // 2)
             for name in supplies}

# TopVia2 arrays: four rows, one cut across a strap
rows = 4
cut2, cut_spacing2, enclosure2 = to_dbu(0.9), to_dbu(1.06), to_dbu(0.5)
array_height = rows * cut2 + (rows - 1) * cut_spacing2 + 2 * enclosure2
array_step = rows * cut2 + rows * cut_spacing2
grid = db_tech.getManufacturingGrid()


def array_centers(low, high):
    """Centres of via arrays over low .. high: one flush at each end, at most one pitch apart."""
    length = high - low
    if length < array_height:
        return []
    free = length - array_height
    count = 1 if free < array_step else min(free // array_step, -(-free // via_pitch)) + 1
    step = free // (count - 1) // grid * grid if count > 1 else 0
    return [low + array_height // 2 + index * step for index in range(count)]


count = 0
for name, net in supplies.items():
    net.setSpecial()
    wire = stripe_wire(net)
    bterm = block.findBTerm(name) or odb.dbBTerm_create(net, name)
    bterm.setSigType("POWER" if name == "VDD" else "GROUND")
    bterm.setIoType("INOUT")
    bterm.setSpecial()
    other = "VSS" if name == "VDD" else "VDD"
    bar_low, bar_high = bars[other]
    span_west, span_east = bar_spans[other]
    odb.dbSBox_create(wire, layer("TopMetal2"), bar_spans[name][0], bars[name][0],
                      bar_spans[name][1], bars[name][1], "STRIPE", 0)
    for (x_low, x_high), pieces in sorted(columns[name].items()):
        center = (x_low + x_high) // 2
        left, right = center - width2 // 2, center + width2 // 2
        segments = [(die.yMin(), die.yMax())]
        if left < span_east + spacing2 and right > span_west - spacing2:
            segments = [(die.yMin(), bar_low - spacing2), (bar_high + spacing2, die.yMax())]
        for start, end in segments:
            odb.dbSBox_create(wire, layer("TopMetal2"), left, start, right, end, "STRIPE", 1)
        for y_start, y_end in ((die.yMin(), die.yMin() + feed), (die.yMax() - feed, die.yMax())):
            pin = odb.dbBPin_create(bterm)
            odb.dbBox_create(pin, layer("TopMetal2"), left, y_start, right, y_end)
            pin.setPlacementStatus("FIRM")
        across = cuts_across(min(x_high - x_low, width2), cut2, cut_spacing2, enclosure2)
        topvia2 = via_array(f"top_via2_{across}x{rows}", "TopVia2", cut2, cut_spacing2, "TopMetal1", "TopMetal2",
                            enclosure2, enclosure2, across, rows)
        for y_low, y_high in pieces:
            for start, end in segments:
                for y in array_centers(max(y_low, start), min(y_high, end)):
                    odb.dbSBox_create(wire, topvia2, center, y, "STRIPE")
        count += 1
print(f"power_straps: {count} TopMetal2 straps with TopVia2 arrays, fed at the north and south edges")
print(f"power_straps: VDD bar at y {bars['VDD'][0] / dbu:.2f} to {bars['VDD'][1] / dbu:.2f} um, "
      f"VSS bar at y {bars['VSS'][0] / dbu:.2f} to {bars['VSS'][1] / dbu:.2f} um")

design.writeDb(os.path.join(cfg.BUILD, "2_floorplan.odb"))
