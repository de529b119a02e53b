# ============================================================================
# floorplan.py: top outline, partitions, SRAMs, pins and guides
# ============================================================================

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as cfg

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
tech = Tech()
for lef in cfg.lefs():
    tech.readLef(lef)
for lib in cfg.slow_libs():
    tech.readLiberty(lib)
design = Design(tech)
design.readVerilog(os.path.join(cfg.BUILD, "1_synth.v"))
design.link("dwe_top")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu / 5.0)) * 5


def to_um(value):
    return value / dbu


def snap(value, grid):
    return round(value / grid) * grid


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Four partitions with a channel beside each, and the top region between the
# inner copies: w1 | w0 | top | e0 | e1. A channel at each end holds the
# ties of the outer copies' unused chain inputs, whose pins face the ends.
partitions = {}
for inst in block.getInsts():
    match = re.fullmatch(r"u_part_([we])([01])", inst.getName())
    if inst.getMaster().isBlock() and match:
        partitions[match.group(1) + match.group(2)] = inst
if sorted(partitions) != ["e0", "e1", "w0", "w1"]:
    sys.exit(f"floorplan: expected four partitions, found {sorted(partitions)}")

master = partitions["w0"].getMaster()
part_width = to_um(master.getWidth())
part_height = to_um(master.getHeight())
die_width = 4 * part_width + cfg.TOP_REGION_WIDTH + 4 * cfg.CHANNEL_WIDTH + 2 * cfg.END_CHANNEL_WIDTH
# The rows must cover the partitions, so the height is rounded up to whole rows.
sites = [lib.findSite("CoreSite") for lib in block.getDataBase().getLibs() if lib.findSite("CoreSite")]
row_height = to_um(sites[0].getHeight())
die_height = math.ceil(part_height / row_height - 1e-6) * row_height
print(f"floorplan: partition {part_width:.2f} x {part_height:.2f} um, "
      f"die {die_width:.2f} x {die_height:.2f} um ({die_width / die_height:.2f}:1)")

design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} "
    f"-core_area {{0 0 {die_width} {die_height}}} -site CoreSite")

# Routing tracks on the cells' grid, 0.48 um across and 0.42 um up
for layer, x_pitch, y_pitch, offset in [("Metal1", 0.48, 0.42, 0.0), ("Metal2", 0.48, 0.42, 0.0),
                                        ("Metal3", 0.48, 0.42, 0.0), ("Metal4", 0.48, 0.42, 0.0),
                                        ("Metal5", 0.48, 0.42, 0.0), ("TopMetal1", 2.28, 2.28, 1.46),
                                        ("TopMetal2", 4.0, 4.0, 2.0)]:
    design.evalTclString(f"make_tracks {layer} -x_offset {offset} -x_pitch {x_pitch} "
                         f"-y_offset {offset} -y_pitch {y_pitch}")

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The west pair is mirrored about the y axis, so every copy faces its inner
# edge toward the center.
pitch = part_width + cfg.CHANNEL_WIDTH
region_west = cfg.END_CHANNEL_WIDTH + 2 * pitch
region_east = region_west + cfg.TOP_REGION_WIDTH
origins = {"w1": cfg.END_CHANNEL_WIDTH, "w0": cfg.END_CHANNEL_WIDTH + pitch,
           "e0": region_east + cfg.CHANNEL_WIDTH, "e1": region_east + cfg.CHANNEL_WIDTH + pitch}
for key, inst in partitions.items():
    orient = "MY" if key.startswith("w") else "R0"
    inst.setOrient(orient)
    inst.setLocation(to_dbu(origins[key]), 0)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {inst.getName():10s} {orient}  x {to_um(box.xMin()):8.2f} .. {to_um(box.xMax()):8.2f}")

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Both SRAMs face their pins toward the logic between them. The mesh SRAM
# stands under the command pins with its pins south, and the staging SRAM
# above the AXI pins with its pins north.
region_center = (region_west + region_east) / 2
srams = {}
for inst in block.getInsts():
    if inst.getMaster().getName() in (cfg.MESH_SRAM, cfg.STAGING_SRAM):
        srams[inst.getMaster().getName()] = inst
for name, orient, y in [(cfg.MESH_SRAM, "R0", None), (cfg.STAGING_SRAM, "MX", cfg.STAGING_SOUTH_GAP)]:
    inst = srams[name]
    width = to_um(inst.getMaster().getWidth())
    height = to_um(inst.getMaster().getHeight())
    if y is None:
        y = die_height - cfg.MESH_NORTH_GAP - height
    inst.setOrient(orient)
    inst.setLocation(to_dbu(snap(region_center - width / 2, cfg.PIN_TRACK)), to_dbu(snap(y, 0.42)))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"floorplan: {inst.getName():28s} {orient}  ({to_um(box.xMin()):.2f}, {to_um(box.yMin()):.2f}) "
          f".. ({to_um(box.xMax()):.2f}, {to_um(box.yMax()):.2f})")

