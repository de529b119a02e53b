# ============================================================================
# htree_image.py: PNG picture of the routed clock H-tree
# ============================================================================

import os
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as cfg

odb_file, png_file = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(odb_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# ---- picture layers --------------------------------------------------------
# Wires and cells are drawn wider than they are, because at this scale a
# trunk is less than one pixel wide and a buffer a few pixels.
colours = {"DIE": "#404040", "PARTITION": "#dcdcdc", "SRAM": "#7a7a7a", "TOP_TREE": "#e0a040", "TRUNK": "#d03030",
           "BRANCH": "#2050c0", "BUFFER": "#000000", "TAP": "#20a040", "LABEL": "#000000"}
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(block.getName())
layers = {name: layout.layer(kdb.LayerInfo(100 + number, 0)) for number, name in enumerate(colours)}
# A trunk and a branch share the run from an inner tap to its channel
# buffer, so the trunk is drawn wider and the branch over it.
WIRE_WIDTH = {"TRUNK": int(12 * dbu), "BRANCH": int(5 * dbu)}
MARK = int(14 * dbu)


def box(shape_box):
    return kdb.Box(shape_box.xMin(), shape_box.yMin(), shape_box.xMax(), shape_box.yMax())


def mark(layer_name, x, y, half=MARK):
    top.shapes(layers[layer_name]).insert(kdb.Box(x - half, y - half, x + half, y + half))


def label(text, x, y):
    top.shapes(layers["LABEL"]).insert(kdb.Text(text, kdb.Trans(x, y)))


die = block.getDieArea()
top.shapes(layers["DIE"]).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

# ---- floorplan -------------------------------------------------------------
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() and master.getName() == "dwe_part":
        top.shapes(layers["PARTITION"]).insert(box(inst.getBBox()))
        bbox = inst.getBBox()
        label(inst.getName(), bbox.xMin() + int(20 * dbu), bbox.yMax() - int(60 * dbu))
    elif master.isBlock():
        top.shapes(layers["SRAM"]).insert(box(inst.getBBox()))

# ---- routed clock nets -----------------------------------------------------
htree_nets = ["clk"] + [cfg.HTREE_NETS[key] for key in ("root", "west", "east")]


def draw_wire(net, layer_for, widen=True):
    wire = net.getWire()
    if wire is None:
        return 0
    count = 0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                continue
            name = layer_for(shape.getTechLayer().getName())
            if name is None:
                continue
            shape_box = box(shape)
            if not widen:
                top.shapes(layers[name]).insert(shape_box)
                count += 1
                continue
            width = WIRE_WIDTH[name]
            grow_x = max(0, (width - shape_box.width()) // 2) if shape_box.width() < shape_box.height() else 0
            grow_y = max(0, (width - shape_box.height()) // 2) if shape_box.height() <= shape_box.width() else 0
            top.shapes(layers[name]).insert(shape_box.enlarged(grow_x, grow_y))
            count += 1
    return count


drawn = 0
for name in htree_nets:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"htree_image: net {name} not found in {odb_file}")
    if net.isSpecial():
        sys.exit(f"htree_image: {name} is still special wiring; draw the routed database")
    drawn += draw_wire(net, lambda layer: {"TopMetal1": "TRUNK", "Metal5": "BRANCH"}.get(layer))
if drawn == 0:
    sys.exit(f"htree_image: no TopMetal1 or Metal5 wire on the H-tree nets of {odb_file}")

# The top's own tree, from its branch buffer down to its registers
top_tree = 0
for net in block.getNets():
    if net.getSigType() == "CLOCK" and net.getName() not in htree_nets:
        top_tree += draw_wire(net, lambda layer: "TOP_TREE", widen=False)

# ---- buffers and taps ------------------------------------------------------
# The delay cells that the clock tree stage puts ahead of the top's branch
# are drawn with the top's own tree.
buffers, delay_cells = 0, 0
for inst in block.getInsts():
    bbox = inst.getBBox()
    x, y = (bbox.xMin() + bbox.xMax()) // 2, (bbox.yMin() + bbox.yMax()) // 2
    if inst.getName() in ("htree_root", "htree_top", "htree_west", "htree_east"):
        mark("BUFFER", x, y)
        below = inst.getName() == "htree_top"
        label(inst.getName(), x - int((200 if below else 40) * dbu), y + int((-60 if below else 40) * dbu))
        buffers += 1
    elif inst.getName().startswith("htree_delay_"):
        mark("TOP_TREE", x, y, MARK // 2)
        delay_cells += 1
    elif inst.getMaster().getName() == "dwe_part":
        pin = inst.findITerm(cfg.CLOCK_PORT).getBBox()
        mark("TAP", (pin.xMin() + pin.xMax()) // 2, (pin.yMin() + pin.yMax()) // 2)
if buffers != 4:
    sys.exit(f"htree_image: {buffers} H-tree buffers found, 4 expected")

# ---- view ------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "40")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, name in enumerate(colours):
    props = lay.LayerPropertiesNode()
    props.source = f"{100 + number}/0@1"
    props.fill_color = int(colours[name][1:], 16)
    props.frame_color = int(colours[name][1:], 16)
    props.dither_pattern = 1 if name == "DIE" else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)

width = 2400
height = int(width * die.dy() / die.dx()) + 20
view.zoom_fit()
view.save_image_with_options(png_file, width, height, 1, 1, 0, kdb.DBox(), False)
print(f"htree_image: {drawn} H-tree wires, {top_tree} wires of the top's own tree, {buffers} buffers, "
      f"{delay_cells} delay cells on the top's branch, "
      f"written to {png_file}")
