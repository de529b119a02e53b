#!/usr/bin/env python3
# ============================================================================
# layout_image.py: PNG picture of the placed top
# ============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
             os.path.join(sram_dir, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
             os.path.join(sram_dir, "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
             os.path.abspath(os.environ["PART_LEF"])]

# ---- placed layout ---------------------------------------------------------
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_special_routing = True
placed = db.Layout()
placed.read(def_file, options)
source = placed.top_cell()

# ---- picture layout --------------------------------------------------------
# Instance outlines become boxes on one layer a kind, so that no cell names
# are drawn over the picture.
colours = {"CELLS": "#8090b0", "CHAIN": "#20a040", "SRAM": "#505050", "PARTITION": "#c8c8c8",
           "PINS": "#c02020"}
layout = db.Layout()
layout.dbu = placed.dbu
top = layout.create_cell(source.name)
layers = {name: layout.layer(db.LayerInfo(100 + number, 0)) for number, name in enumerate(colours)}

sizes = {}
for lef in lef_files:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = db.DBox(0, 0, float(width), float(height)).to_itype(placed.dbu)

# The chain registers are the only standard cells fixed by the floorplan.
fixed_cells = set()
with open(def_file) as text:
    for line in text:
        match = re.match(r"\s*- \S+ sg13g2_sdf\S+ \+ FIXED \( (-?\d+) (-?\d+) \)", line)
        if match:
            fixed_cells.add((int(match.group(1)), int(match.group(2))))

for inst in source.each_inst():
    name = inst.cell.name
    if name not in sizes:
        continue
    if name.startswith("RM_IHPSG13"):
        kind = "SRAM"
    elif name == "dwe_part":
        kind = "PARTITION"
    else:
        kind = "CELLS"
    box = sizes[name].transformed(inst.trans)
    if kind == "CELLS" and (box.left, box.bottom) in fixed_cells:
        kind = "CHAIN"
    top.shapes(layers[kind]).insert(box)

for info in placed.layer_infos():
    if info.name not in ("Metal2.PIN", "Metal4.PIN"):
        continue
    shapes = source.begin_shapes_rec(placed.layer(info))
    while not shapes.at_end():
        box = shapes.shape().bbox().transformed(shapes.trans())
        top.shapes(layers["PINS"]).insert(box.enlarged(2000, 2000))
        shapes.next()

# ---- view ------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, name in enumerate(colours):
    props = lay.LayerPropertiesNode()
    props.source = f"{100 + number}/0@1"
    props.fill_color = int(colours[name][1:], 16)
    props.frame_color = int(colours[name][1:], 16)
    props.dither_pattern = 0 if name != "PARTITION" else 2
    props.width = 1
    view.insert_layer(view.end_layers(), props)

box = source.dbbox()
width = 1800
height = int(width * box.height() / box.width()) + 20
view.zoom_fit()
view.save_image_with_options(png_file, width, height, 1, 1, 0, db.DBox(), False)
