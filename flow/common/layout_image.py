#!/usr/bin/env python3
# ============================================================================
# layout_image.py: PNG picture of a placed DEF
# ============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_2P_512x32_c2_bm_bist.lef")

# ---- placed layout ---------------------------------------------------------
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"), sram_lef]
config.produce_cell_outlines = True
config.produce_via_geometry = True
config.produce_special_routing = True

placed = db.Layout()
placed.read(def_file, options)
source = placed.top_cell()

# ---- picture layout --------------------------------------------------------
# A flat copy holds the instance outlines as boxes and the chosen layers'
# shapes, so that no cell names are drawn over the picture.
colours = {"CELLS": "#8090b0", "MACROS": "#505050", "PLACEMENT_BLK": "#e0d000",
           "Metal5": "#d08000", "TopMetal1": "#c02020", "Metal3.PIN": "#10a010",
           "Metal4.PIN": "#a010a0"}
layout = db.Layout()
layout.dbu = placed.dbu
top = layout.create_cell(source.name)
layers = {name: layout.layer(db.LayerInfo(100 + number, 0, name))
          for number, name in enumerate(colours)}

# The reader gives LEF cells no outline, so their sizes come from the LEF.
sizes = {}
for lef in config.lef_files:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = db.DBox(0, 0, float(width), float(height)).to_itype(placed.dbu)

for inst in source.each_inst():
    name = inst.cell.name
    if name in sizes:
        target = layers["MACROS"] if name.startswith("RM_IHPSG13") else layers["CELLS"]
        top.shapes(target).insert(sizes[name].transformed(inst.trans))

for info in placed.layer_infos():
    if info.name in layers and info.name not in ("CELLS", "MACROS"):
        shapes = source.begin_shapes_rec(placed.layer(info))
        while not shapes.at_end():
            top.shapes(layers[info.name]).insert(shapes.shape().bbox().transformed(shapes.trans()))
            shapes.next()

# ---- view ------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, index in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{100 + list(layers).index(name)}/0@1"
    props.fill_color = int(colours[name][1:], 16)
    props.frame_color = int(colours[name][1:], 16)
    props.dither_pattern = 0 if name in ("CELLS", "MACROS") or name.endswith("PIN") else 2
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image_with_options(png_file, 900, 1140, 1, 1, 0, db.DBox(), False)
print(f"Wrote {png_file}")
