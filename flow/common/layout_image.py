#!/usr/bin/env python3
# ============================================================================
# layout_image.py: PNG picture of a placed DEF
# ============================================================================

import os
import re
import struct
import sys
import zlib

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
config.instance_property_name = "name"

placed = db.Layout()
placed.read(def_file, options)
source = placed.top_cell()

# ---- picture layout --------------------------------------------------------
# A flat copy holds the instance outlines as boxes and the chosen layers'
# shapes, so that no cell names are drawn over the picture.
colours = {"CELLS": "#8090b0", "MACROS": "#505050", "PLACEMENT_BLK": "#e0d000",
           "Metal5": "#d08000", "TopMetal1": "#c02020", "Metal3.PIN": "#10a010",
           "Metal4.PIN": "#a010a0", "SPARE": "#ff30c0", "TEXT": "#000000"}
legend = [("CELLS", "standard cells"), ("MACROS", "SRAM"), ("PLACEMENT_BLK", "placement blockage"),
          ("Metal5", "Metal5 strap"), ("TopMetal1", "TopMetal1 strap"), ("Metal3.PIN", "Metal3 pin"),
          ("Metal4.PIN", "Metal4 pin"), ("SPARE", "spare group")]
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

spare_groups = {}
for inst in source.each_inst():
    name = inst.cell.name
    if name in sizes:
        target = layers["MACROS"] if name.startswith("RM_IHPSG13") else layers["CELLS"]
        top.shapes(target).insert(sizes[name].transformed(inst.trans))
        match = re.match(r"(spare_\d{3})_", str(inst.property("name")))
        if match:
            spare_groups.setdefault(match.group(1), db.Box())
            spare_groups[match.group(1)] += sizes[name].transformed(inst.trans)

# Pins are drawn 3 um larger all round, because at about 1.2 um a pixel a
# single pin would not show.
PIN_GROW = int(3.0 / placed.dbu)
for info in placed.layer_infos():
    if info.name in layers and info.name not in ("CELLS", "MACROS"):
        grow = PIN_GROW if info.name.endswith(".PIN") else 0
        shapes = source.begin_shapes_rec(placed.layer(info))
        while not shapes.at_end():
            top.shapes(layers[info.name]).insert(shapes.shape().bbox().transformed(shapes.trans()).enlarged(grow, grow))
            shapes.next()

# ---- spare groups ----------------------------------------------------------
# A group is a few pixels, so it is marked by a square of 10 um at its centre.
SPARE_HALF = int(5.0 / placed.dbu)
for extent in spare_groups.values():
    centre = extent.center()
    top.shapes(layers["SPARE"]).insert(db.Box(centre, centre).enlarged(SPARE_HALF, SPARE_HALF))

# ---- legend ----------------------------------------------------------------
# Four rows of two under the die
die = source.bbox()
column = die.width() // 2
swatch = int(24.0 / placed.dbu)
for number, (name, text) in enumerate(legend):
    x = die.left + (number % 2) * column
    y = die.bottom - int(16.0 / placed.dbu) - (number // 2 + 1) * int(40.0 / placed.dbu)
    top.shapes(layers[name]).insert(db.Box(x, y, x + swatch, y + swatch))
    label = db.Text(text, db.Trans(x + swatch + int(12.0 / placed.dbu), y))
    label.size = int(26.0 / placed.dbu)
    label.font = 2
    top.shapes(layers["TEXT"]).insert(label)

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
for name, index in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{100 + list(layers).index(name)}/0@1"
    props.fill_color = int(colours[name][1:], 16)
    props.frame_color = 0 if name == "SPARE" else int(colours[name][1:], 16)
    props.dither_pattern = 2 if name in ("PLACEMENT_BLK", "Metal5", "TopMetal1") else 0
    props.width = 0 if name == "TEXT" else 1
    view.insert_layer(view.end_layers(), props)

frame = top.bbox().enlarged(int(20.0 / placed.dbu), int(20.0 / placed.dbu)).to_dtype(layout.dbu)
width = 900
view.save_image_with_options(png_file, width, int(round(width * frame.height() / frame.width())), 1, 1, 0,
                             frame, False)

# ---- generator note --------------------------------------------------------
# A tEXt chunk after the header names the generator, as a text file's first
# line would.
note = f"Comment\0Generated by flow/common/layout_image.py from {def_file}".encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
with open(png_file, "rb") as handle:
    image = handle.read()
header_end = 8 + 8 + 13 + 4
with open(png_file, "wb") as handle:
    handle.write(image[:header_end] + chunk + image[header_end:])
print(f"Wrote {png_file}, {len(spare_groups)} spare groups marked")
