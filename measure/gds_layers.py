# ============================================================================
# gds_layers.py: GDS layers that differ between two layouts
# ============================================================================

import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as xml

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("before", help="GDS of the base layout")
parser.add_argument("after", help="GDS of the changed layout")
parser.add_argument("--layer-names", required=True, help="KLayout layer properties file of the kit")
parser.add_argument("--out", required=True, help="CSV, one row a layer and datatype")
arguments = parser.parse_args()

started = time.time()
GDS_HEADER = bytes([0, 6, 0, 2])


def fail(message):
    print(f"gds layers: FAIL, {message}")
    sys.exit(1)


# ---- layer names -----------------------------------------------------------
# The kit's layer properties give each layer and datatype its name, such as
# Metal2.drawing for 10/0.
names = {}
try:
    for properties in xml.parse(arguments.layer_names).getroot().iter("properties"):
        name = properties.findtext("name")
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", properties.findtext("source") or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name.strip()
except (OSError, xml.ParseError) as error:
    fail(f"cannot read the layer names in {arguments.layer_names}: {error}")
if not names:
    fail(f"no layer names in {arguments.layer_names}")


# ---- figures of one layout -------------------------------------------------
# Each cell's own shapes are counted once and multiplied by the number of
# times that the cell is placed under the top cell, which gives the flat
# figures without flattening. Area is the sum of the shapes' areas, so
# overlapping shapes count twice. A signature of every shape and placement,
# built bottom up, catches a change that keeps count and area, such as a
# moved wire. Cells are known by name, because their indexes follow the
# order of the file.
def figures(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
    with open(path, "rb") as file:
        if file.read(4) != GDS_HEADER:
            fail(f"{path} is not GDS (no header record)")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, one expected")
    top = tops[0]
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}

    # placements of each cell, from the top down
    placed = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placed.get(cell_index, 0)
        for inst in layout.cell(cell_index).each_inst() if count else []:
            placed[inst.cell_index] = placed.get(inst.cell_index, 0) + count * inst.size()

    # own shapes of each cell
    shapes, area, own = {}, {}, {}
    for cell_index, count in placed.items():
        cell = layout.cell(cell_index)
        for index, key in layers.items():
            cell_shapes = cell.shapes(index)
            if cell_shapes.is_empty():
                continue
            total, signature = 0, 0
            for shape in cell_shapes.each():
                box = shape.bbox()
                total += shape.area()
                signature += hash((shape.type(), box.left, box.bottom, box.right, box.top, shape.area()))
            shapes[key] = shapes.get(key, 0) + count * cell_shapes.size()
            area[key] = area.get(key, 0) + count * total
            own[(cell_index, key)] = signature & 0xFFFFFFFFFFFFFFFF

    # signature of each layer, children first
    signed = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in placed:
            continue
        cell = layout.cell(cell_index)
        below = {}
        for inst in cell.each_inst():
            array = inst.cell_inst
            placement = hash((inst.cell.name, str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb))
            for key, value in signed.get(inst.cell_index, {}).items():
                below[key] = (below.get(key, 0) + hash((placement, value))) & 0xFFFFFFFFFFFFFFFF
        mine = {}
        for key in set(layers.values()):
            value = hash((cell.name, own.get((cell_index, key), 0), below.get(key, 0)))
            if (cell_index, key) in own or key in below:
                mine[key] = value
        signed[cell_index] = mine
    if not shapes:
        fail(f"{path} holds no shapes under {top.name}")
    return {"top": top.name, "dbu": layout.dbu, "shapes": shapes, "area": area,
            "signature": signed[top.cell_index()]}


before = figures(arguments.before)
after = figures(arguments.after)
if before["top"] != after["top"]:
    print(f"gds layers: note, the top cells differ in name ({before['top']} and {after['top']})")

# ---- comparison ------------------------------------------------------------
rows, changed = [], []
for key in sorted(set(before["shapes"]) | set(after["shapes"])):
    name = names.get(key, "not in the layer names")
    counts = [figure["shapes"].get(key, 0) for figure in (before, after)]
    areas = [figure["area"].get(key, 0) * figure["dbu"] ** 2 for figure in (before, after)]
    differs = counts[0] != counts[1] or areas[0] != areas[1] \
        or before["signature"].get(key) != after["signature"].get(key)
    rows.append([key[0], key[1], name, counts[0], counts[1], f"{areas[0]:.4f}", f"{areas[1]:.4f}",
                 "yes" if differs else "no"])
    if differs:
        changed.append(f"{name} ({key[0]}/{key[1]})")

with open(arguments.out, "w", newline="") as file:
    writer = csv.writer(file, lineterminator="\n")
    writer.writerow(["layer", "datatype", "name", "shapes_before", "shapes_after", "area_before_um2",
                     "area_after_um2", "differs"])
    writer.writerows(rows)

print(f"{'Layer':<8}{'Name':<24}{'Shapes before':>16}{'Shapes after':>16}{'Area before (um2)':>20}"
      f"{'Area after (um2)':>20}  Differs")
for row in rows:
    print(f"{row[0]:>3}/{row[1]:<4}{row[2]:<24}{row[3]:>16,}{row[4]:>16,}{float(row[5]):>20,.1f}"
          f"{float(row[6]):>20,.1f}  {row[7]}")
print(f"Layers that differ: {', '.join(changed) if changed else 'none'}")
print(f"gds layers: PASS ({len(changed)} of {len(rows)} layers differ between {arguments.before} and "
      f"{arguments.after}, {time.time() - started:.1f} s, written to {arguments.out})")
