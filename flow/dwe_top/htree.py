# ============================================================================
# htree.py: clock H-tree of the top, built by query
# ============================================================================

import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as cfg

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(cfg.BUILD, sys.argv[1] if len(sys.argv) > 1 else "3_place.odb"))
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
master_of = {master.getName(): master
             for lib in block.getDataBase().getLibs() for master in lib.getMasters()}


def to_dbu(value):
    return int(round(value * dbu / 5.0)) * 5


def um(value):
    return value / dbu


def layer(name):
    return db_tech.findLayer(name)


def center(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------
partitions = cfg.partitions(block)

taps = {key: center(inst.findITerm(cfg.CLOCK_PORT).getBBox()) for key, inst in partitions.items()}
trunk_y = sum(y for _, y in taps.values()) // len(taps)
if max(abs(y - trunk_y) for _, y in taps.values()) > to_dbu(0.01):
    sys.exit(f"htree: tap pins are not at one height: {[um(y) for _, y in taps.values()]}")

region_west = partitions["w0"].getBBox().xMax()
region_east = partitions["e0"].getBBox().xMin()
region_center = (region_west + region_east) // 2

# TopMetal1 straps of the top grid, as (x low, x high, y low, y high)
straps = []
for name in ("VDD", "VSS"):
    for wire in block.findNet(name).getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "TopMetal1" and box.getDY() > box.getDX():
                straps.append((box.xMin(), box.xMax(), box.yMin(), box.yMax()))
below = [y_high for _, _, y_low, y_high in straps if y_high <= trunk_y]
above = [y_low for _, _, y_low, y_high in straps if y_low >= trunk_y]
if not below or not above:
    sys.exit("htree: no TopMetal1 slot found at the tap height")
slot_low, slot_high = max(below), min(above)

trunk_width = to_dbu(cfg.HTREE_TRUNK_WIDTH)
branch_width = to_dbu(cfg.HTREE_BRANCH_WIDTH)
topmetal1_spacing = layer("TopMetal1").getSpacing()
if trunk_y - trunk_width // 2 - slot_low < topmetal1_spacing or \
        slot_high - trunk_y - trunk_width // 2 < topmetal1_spacing:
    sys.exit(f"htree: slot {um(slot_low):.2f} .. {um(slot_high):.2f} um too narrow for the trunk")


def topmetal1_free(x, y_low, y_high):
    """True if a trunk-wide TopMetal1 column at x clears every strap over y_low .. y_high."""
    half = trunk_width // 2 + topmetal1_spacing
    return all(x + half <= s_low or x - half >= s_high or y_high <= t_low or y_low >= t_high
               for s_low, s_high, t_low, t_high in straps)


# ----------------------------------------------------------------------------
# Buffer sites
# ----------------------------------------------------------------------------
# Every H-tree buffer stands in the first row above the slot, because the
# rows under the slot hold no cells.
buffer_master = master_of[cfg.HTREE_BUFFER]
site_width = block.getRows()[0].getSite().getWidth()


def row_above(x):
    rows = [row for row in block.getRows()
            if row.getBBox().yMin() >= slot_high and row.getBBox().xMin() <= x <= row.getBBox().xMax()]
    if not rows:
        sys.exit(f"htree: no row above the slot at x {um(x):.2f} um")
    return min(rows, key=lambda row: row.getBBox().yMin())


def pin_via_point(master, pin_name, orient, origin):
    """Placed centre of the pin's widest Metal1 rectangle that holds a Via1 landing."""
    via = db_tech.findVia(cfg.HTREE_VIAS[0])
    landing = [box for box in via.getBoxes() if box.getTechLayer().getName() == "Metal1"][0]
    need_x, need_y = landing.getDX(), landing.getDY()
    best = None
    for mpin in master.findMTerm(pin_name).getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer().getName() != "Metal1":
                continue
            if box.getDX() >= need_x and box.getDY() >= need_y and (best is None or box.getDX() > best[0]):
                best = (box.getDX(), (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    if best is None:
        sys.exit(f"htree: pin {pin_name} of {master.getName()} has no room for a via")
    _, x, y = best
    if orient in ("MY", "R180"):
        x = master.getWidth() - x
    if orient in ("MX", "R180"):
        y = master.getHeight() - y
    return origin[0] + x, origin[1] + y


def site_buffer(name, target_x, pin_name, need_free):
    """Place a buffer so that pin_name lands near target_x, with free TopMetal1 columns over the named pins.

    need_free maps a pin to the height up to which its column must be free,
    None for the pin's own landing.
    """
    width = buffer_master.getWidth()
    row = row_above(target_x)
    orient = row.getOrient()
    y = row.getBBox().yMin()
    offset = pin_via_point(buffer_master, pin_name, orient, (0, 0))[0]
    candidates = []
    for step in range(-60, 61):
        x = ((target_x - offset) // site_width + step) * site_width
        if x < row.getBBox().xMin() or x + width > row.getBBox().xMax():
            continue
        points = {pin: pin_via_point(buffer_master, pin, orient, (x, y)) for pin in ("A", "X")}
        if all(topmetal1_free(points[pin][0], trunk_y - trunk_width,
                              (points[pin][1] + trunk_width) if top is None else top)
               for pin, top in need_free.items()):
            candidates.append((abs(points[pin_name][0] - target_x), x, points))
    if not candidates:
        sys.exit(f"htree: no site for {name} near x {um(target_x):.2f} um")
    _, x, points = min(candidates)
    inst = block.findInst(name) or odb.dbInst_create(block, buffer_master, name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    return inst, points


# The clock port moves to TopMetal1 in the free column nearest its
# floorplan position, so the drop needs no via stack at the die edge.
clock_bterm = block.findBTerm(cfg.CLOCK_PORT)
port_x = center(list(clock_bterm.getBPins())[0].getBBox())[0]
root, root_points = site_buffer("htree_root", port_x, "A", {"A": die.yMax(), "X": None})
drop_x = root_points["A"][0]

channels = {}
for side, (inner, outer) in (("west", ("w0", "w1")), ("east", ("e0", "e1"))):
    midpoint = (taps[inner][0] + taps[outer][0]) // 2
    # The output column stays clear of the straps too, whose via stacks to
    # the rails would meet the Metal5 branch.
    channels[side] = site_buffer(f"htree_{side}", midpoint, "X", {"A": None, "X": None})

# The top's branch buffer stands beside the root on its output side, fed on
# Metal5 from the root's output stack, which keeps that wire clear of the
# root's input stack.
root_box = root.getBBox()
a_offset = pin_via_point(buffer_master, "A", root.getOrient(), (0, 0))[0]
x_offset = root_points["X"][0] - root_box.xMin()
if x_offset < a_offset:
    top_target = root_box.xMin() - 2 * site_width - buffer_master.getWidth() + a_offset
else:
    top_target = root_box.xMax() + 2 * site_width + a_offset
top_buffer, top_points = site_buffer("htree_top", top_target, "A", {"A": None})
if top_buffer.getBBox().xMin() < root_box.xMax() and top_buffer.getBBox().xMax() > root_box.xMin():
    sys.exit("htree: the top's branch buffer overlaps the root buffer")

# The clock port's drop reaches only the root's input gate until the chip
# joins the port, so a diode beside the root, on its input side, takes the
# drop's antenna charge. It joins the drop on TopMetal1, because a lower
# wire over the root blocks the root's own pin layers for legalization.
diode_master = master_of[cfg.ANTENNA_CELL]
diode = block.findInst("htree_diode") or odb.dbInst_create(block, diode_master, "htree_diode")
if root_points["A"][0] < root_points["X"][0]:
    diode_x = root_box.xMin() - 2 * site_width - diode_master.getWidth()
else:
    diode_x = root_box.xMax() + 2 * site_width
diode.setOrient(root.getOrient())
diode.setLocation(diode_x, root_box.yMin())
diode.setPlacementStatus("FIRM")
diode.findITerm("A").connect(clock_bterm.getNet())
diode_point = pin_via_point(diode_master, "A", root.getOrient(), (diode_x, root_box.yMin()))
diode_point = tuple(value // 10 * 10 for value in diode_point)   # the pin's centre is off the 5 nm grid
if not topmetal1_free(diode_point[0], root_box.yMin(), root_box.yMax()):
    sys.exit(f"htree: the clock diode at x {um(diode_point[0]):.2f} um meets a TopMetal1 strap")

for inst in [root, top_buffer, diode] + [inst for inst, _ in channels.values()]:
    box = inst.getBBox()
    for other in block.getInsts():
        if other is inst or other.getMaster().isBlock() or not other.isPlaced():
            continue
        if other.getName().startswith("htree_"):
            continue
        if other.getBBox().xMax() > box.xMin() and other.getBBox().xMin() < box.xMax() and \
                other.getBBox().yMax() > box.yMin() and other.getBBox().yMin() < box.yMax():
            if other.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
                sys.exit(f"htree: {inst.getName()} overlaps the fixed cell {other.getName()}")
            # Moved off the buffer and legalized again by detailed placement.
            other.setPlacementStatus("PLACED")
            other.setLocation(other.getBBox().xMin(), box.yMax() if box.yMax() + other.getMaster().getHeight()
                              <= die.yMax() else box.yMin() - other.getMaster().getHeight())

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
clock_net = clock_bterm.getNet()
partition_insts = set(inst.getName() for inst in partitions.values())
top_sinks = [iterm for iterm in clock_net.getITerms()
             if iterm.getInst().getName() not in partition_insts and iterm.getInst() != diode]


def new_net(name):
    net = block.findNet(name)
    if net is not None:
        sys.exit(f"htree: net {name} exists already; start from the placed database")
    net = odb.dbNet_create(block, name)
    net.setSigType("CLOCK")
    return net


def connect(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


root_net = new_net(cfg.HTREE_NETS["root"])
top_net = new_net(cfg.HTREE_NETS["top"])
connect(root.findITerm("A"), clock_net)
connect(root.findITerm("X"), root_net)
connect(top_buffer.findITerm("A"), root_net)
connect(top_buffer.findITerm("X"), top_net)
for iterm in top_sinks:
    connect(iterm, top_net)
branch_nets = {}
for side, (inst, _) in channels.items():
    net = new_net(cfg.HTREE_NETS[side])
    branch_nets[side] = net
    connect(inst.findITerm("A"), root_net)
    connect(inst.findITerm("X"), net)
    for key in (("w0", "w1") if side == "west" else ("e0", "e1")):
        connect(partitions[key].findITerm(cfg.CLOCK_PORT), net)

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
# Every shape is kept as a wire segment (layer, width, two points, with the
# usual half-width extension) or a via, so that the same list can be drawn
# as special wiring for routing and as routed wiring afterwards.
shapes = {net.getName(): [] for net in [clock_net, root_net] + list(branch_nets.values())}
stack_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def segment(net, layer_name, width, start, end):
    shapes[net.getName()].append({"kind": "wire", "layer": layer_name, "width": width,
                                  "points": [list(start), list(end)]})


def stack(net, point, top_layer):
    """Vias from a Metal1 pin up to top_layer, each landing held to the layer's minimum area."""
    for index, name in enumerate(cfg.HTREE_VIAS[:stack_layers.index(top_layer)]):
        shapes[net.getName()].append({"kind": "via", "via": name, "point": list(point)})
        upper = stack_layers[index + 1]
        # The TopVia1 landing already covers the Metal5 minimum area.
        if upper not in (top_layer, "Metal5", "TopMetal1"):
            pad = to_dbu(cfg.HTREE_PAD)
            segment(net, upper, pad, (point[0] - pad // 2, point[1]), (point[0] + pad // 2, point[1]))


# clock port to the root buffer
drop_top = die.yMax()
bpins = list(clock_bterm.getBPins())
for bpin in bpins:
    odb.dbBPin_destroy(bpin)
bpin = odb.dbBPin_create(clock_bterm)
odb.dbBox_create(bpin, layer("TopMetal1"), drop_x - trunk_width // 2, drop_top - trunk_width,
                 drop_x + trunk_width // 2, drop_top)
bpin.setPlacementStatus("FIRM")
stack(clock_net, root_points["A"], "TopMetal1")
stack(clock_net, diode_point, "TopMetal1")
corner = (drop_x, diode_point[1])
segment(clock_net, "TopMetal1", trunk_width, diode_point, corner)
if corner[1] != root_points["A"][1]:
    segment(clock_net, "TopMetal1", trunk_width, corner, root_points["A"])
segment(clock_net, "TopMetal1", trunk_width, root_points["A"], (drop_x, drop_top - trunk_width // 2))

# root buffer to both channel buffers, on TopMetal1 through the slot
stack(root_net, root_points["X"], "TopMetal1")
root_x = root_points["X"][0]
segment(root_net, "TopMetal1", trunk_width, root_points["X"], (root_x, trunk_y))
for side, (inst, points) in channels.items():
    stack(root_net, points["A"], "TopMetal1")
    segment(root_net, "TopMetal1", trunk_width, points["A"], (points["A"][0], trunk_y))
    segment(root_net, "TopMetal1", trunk_width, (points["A"][0], trunk_y), (root_x, trunk_y))

# fifth branch: root output stack to the top's branch buffer on Metal5
stack(root_net, top_points["A"], "Metal5")
segment(root_net, "Metal5", branch_width, root_points["X"], top_points["A"])

# channel buffers to the taps on Metal5
for side, (inst, points) in channels.items():
    net = branch_nets[side]
    stack(net, points["X"], "Metal5")
    segment(net, "Metal5", branch_width, points["X"], (points["X"][0], trunk_y))
    for key in (("w0", "w1") if side == "west" else ("e0", "e1")):
        shapes[net.getName()].append({"kind": "via", "via": cfg.HTREE_VIAS[3], "point": list(taps[key])})
        segment(net, "Metal5", branch_width, (points["X"][0], trunk_y), taps[key])

# ----------------------------------------------------------------------------
# Special wiring
# ----------------------------------------------------------------------------
# The trunk nets are special while the router runs, so that it routes around
# them and never reroutes them. After detailed routing, htree_wires.py turns
# them into routed wiring for extraction.
def draw(net):
    net.setSpecial()
    net.setDoNotTouch(True)
    wire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes[net.getName()]:
        if shape["kind"] == "via":
            odb.dbSBox_create(wire, db_tech.findVia(shape["via"]), *shape["point"], "NONE")
            continue
        (x1, y1), (x2, y2) = shape["points"]
        half = shape["width"] // 2
        odb.dbSBox_create(wire, layer(shape["layer"]), min(x1, x2) - half, min(y1, y2) - half,
                          max(x1, x2) + half, max(y1, y2) + half, "NONE")


for name in shapes:
    draw(block.findNet(name))
for inst in [root, top_buffer, diode] + [inst for inst, _ in channels.values()]:
    inst.setDoNotTouch(True)

# ----------------------------------------------------------------------------
# Parasitics before routing
# ----------------------------------------------------------------------------
# Placement estimates take these nets for thin signal wire, some 100 times
# their drawn resistance. Each net gets a pi model and Elmore delays from its
# own geometry and the technology LEF's layer values, which the stages source
# after every estimate until the nets are extracted.
import heapq

loads = {clock_net.getName(): [("htree_root/A", (root_points["A"], "Metal1"))],
         root_net.getName(): [("htree_top/A", (top_points["A"], "Metal1"))]
                             + [(f"{inst.getName()}/A", (points["A"], "Metal1")) for inst, points in channels.values()],
         }
drivers = {clock_net.getName(): (cfg.CLOCK_PORT, ((drop_x, drop_top - trunk_width // 2), "TopMetal1")),
           root_net.getName(): ("htree_root/X", (root_points["X"], "Metal1"))}
for side, (inst, points) in channels.items():
    name = branch_nets[side].getName()
    drivers[name] = (f"{inst.getName()}/X", (points["X"], "Metal1"))
    loads[name] = [(f"u_part_{key}/{cfg.CLOCK_PORT}", (taps[key], "Metal4"))
                   for key in (("w0", "w1") if side == "west" else ("e0", "e1"))]


def parasitics(name):
    edges, capacitance = {}, 0.0
    for shape in shapes[name]:
        if shape["kind"] == "via":
            via = db_tech.findVia(shape["via"])
            cut = [box.getTechLayer() for box in via.getBoxes() if box.getTechLayer().getType() == "CUT"][0]
            lower, upper = [stack_layers[index] for index in (stack_layers.index(via.getBottomLayer().getName()),
                                                              stack_layers.index(via.getTopLayer().getName()))]
            ends = [(tuple(shape["point"]), lower), (tuple(shape["point"]), upper)]
            resistance = cut.getResistance()
        else:
            tech_layer = layer(shape["layer"])
            (x1, y1), (x2, y2) = shape["points"]
            length = um(abs(x1 - x2) + abs(y1 - y2))
            width = um(shape["width"])
            capacitance += (tech_layer.getCapacitance() * width * (length + width)
                            + tech_layer.getEdgeCapacitance() * 2 * (length + width)) * 1e-12
            if width == cfg.HTREE_PAD:
                continue
            ends = [((x1, y1), shape["layer"]), ((x2, y2), shape["layer"])]
            resistance = tech_layer.getResistance() * length / width
        for a, b in (ends, ends[::-1]):
            edges.setdefault(a, []).append((b, resistance))
    start = drivers[name][1]
    distance = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        value, node = heapq.heappop(queue)
        if value > distance[node]:
            continue
        for other, resistance in edges.get(node, []):
            if value + resistance < distance.get(other, float("inf")):
                distance[other] = value + resistance
                heapq.heappush(queue, (distance[other], other))
    return capacitance, {pin: distance[node] for pin, node in loads[name]}


with open(os.path.join(cfg.BUILD, "htree_parasitics.tcl"), "w") as output:
    output.write("# generated by flow/dwe_top/htree.py\n")
    for name in shapes:
        capacitance, paths = parasitics(name)
        driver = drivers[name][0]
        output.write(f"sta::set_pi_model {driver} [sta::capacitance_sta_ui {capacitance / 2:.4e}] "
                     f"[sta::resistance_sta_ui {max(paths.values()):.3f}] [sta::capacitance_sta_ui {capacitance / 2:.4e}]\n")
        for pin, resistance in paths.items():
            output.write(f"sta::set_elmore {driver} {pin} [sta::time_sta_ui {resistance * capacitance / 2:.4e}]\n")
        print(f"htree: {name:16s} {capacitance * 1e12:.3f} pF, worst path {max(paths.values()):.1f} ohm")

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def length(name, layer_name):
    return sum(abs(s["points"][0][0] - s["points"][1][0]) + abs(s["points"][0][1] - s["points"][1][1])
               for s in shapes[name] if s["kind"] == "wire" and s["layer"] == layer_name
               and s["width"] != to_dbu(cfg.HTREE_PAD))


with open(os.path.join(cfg.BUILD, "htree.json"), "w") as output:
    json.dump({"nets": shapes, "buffers": ["htree_root", "htree_top", "htree_west", "htree_east"],
               "top_net": top_net.getName()}, output, indent=1)

lines = [f"slot              {um(slot_low):9.2f} .. {um(slot_high):.2f} um, trunk at y {um(trunk_y):.2f} um",
         f"clock port        TopMetal1 at x {um(drop_x):9.2f} um",
         f"root buffer       {root.getMaster().getName()} at ({um(root_box.xMin()):.2f}, {um(root_box.yMin()):.2f})",
         f"top branch        {top_buffer.getName()} at ({um(top_buffer.getBBox().xMin()):.2f}, "
         f"{um(top_buffer.getBBox().yMin()):.2f}), {len(top_sinks)} sinks on {top_net.getName()}"]
for side, (inst, points) in channels.items():
    lines.append(f"{side:5s} buffer      {inst.getMaster().getName()} at ({um(inst.getBBox().xMin()):.2f}, "
                 f"{um(inst.getBBox().yMin()):.2f}), output at x {um(points['X'][0]):.2f} um")
for key, (x, y) in sorted(taps.items()):
    side = "west" if key.startswith("w") else "east"
    lines.append(f"tap u_part_{key}     ({um(x):9.2f}, {um(y):.2f}) um, branch {abs(x - channels[side][1]['X'][0]) / dbu:8.2f} um")
lines.append(f"{'net':22s} {'TopMetal1 um':>13s} {'Metal5 um':>10s}")
for name in shapes:
    lines.append(f"{name:22s} {um(length(name, 'TopMetal1')):13.2f} {um(length(name, 'Metal5')):10.2f}")
with open(os.path.join(cfg.BUILD, "reports", "htree.rpt"), "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join("htree: " + line for line in lines))

design.writeDb(os.path.join(cfg.BUILD, "4_1_htree.odb"))
