# ============================================================================
# final_image.py: PNG picture of the routed top and its partitions
# ============================================================================

import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as lay
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as cfg

parser = argparse.ArgumentParser()
parser.add_argument("top_file", metavar="TOP_ODB")
parser.add_argument("part_file", metavar="PART_ODB")
parser.add_argument("png_file", metavar="PNG")
parser.add_argument("--frozen", metavar="FROZEN_TOP_ODB", help="marks the cells that it does not hold")
parser.add_argument("--mark", metavar="LIST", help="top instances to mark, one name a line")
parser.add_argument("--mark-legend", default="spare used by the ECO")
arguments = parser.parse_args()
top_file, part_file, png_file = arguments.top_file, arguments.part_file, arguments.png_file
frozen_file = arguments.frozen


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"final_image: no block in {path}")
    return chip.getBlock()


top_block = read_block(top_file)
part_block = read_block(part_file)
frozen_block = read_block(frozen_file) if frozen_file else None
dbu = top_block.getDbUnitsPerMicron()
if part_block.getDbUnitsPerMicron() != dbu:
    sys.exit("final_image: the two databases differ in database units")


def um(value):
    return int(round(value * dbu))


def box(shape):
    return kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# ---- picture layers --------------------------------------------------------
# Listed from the bottom up. Straps, wires and buffers are drawn wider than
# they are, because at 3.5 um a pixel a 2.2 um strap would fade out.
colours = {"DIE":    "#f6f6f6", "PARTITION": "#e2e2e2", "CELLS": "#b9c79a", "SRAM":       "#595959",
           "SRAM_PINS": "#000000", "VSS":    "#5878e0", "VDD":   "#e06060", "TRUNK":      "#a00000",
           "BRANCH": "#ff9900", "BUFFER":    "#000000", "TAP":   "#00a040", "PINS":       "#7000b0",
           "ECO":    "#00c8ff", "SPARE":  "#ff30c0", "MARKED": "#ffd000", "TEXT": "#000000",
           "SRAM_TEXT": "#ffffff"}
outlined = {"DIE": "#404040", "PARTITION": "#808080", "SPARE": "#000000", "MARKED": "#000000"}
legend = [("PARTITION", "dwe_part copy"), ("CELLS", "standard cells"), ("SRAM", "SRAM (pin edge dark)"),
          ("VDD", "TopMetal2 VDD"), ("VSS", "TopMetal2 VSS"), ("TRUNK", "H-tree TopMetal1 trunk"),
          ("BRANCH", "H-tree Metal5 branch"), ("BUFFER", "H-tree buffer"), ("TAP", "partition clock tap"),
          ("PINS", "top I/O pins"), ("SPARE", "spare group")]
STRAP_WIDTH    = um(3)
BAR_WIDTH      = um(12)
WIRE_WIDTH     = {"TRUNK": um(14), "BRANCH": um(7)}
BUFFER_HALF    = um(16)
TAP_HALF       = um(12)
ECO_HALF       = um(6)
SPARE_HALF     = um(11)
MARKED_HALF    = um(17)
PIN_EDGE_DEPTH = um(14)
TEXT_SIZE      = 50.0
TEXT_FONT      = 2        # KLayout's sans stroke font

layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(top_block.getName())
layers = {name: layout.layer(kdb.LayerInfo(100 + number, 0)) for number, name in enumerate(colours)}


def insert(name, shape):
    top.shapes(layers[name]).insert(shape)


def label(text, x, y, size=TEXT_SIZE, layer="TEXT", align=kdb.Text.HAlignLeft):
    shape = kdb.Text(text, kdb.Trans(x, y))
    shape.size = um(size)
    shape.font = TEXT_FONT
    shape.halign = align
    shape.valign = kdb.Text.VAlignBottom
    insert(layer, shape)


