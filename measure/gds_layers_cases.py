# ============================================================================
# gds_layers_cases.py: small layouts for the GDS layer comparison
# ============================================================================

import os
import sys

import klayout.db as kdb

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1   = (19, 0)


# One cell placed once and as an array of three, so each of its shapes
# counts four times flat, and two Metal2 wires in the top cell. The reordered
# copy holds the same shapes with its cells and layers in another order and
# a placed cell with no shapes, which moves the indexes of the others.
def write(name, extra_wire=False, wire_shift=0, single_x=0, second_top=False, empty=False, reordered=False):
    layout = kdb.Layout()
    layout.dbu = 0.001
    if not empty:
        keys = (VIA1, METAL2, METAL1) if reordered else (METAL1, METAL2, VIA1)
        layers = {key: layout.layer(*key) for key in keys}
        top = layout.create_cell("chip") if reordered else None
        cell = layout.create_cell("inv")
        cell.shapes(layers[METAL1]).insert(kdb.Box(0, 0, 1000, 200))
        cell.shapes(layers[VIA1]).insert(kdb.Box(400, 0, 600, 200))
        top = top or layout.create_cell("chip")
        if reordered:
            top.insert(kdb.CellInstArray(layout.create_cell("abutment").cell_index(), kdb.Trans()))
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(single_x, 5000)))
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(0, 0), kdb.Vector(2000, 0), kdb.Vector(0, 0), 3, 1))
        top.shapes(layers[METAL2]).insert(kdb.Box(wire_shift, 0, wire_shift + 200, 6000))
        top.shapes(layers[METAL2]).insert(kdb.Box(4000, 0, 4200, 6000))
        if extra_wire:
            top.shapes(layers[METAL2]).insert(kdb.Box(0, 3000, 4200, 3200))
        if second_top:
            layout.create_cell("stray").shapes(layers[METAL1]).insert(kdb.Box(0, 0, 100, 100))
    layout.write(os.path.join(folder, name))


write("base.gds")
write("reordered.gds", reordered=True)
write("added_wire.gds", extra_wire=True)
write("moved_wire.gds", wire_shift=500)
write("moved_cell.gds", single_x=700)
write("two_tops.gds", second_top=True)
write("no_cell.gds", empty=True)
open(os.path.join(folder, "empty.gds"), "w").close()
with open(os.path.join(folder, "base.gds"), "rb") as file:
    whole = file.read()
with open(os.path.join(folder, "truncated.gds"), "wb") as file:
    file.write(whole[:len(whole) // 2])
with open(os.path.join(folder, "text.gds"), "w") as file:
    file.write("not a layout\n")
print(f"gds layer cases written to {folder}")
