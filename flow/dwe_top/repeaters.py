# ============================================================================
# repeaters.py: drivers for nets that cross an inner copy
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as cfg

# The inputs of the outer copies are driven before global placement, so
# that the placer sees the drivers, and their outputs after the scan chains
# are stitched, because stitching moves those pins onto the lockup latches.
direction, stage_input, stage_output = {
    "inputs": ("INPUT", "2_floorplan.odb", "3_0_repeaters.odb"),
    "outputs": ("OUTPUT", "3_2_stitched.odb", "3_3_repeaters.odb")}[sys.argv[1]]

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(cfg.BUILD, stage_input))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
masters = {master.getName(): master for lib in block.getDataBase().getLibs() for master in lib.getMasters()}

partitions = cfg.partitions(block)

# ----------------------------------------------------------------------------
# Nets of the outer copies
# ----------------------------------------------------------------------------
# Reset and scan inputs of an outer copy come from the top region, and its
# last scan chains return there, 1,063 um away across the inner copy, where
# no cell can stand. Chain hops, ties, open outputs and the clock tap are left
# alone.
def is_tie(inst):
    return inst.getMaster().getName().startswith(("sg13g2_tiehi", "sg13g2_tielo"))


def crossing_pins(outer):
    found = []
    for iterm in outer.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getIoType() != direction or iterm.getMTerm().getSigType() != "SIGNAL":
            continue
        if iterm.getMTerm().getName() == cfg.CLOCK_PORT:
            continue
        if direction == "INPUT":
            sources = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
            if any(inst.getMaster().isBlock() or is_tie(inst) for inst in sources):
                continue
        else:
            loads = [other.getInst() for other in net.getITerms()
                     if other.isInputSignal() and other.getInst() != outer]
            if not loads or any(inst.getMaster().isBlock() for inst in loads):
                continue
        found.append(iterm)
    return found


def pin_y(iterm):
    box = iterm.getBBox()
    return (box.yMin() + box.yMax()) // 2


# ----------------------------------------------------------------------------
# Sites in the channels
# ----------------------------------------------------------------------------
# Cells are set from the channel's middle, in the row that holds the pin and
# then the rows above it, so that each crossing is one straight wire at the
# pin's height. Two free sites are kept beside every placed cell, because
# legalization pads each cell by one site on either side.
site_width = block.getRows()[0].getSite().getWidth()
taken = [inst.getBBox() for inst in block.getInsts()
         if inst.getPlacementStatus() in ("FIRM", "LOCKED") and not inst.getMaster().isBlock()]


def overlaps(x_low, y_low, x_high, y_high):
    return any(box.xMin() < x_high and x_low < box.xMax() and box.yMin() < y_high and y_low < box.yMax()
               for box in taken)


def free_site(channel_low, channel_high, y, width):
    halo = to_dbu(cfg.PARTITION_HALO)
    middle = (channel_low + channel_high) // 2
    rows = sorted((row for row in block.getRows()
                   if row.getBBox().xMin() < middle < row.getBBox().xMax() and row.getBBox().yMax() > y),
                  key=lambda row: row.getBBox().yMin())
    for row in rows:
        box = row.getBBox()
        low = max(box.xMin(), channel_low + halo)
        high = min(box.xMax(), channel_high - halo)
        x = -(-(max(low, middle - 2 * width) - box.xMin()) // site_width) * site_width + box.xMin()
        while x + width + 2 * site_width <= high:
            if not overlaps(x - 2 * site_width, box.yMin(), x + width + 2 * site_width, box.yMax()):
                taken.append(odb.Rect(x, box.yMin(), x + width, box.yMax()))
                return x, box.yMin(), row.getOrient()
            x += site_width
    sys.exit(f"repeaters: no free site in the channel at x {channel_low / dbu:.2f} um")


def to_dbu(value):
    return int(round(value * dbu))


def add_buffer(name, master, location, input_net, output_net):
    inst = odb.dbInst_create(block, master, name)
    inst.findITerm("A").connect(input_net)
    inst.findITerm("X").connect(output_net)
    x, y, orient = location
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    for supply in ("VDD", "VSS"):
        inst.findITerm(supply).connect(block.findNet(supply))
    # The input stage runs ahead of remove_buffers, which passes over
    # dont-touch cells. place_global.tcl frees them after it.
    inst.setDoNotTouch(direction == "INPUT")
    return inst


# ----------------------------------------------------------------------------
# Driver and repeater for each pin
# ----------------------------------------------------------------------------
# A strong driver takes the crossing and a smaller repeater stands at its far
# end, each in a channel at the pin's height. For an input the driver stands
# beside the inner copy's inner edge and the repeater drives the outer copy's
# pin. For an output the driver stands beside the outer copy's pin and the
# repeater drives the top's loads. The partition's own ports stay as they are.
driver_master = masters[cfg.CROSSING_DRIVER]
repeater_master = masters[cfg.CROSSING_REPEATER]
count = 0
for side in ("w", "e"):
    inner, outer = partitions[side + "0"], partitions[side + "1"]
    if side == "w":
        center_channel = (inner.getBBox().xMax(), inner.getBBox().xMax() + to_dbu(cfg.CHANNEL_WIDTH))
        copies_channel = (outer.getBBox().xMax(), inner.getBBox().xMin())
    else:
        center_channel = (inner.getBBox().xMin() - to_dbu(cfg.CHANNEL_WIDTH), inner.getBBox().xMin())
        copies_channel = (inner.getBBox().xMax(), outer.getBBox().xMin())
    driver_channel, repeater_channel = (center_channel, copies_channel) if direction == "INPUT" \
        else (copies_channel, center_channel)
    for iterm in sorted(crossing_pins(outer), key=pin_y):
        label = f"{outer.getName()}_{iterm.getMTerm().getName()}".replace("[", "_").replace("]", "")
        top_net = iterm.getNet()
        crossing = odb.dbNet_create(block, f"crossing_{label}")
        local = odb.dbNet_create(block, f"repeated_{label}")
        iterm.disconnect()
        iterm.connect(local)
        first, last = (top_net, local) if direction == "INPUT" else (local, top_net)
        driver = add_buffer(f"crossing_driver_{label}", driver_master,
                            free_site(*driver_channel, pin_y(iterm), driver_master.getWidth()), first, crossing)
        repeater = add_buffer(f"crossing_repeater_{label}", repeater_master,
                              free_site(*repeater_channel, pin_y(iterm), repeater_master.getWidth()), crossing, last)
        count += 1
        print(f"repeaters: {outer.getName()}/{iterm.getMTerm().getName():12s} {top_net.getName():16s} "
              f"driver at ({driver.getBBox().xMin() / dbu:.2f}, {driver.getBBox().yMin() / dbu:.2f}), "
              f"repeater at ({repeater.getBBox().xMin() / dbu:.2f}, {repeater.getBBox().yMin() / dbu:.2f})")
if count == 0:
    sys.exit(f"repeaters: no {direction.lower()} of an outer copy crosses an inner copy, "
             f"which the floorplan does not allow")
print(f"repeaters: {count} {direction.lower()} of the outer copies driven across the inner copies")

design.writeDb(os.path.join(cfg.BUILD, stage_output))