def widen(shape_box, width):
    if shape_box.width() < shape_box.height():
        return shape_box.enlarged(max(0, (width - shape_box.width()) // 2), 0)
    return shape_box.enlarged(0, max(0, (width - shape_box.height()) // 2))


# ---- SRAM pin edges --------------------------------------------------------
# The signal pins of an SRAM stand along one edge, so their bounding box,
# deepened to a visible strip, shows which way each macro faces.
def pin_edge(master):
    edge = kdb.Box()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                edge += box(geometry)
    if edge.empty():
        return edge
    if edge.width() > edge.height():
        middle = edge.center().y
        half = max(edge.height(), PIN_EDGE_DEPTH) // 2
        bottom = 0 if middle < master.getHeight() // 2 else master.getHeight() - 2 * half
        return kdb.Box(edge.left, bottom, edge.right, bottom + 2 * half)
    middle = edge.center().x
    half = max(edge.width(), PIN_EDGE_DEPTH) // 2
    left = 0 if middle < master.getWidth() // 2 else master.getWidth() - 2 * half
    return kdb.Box(left, edge.bottom, left + 2 * half, edge.top)


# odb orientations as KLayout transformations about the origin
ORIENTS = {"R0": kdb.Trans.R0, "R90": kdb.Trans.R90, "R180": kdb.Trans.R180, "R270": kdb.Trans.R270,
           "MX": kdb.Trans.M0, "MY": kdb.Trans.M90, "MXR90": kdb.Trans.M45, "MYR90": kdb.Trans.M135}


def placement(inst, outline):
    turn = kdb.Trans(ORIENTS[inst.getOrient()], 0, 0)
    moved = outline.transformed(turn)
    bbox = inst.getBBox()
    return kdb.Trans(bbox.xMin() - moved.left, bbox.yMin() - moved.bottom) * turn


def macros(block):
    shapes = {"SRAM": kdb.Region(), "SRAM_PINS": kdb.Region()}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() or not master.getName().startswith("RM_IHPSG13"):
            continue
        outline = kdb.Box(0, 0, master.getWidth(), master.getHeight())
        trans = placement(inst, outline)
        shapes["SRAM"].insert(outline.transformed(trans))
        shapes["SRAM_PINS"].insert(pin_edge(master).transformed(trans))
    return shapes


def cells(block):
    region = kdb.Region()
    for inst in block.getInsts():
        if inst.getMaster().getType() == "CORE" and not inst.getName().startswith("htree_"):
            region.insert(box(inst.getBBox()))
    return region


# A group is a few pixels at this scale, so a square of fixed size marks the
# centre of its cells.
def spare_groups(block):
    extents = {}
    for inst in block.getInsts():
        match = re.match(r"(spare_\d{3})_", inst.getName())
        if match:
            extents.setdefault(match.group(1), kdb.Box())
            extents[match.group(1)] += box(inst.getBBox())
    region = kdb.Region()
    for extent in extents.values():
        region.insert(kdb.Box(extent.center(), extent.center()).enlarged(SPARE_HALF, SPARE_HALF))
    return region


# ---- partition contents ----------------------------------------------------
part_die = box(part_block.getDieArea())
part_shapes = macros(part_block)
part_shapes["CELLS"] = cells(part_block)
part_banks = part_shapes["SRAM"].count()
if part_banks == 0:
    sys.exit(f"final_image: no SRAM in {part_file}")
part_shapes["SPARE"] = spare_groups(part_block)
top_spares = spare_groups(top_block)
if part_shapes["SPARE"].is_empty() or top_spares.is_empty():
    sys.exit(f"final_image: {part_shapes['SPARE'].count()} spare groups in {part_file} and "
             f"{top_spares.count()} in {top_file}")
part_pins = {bterm.getName(): box(bterm.getBBox()).center() for bterm in part_block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getBPins()}

die = box(top_block.getDieArea())
insert("DIE", die)

copies = [inst for inst in top_block.getInsts() if inst.getMaster().getName() == part_block.getName()]
if len(copies) != 4:
    sys.exit(f"final_image: {len(copies)} copies of {part_block.getName()} in {top_file}, 4 expected")

# Every partition pin, carried through a copy's placement, must land on that
# copy's pin in the top, or the two databases do not belong together.
for inst in sorted(copies, key=lambda copy: copy.getBBox().xMin()):
    trans = placement(inst, part_die)
    for name, center in part_pins.items():
        iterm = inst.findITerm(name)
        if iterm is None or (trans * center).distance(box(iterm.getBBox()).center()) > um(1):
            sys.exit(f"final_image: pin {name} of {inst.getName()} differs between {part_file} and {top_file}")
    insert("PARTITION", part_die.transformed(trans))
    for name, region in part_shapes.items():
        insert(name, region.transformed(trans))
    bbox = inst.getBBox()
    label(f"{inst.getName()} ({inst.getOrient()})", (bbox.xMin() + bbox.xMax()) // 2, die.top + um(15),
          align=kdb.Text.HAlignCenter)

# ---- top region ------------------------------------------------------------
top_shapes = macros(top_block)
insert("CELLS", cells(top_block))
for name, region in top_shapes.items():
    insert(name, region)
for inst in top_block.getInsts():
    name = inst.getMaster().getName()
    if name in (cfg.MESH_SRAM, cfg.STAGING_SRAM):
        bbox = inst.getBBox()
        text = "mesh SRAM" if name == cfg.MESH_SRAM else "staging SRAM"
        label(text, bbox.xMin() + um(20), (bbox.yMin() + bbox.yMax()) // 2 - um(17), size=34, layer="SRAM_TEXT")

# ---- TopMetal2 straps and bars ---------------------------------------------
straps, bars = 0, 0
for net_name in ("VSS", "VDD"):
    net = top_block.findNet(net_name)
    if net is None:
        sys.exit(f"final_image: no {net_name} net in {top_file}")
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != "TopMetal2":
                continue
            shape = box(wire)
            if shape.width() > shape.height():
                insert(net_name, widen(shape, BAR_WIDTH))
                bars += 1
            else:
                insert(net_name, widen(shape, STRAP_WIDTH))
                straps += 1
if straps == 0 or bars == 0:
    sys.exit(f"final_image: {straps} TopMetal2 strap pieces and {bars} bars in {top_file}")

# ---- H-tree ----------------------------------------------------------------
tree_wires = 0
for net_name in ["clk"] + [cfg.HTREE_NETS[key] for key in ("root", "west", "east")]:
    net = top_block.findNet(net_name)
    if net is None or net.getWire() is None:
        sys.exit(f"final_image: no routed net {net_name} in {top_file}")
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                continue
            kind = {"TopMetal1": "TRUNK", "Metal5": "BRANCH"}.get(shape.getTechLayer().getName())
            if kind is not None:
                insert(kind, widen(box(shape), WIRE_WIDTH[kind]))
                tree_wires += 1
if tree_wires == 0:
    sys.exit(f"final_image: no TopMetal1 or Metal5 wire on the H-tree nets of {top_file}")

for name in ("htree_root", "htree_top", "htree_west", "htree_east"):
    inst = top_block.findInst(name)
    if inst is None:
        sys.exit(f"final_image: H-tree buffer {name} not found in {top_file}")
    center = box(inst.getBBox()).center()
    insert("BUFFER", kdb.Box(center, center).enlarged(BUFFER_HALF, BUFFER_HALF))
for inst in copies:
    center = box(inst.findITerm(cfg.CLOCK_PORT).getBBox()).center()
    insert("TAP", kdb.Box(center, center).enlarged(TAP_HALF, TAP_HALF))

# ---- ECO cells ---------------------------------------------------------------
# Cells whose names the frozen top does not hold, drawn larger than they are
eco_cells = 0
if frozen_block is not None:
    for inst in top_block.getInsts():
        if inst.getMaster().getType() != "CORE" or frozen_block.findInst(inst.getName()) is not None:
            continue
        center = box(inst.getBBox()).center()
        insert("ECO", kdb.Box(center, center).enlarged(ECO_HALF, ECO_HALF))
        eco_cells += 1
    if eco_cells:
        legend.append(("ECO", "cells added by the ECO"))

# ---- top spare groups ------------------------------------------------------
insert("SPARE", top_spares)

# ---- marked instances ------------------------------------------------------
# Drawn over their group's square, so that a used spare stands out from the
# unused ones.
marked = []
if arguments.mark:
    try:
        with open(arguments.mark) as file:
            marked = [line.split("#")[0].strip() for line in file if line.split("#")[0].strip()]
    except OSError as error:
        sys.exit(f"final_image: cannot read {arguments.mark}: {error.strerror}")
    if not marked:
        sys.exit(f"final_image: no instance named in {arguments.mark}")
    for name in marked:
        inst = top_block.findInst(name)
        if inst is None:
            sys.exit(f"final_image: {name} of {arguments.mark} is not in {top_file}")
        center = box(inst.getBBox()).center()
        insert("MARKED", kdb.Box(center, center).enlarged(MARKED_HALF, MARKED_HALF))
    legend.append(("MARKED", arguments.mark_legend))

# A metal-only ECO adds no cell, so its top must show marked instances instead.
if frozen_block is not None and eco_cells == 0 and not marked:
    sys.exit(f"final_image: no cell of {top_file} is missing from {frozen_file} and no instance is marked")

# ---- top pins --------------------------------------------------------------
pins = 0
for bterm in top_block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for pin_box in bpin.getBoxes():
            shape = box(pin_box)
            insert("PINS", kdb.Box(shape.left, die.bottom, shape.right, die.bottom + um(16))
                   if shape.center().y < die.center().y else
                   kdb.Box(shape.left, die.top - um(16), shape.right, die.top))
            pins += 1

# ---- legend ----------------------------------------------------------------
# Rows of five under the strip
swatch = um(TEXT_SIZE * 0.8)
column = die.width() // 5
for number, (name, text) in enumerate(legend):
    x = die.left + (number % 5) * column
    y = die.bottom - um(40) - (number // 5 + 1) * (swatch + um(30))
    insert(name, kdb.Box(x, y, x + swatch, y + swatch))
    label(text, x + swatch + um(20), y)
picture = die + kdb.Box(die.left, y, die.right, die.top + um(15 + TEXT_SIZE * 1.2))

# ---- view ------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, name in enumerate(colours):
    props = lay.LayerPropertiesNode()
    props.source = f"{100 + number}/0@1"
    props.fill_color = int(colours[name][1:], 16)
    props.frame_color = int(outlined.get(name, colours[name])[1:], 16)
    props.dither_pattern = 0
    # A frame width of 0 keeps the text origin marker out of the picture.
    props.width = 0 if name.endswith("TEXT") else 1
    view.insert_layer(view.end_layers(), props)

margin = um(20)
frame = picture.enlarged(margin, margin).to_dtype(layout.dbu)
width = 1600
height = int(round(width * frame.height() / frame.width()))
view.save_image_with_options(png_file, width, height, 1, 1, 0, frame, False)

# ---- generator note --------------------------------------------------------
note = (f"Comment\0Generated by flow/dwe_top/final_image.py from {top_file} and {part_file}"
        + (f", ECO cells against {frozen_file}" if frozen_file else "")
        + (f", instances of {arguments.mark} marked" if marked else "")).encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(png_file, "rb") as handle:
    image = handle.read()
header_end = 8 + 8 + 13 + 4
with open(png_file, "wb") as handle:
    handle.write(image[:header_end] + chunk + image[header_end:])
print(f"final_image: 4 copies with {part_banks} SRAMs each, {top_shapes['SRAM'].count()} top SRAMs, "
      f"{straps} TopMetal2 strap pieces, {bars} bars, {tree_wires} H-tree wires, 4 buffers, "
      f"{pins} pins" + (f", {eco_cells} ECO cells" if frozen_block is not None else "") +
      (f", {len(marked)} instances marked" if marked else "") +
      f", {part_shapes['SPARE'].count()} spare groups a copy and {top_spares.count()} in the top, written to {png_file}")
