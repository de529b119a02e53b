# ============================================================================
# utilization.py: partition utilization at the netlist and final
# ============================================================================

import argparse
import re
import sys

import odb
from openroad import Design, Tech

PLANNED = 0.52
LIMIT = 0.70
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)_")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="database holding the synthesized netlist")
parser.add_argument("--final", required=True)
parser.add_argument("--config", required=True, help="partition flow settings, for the macro halo")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def load(path):
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        raise SystemExit(f"FAIL  cannot read {path}")
    return database.getChip().getBlock()


def union_area(rectangles):
    """Area of a union of (x0, y0, x1, y1), by coordinate compression."""
    xs = sorted({x for rect in rectangles for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rectangles for y in (rect[1], rect[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rectangles):
                area += (x1 - x0) * (y1 - y0)
    return area


def measure(block, halo_um):
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = round(halo_um * scale)
    keep_outs = []
    cell_area = 0.0
    physical_area = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            box = inst.getBBox()
            keep_outs.append((max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                              min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))
            continue
        area = master.getWidth() * master.getHeight() / scale ** 2
        if PHYSICAL_ONLY.match(master.getName()) or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            physical_area += area
        else:
            cell_area += area
            cells += 1
    core_area = core.dx() * core.dy() / scale ** 2
    free = core_area - union_area(keep_outs) / scale ** 2
    return {"cells": cells, "cell_area": cell_area, "physical_area": physical_area,
            "core_area": core_area, "macros": len(keep_outs), "free": free}


# The Tech object must outlive the Design, or the session crashes.
tech = Tech()
settings = Design(tech)
settings.evalTclString(f"source {arguments.config}")
halo_um = float(settings.evalTclString("set macro_halo"))

netlist = measure(load(arguments.netlist), halo_um)
final = measure(load(arguments.final), halo_um)
failures = []
if netlist["macros"] != 4 or final["macros"] != 4:
    failures.append(f"4 SRAM banks expected, found {netlist['macros']} and {final['macros']}")
if abs(netlist["core_area"] - final["core_area"]) > 1.0:
    failures.append(f"core area differs: {netlist['core_area']:.0f} and {final['core_area']:.0f} um2")

lines = [f"Utilization is standard-cell area over the core less the macros and their {halo_um:g} um halos.",
         "Fill and decap cells are not counted.", "",
         f"{'Database':<10}  {'Cells':>7}  {'Cell area':>11}  {'Free area':>11}  {'Utilization':>11}  {'Bound':>11}  Path"]
for name, result, path, bound in (("netlist", netlist, arguments.netlist, f"plan {PLANNED:.0%}"),
                                  ("final", final, arguments.final, f"at most {LIMIT:.0%}")):
    utilization = result["cell_area"] / result["free"]
    result["utilization"] = utilization
    lines.append(f"{name:<10}  {result['cells']:>7}  {result['cell_area']:>11.0f}  {result['free']:>11.0f}  "
                 f"{utilization:>11.1%}  {bound:>11}  {path}")
if final["physical_area"]:
    lines.append(f"final fill and decap: {final['physical_area']:.0f} um2")
if final["utilization"] > LIMIT:
    failures.append(f"final utilization {final['utilization']:.1%} over {LIMIT:.0%}")

lines += [f"FAIL  {failure}" for failure in failures]
lines.append("utilization: " + ("FAIL" if failures else "pass"))
with open(arguments.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