# ----------------------------------------------------------------------------
# Rows, halos and the trunk slot
# ----------------------------------------------------------------------------
# Rows end a micron short of an SRAM's top and bottom edges. A rail on the
# row boundary just above the staging SRAM stood 0.09 um from the SRAM's edge
# metal and broke the kit's Metal1 spacing rule M1.b (run r10-first-pass).
design.evalTclString("cut_rows -halo_width_x 0 -halo_width_y 1.0")

# The rows along the north and south edges are removed. Their outer rails lay
# on the die edge, so the rails, the via stacks on them and the cells' own
# rails and wells reached up to 0.63 um beyond the die (run r12-release).
die_box = block.getDieArea()
edge_rows = [row for row in block.getRows()
             if row.getBBox().yMin() <= die_box.yMin() or row.getBBox().yMax() >= die_box.yMax()]
for row in edge_rows:
    odb.dbRow_destroy(row)
print(f"floorplan: {len(edge_rows)} row pieces on the north and south edges removed")

# Rows in the end channels stop one site short of the east and west edges,
# because a cell's well and implant reach up to 0.24 um past its outline.
ends = 0
for row in list(block.getRows()):
    box, site = row.getBBox(), row.getSite()
    west = box.xMin() <= die_box.xMin()
    east = box.xMax() + site.getWidth() > die_box.xMax()
    if not (west or east):
        continue
    name, orient, direction, spacing = row.getName(), row.getOrient(), row.getDirection(), row.getSpacing()
    count = row.getSiteCount() - west - east
    x = box.xMin() + (site.getWidth() if west else 0)
    odb.dbRow_destroy(row)
    odb.dbRow_create(block, name, site, x, box.yMin(), orient, direction, count, spacing)
    ends += 1
print(f"floorplan: {ends} row pieces at the east and west edges cut by one site")

for inst in list(srams.values()) + list(partitions.values()):
    halo = to_dbu(cfg.SRAM_HALO if inst in srams.values() else cfg.PARTITION_HALO)
    box = inst.getBBox()
    odb.dbBlockage_create(block, max(0, box.xMin() - halo), max(0, box.yMin() - halo),
                          min(block.getDieArea().xMax(), box.xMax() + halo),
                          min(block.getDieArea().yMax(), box.yMax() + halo))

# The trunk runs through the partitions' own TopMetal1 slots, so the top's
# slot is taken from the gap in their supply pins nearest mid-height.
def supply_slot():
    gaps = []
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        strap = {}
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer().getName() == "TopMetal1":
                    strap.setdefault(box.xMin(), []).append((box.yMin(), box.yMax()))
        for spans in strap.values():
            spans.sort()
            gaps += [(top, bottom) for (_, top), (bottom, _) in zip(spans, spans[1:]) if bottom > top]
    if not gaps:
        return die_height / 2 - cfg.SLOT_HEIGHT / 2, die_height / 2 + cfg.SLOT_HEIGHT / 2
    low, high = min(gaps, key=lambda gap: abs((gap[0] + gap[1]) / 2 - master.getHeight() / 2))
    return to_um(low), to_um(high)


slot_low, slot_high = supply_slot()
rows_low = slot_low // row_height * row_height
rows_high = -((-slot_high) // row_height) * row_height
odb.dbBlockage_create(block, 0, to_dbu(rows_low), block.getDieArea().xMax(), to_dbu(rows_high))
print(f"floorplan: trunk slot {slot_low:.2f} .. {slot_high:.2f} um, rows {rows_low:.2f} .. {rows_high:.2f} um kept empty")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def edge_order(prefixes):
    names = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        for prefix in prefixes:
            if name.startswith(prefix):
                names.setdefault(prefix, []).append(name)
                break
    ordered = []
    for prefix in prefixes:
        bits = names.get(prefix, [])
        bits.sort(key=lambda name: (re.sub(r"\[\d+\]$", "", name),
                                    int(re.search(r"\[(\d+)\]$", name).group(1)) if "[" in name else 0))
        ordered += bits
    return ordered


def place_edge(names, y):
    step = cfg.PIN_STEP * cfg.PIN_TRACK
    start = snap(region_center - (len(names) - 1) * step / 2, cfg.PIN_TRACK)
    for index, name in enumerate(names):
        layer = cfg.PIN_LAYERS[index % len(cfg.PIN_LAYERS)]
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{start + index * step:.3f} {y}}} "
            f"-pin_size {{{cfg.PIN_SIZE[0]} {cfg.PIN_SIZE[1]}}} -force_to_die_boundary")
    print(f"floorplan: {len(names)} pins at y = {y}, x {start:.2f} .. {start + (len(names) - 1) * step:.2f}")


north = edge_order(cfg.NORTH_PREFIXES)
south = edge_order(cfg.SOUTH_PREFIXES)
placed = set(north) | set(south)
missing = [bterm.getName() for bterm in block.getBTerms()
           if bterm.getName() not in placed and bterm.getSigType() not in ("POWER", "GROUND")]
