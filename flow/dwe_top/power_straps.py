# ============================================================================
# power_straps.py: trunk slots, Metal5 and TopMetal2 straps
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
# opens over the slot. Rails and vias inside the slot would be left floating
# and are removed with it; the rows there are blocked.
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
            if name == "Metal1" and slot_low <= center_y <= slot_high:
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


def placed(inst, geometry):
    box = inst.getBBox()
    orient = inst.getOrient()
    x_low, x_high = geometry.xMin(), geometry.xMax()
    y_low, y_high = geometry.yMin(), geometry.yMax()
    if orient in ("MY", "R180"):
        x_low, x_high = box.xMax() - x_high, box.xMax() - x_low
    else:
        x_low, x_high = box.xMin() + x_low, box.xMin() + x_high
    if orient in ("MX", "R180"):
        y_low, y_high = box.yMax() - y_high, box.yMax() - y_low
    else:
        y_low, y_high = box.yMin() + y_low, box.yMin() + y_high
    return x_low, y_low, x_high, y_high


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
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = inst.getITerm(mterm).getNet()
            if net is None or net.getName() not in straps:
                continue
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer().getName() != "TopMetal1":
                        continue
                    straps[net.getName()].append(placed(inst, geometry))
    return straps


# ----------------------------------------------------------------------------
# Metal5 straps of the top region
# ----------------------------------------------------------------------------
# The partition's Metal5 straps: 1.2 um wide, VDD and VSS six rows apart,
# each midway between two rails, because a via stack from a rail to TopMetal1
# cannot pass a strap above it. The trunk's row lies midway between two
# straps, so the branch tracks stay free. Straps stop at the SRAM grids.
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
# TopMetal2 straps
# ----------------------------------------------------------------------------
# pdngen lays TopMetal2 east to west, so the north-south straps over every
# TopMetal1 strap of both levels are drawn here, fed at both ends.
width2 = to_dbu(cfg.TOPMETAL2_WIDTH)
feed = to_dbu(cfg.FEED_PIN_LENGTH)
via_pitch = to_dbu(cfg.TOPVIA2_PITCH)
count = 0
for name, net in supplies.items():
    net.setSpecial()
    wire = stripe_wire(net)
    bterm = block.findBTerm(name) or odb.dbBTerm_create(net, name)
    bterm.setSigType("POWER" if name == "VDD" else "GROUND")
    bterm.setIoType("INOUT")
    bterm.setSpecial()
    columns = {}
    for x_low, y_low, x_high, y_high in straps[name]:
        columns.setdefault((x_low, x_high), []).append((y_low, y_high))
    for (x_low, x_high), pieces in sorted(columns.items()):
        center = (x_low + x_high) // 2
        left, right = center - width2 // 2, center + width2 // 2
        odb.dbSBox_create(wire, layer("TopMetal2"), left, die.yMin(), right, die.yMax(), "STRIPE", 1)
        for y_start, y_end in ((die.yMin(), die.yMin() + feed), (die.yMax() - feed, die.yMax())):
            pin = odb.dbBPin_create(bterm)
            odb.dbBox_create(pin, layer("TopMetal2"), left, y_start, right, y_end)
            pin.setPlacementStatus("FIRM")
        across = cuts_across(min(x_high - x_low, width2), to_dbu(0.9), to_dbu(1.06), to_dbu(0.5))
        topvia2 = via_array(f"top_via2_{across}x4", "TopVia2", to_dbu(0.9), to_dbu(1.06), "TopMetal1", "TopMetal2",
                            to_dbu(0.5), to_dbu(0.5), across, 4)
        half = to_dbu((4 * 0.9 + 3 * 1.06) / 2 + 0.5)
        for y_low, y_high in pieces:
            y = y_low + half
            while y + half <= y_high:
                odb.dbSBox_create(wire, topvia2, center, y, "STRIPE")
                y += via_pitch
        count += 1
print(f"power_straps: {count} TopMetal2 straps with TopVia2 arrays, fed at the north and south edges")

design.writeDb(os.path.join(cfg.BUILD, "2_floorplan.odb"))