if missing:
    sys.exit(f"floorplan: ports with no edge: {missing}")
place_edge(north, die_height)
place_edge(south, 0.0)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# Registers on the reset path stay out of the chains, because a 0 left in one
# would clear the logic behind it when scan_en falls for capture. They are the
# flops in the fan-in of an asynchronous clear (through D, the clear pin and
# combinational cells), and they keep the master that synthesis gave them.
def reset_registers():
    clears = [iterm.getNet() for inst in block.getInsts() for iterm in inst.getITerms()
              if iterm.getNet() is not None and iterm.getMTerm().getName() in cfg.CLEAR_PINS]
    found, seen = {}, set()
    while clears:
        net = clears.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            inst = driver.getInst()
            if inst.getMaster().isBlock():
                continue
            if inst.getMaster().isSequential():
                found[inst.getName()] = inst.getMaster()
                pins = ["D"] + cfg.CLEAR_PINS
            else:
                pins = [iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isInputSignal()]
            clears += [inst.findITerm(pin).getNet() for pin in pins
                       if inst.findITerm(pin) is not None and inst.findITerm(pin).getNet() is not None]
    return found


kept = reset_registers()
print(f"floorplan: {len(kept)} reset path registers kept out of the chains: {', '.join(sorted(kept))}")

# The replacement crashes on this kit once the grid exists, so it runs here.
# The chains are stitched by location after global placement.
design.evalTclString("scan_replace")

for name, master in kept.items():
    inst = block.findInst(name)
    if inst.getMaster().getName() == master.getName():
        continue
    pins = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
            if iterm.getNet() is not None and master.findMTerm(iterm.getMTerm().getName()) is not None}
    odb.dbInst_destroy(inst)
    inst = odb.dbInst_create(block, master, name)
    for pin, net in pins.items():
        inst.findITerm(pin).connect(net)

# ----------------------------------------------------------------------------
# Chain registers
# ----------------------------------------------------------------------------
# The DMA output registers, the result input registers and the credit
# register of each side are placed at the top region's edge, each in the free
# row nearest to its partition pin, so that every hop is a short straight
# wire. The placer's region fences were not used because they miscount the
# fixed area of the partitions.
site_width = to_dbu(to_um(sites[0].getWidth()))
row_pitch = to_dbu(row_height)
blocked_rows = (to_dbu(rows_low), to_dbu(rows_high))
row_orient = {row.getOrigin()[1]: row.getOrient() for row in block.getRows()}


def chain_registers(part):
    registers = {}
    for iterm in part.getITerms():
        if not iterm.getMTerm().getName().startswith("inner_") or iterm.getNet() is None:
            continue
        box = iterm.getBBox()
        for other in iterm.getNet().getITerms():
            inst = other.getInst()
            if not inst.getMaster().isBlock() and inst.getMaster().isSequential():
                registers[inst] = (box.yMin() + box.yMax()) // 2
    return registers


for side, part in (("west", partitions["w0"]), ("east", partitions["e0"])):
    registers = chain_registers(part)
    edge = part.getBBox().xMax() + to_dbu(cfg.PARTITION_HALO) if side == "west" \
        else part.getBBox().xMin() - to_dbu(cfg.PARTITION_HALO)
    used = {}
    for inst, pin_y in sorted(registers.items(), key=lambda item: (item[1], item[0].getName())):
        # one free site each side, as detailed placement pads every cell
        width = (-(-inst.getMaster().getWidth() // site_width) + 2) * site_width
        rows = sorted(row_orient,
                      key=lambda y: abs(y + row_pitch // 2 - pin_y))
        for y in rows:
            if blocked_rows[0] <= y < blocked_rows[1]:
                continue
            offset = used.get(y, 0)
            if offset + width <= to_dbu(cfg.CHAIN_REGISTER_DEPTH):
                break
        used[y] = offset + width
        x = -(-(edge + offset) // site_width) * site_width + site_width if side == "west" \
            else ((edge - offset - width) // site_width) * site_width + site_width
        inst.setOrient(row_orient[y])
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
    print(f"floorplan: {len(registers)} {side} chain registers in rows "
          f"{to_um(min(used)):.2f} .. {to_um(max(used) + row_pitch):.2f} um, "
          f"at most {to_um(max(used.values())):.1f} um from the partition edge")

# ----------------------------------------------------------------------------
# Figures for the grid stage
# ----------------------------------------------------------------------------
with open(os.path.join(cfg.BUILD, "floorplan.tcl"), "w") as figures:
    figures.write("# generated by flow/dwe_top/floorplan.py\n")
    figures.write(f"set slot_low    {slot_low:.3f}\n")
    figures.write(f"set slot_high   {slot_high:.3f}\n")
    figures.write(f"set region_west {region_west:.3f}\n")
    figures.write(f"set region_east {region_east:.3f}\n")

design.writeDb(os.path.join(cfg.BUILD, "2_1_floorplan.odb"))
