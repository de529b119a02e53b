#!/usr/bin/env python3
# ============================================================================
# htree_doc.py: H-tree hand-off document from a run's files
# ============================================================================

import argparse
import re
import string
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--report", required=True, help="reports/htree.rpt of the top")
parser.add_argument("--cts-log", required=True, help="logs/4_cts.log of the top")
parser.add_argument("--def", dest="def_file", required=True, help="6_final.def of the top")
parser.add_argument("--clock", required=True, help="clock.txt of make clock_report")
parser.add_argument("--template", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"htree doc: FAIL: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def find(pattern, text, source, every=False):
    found = re.findall(pattern, text, re.M)
    if not found:
        fail(f"{source}: no line matches {pattern!r}")
    return found if every else found[0]


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def grouped(value, digits=2):
    return f"{value:,.{digits}f}"


# ---- H-tree report -----------------------------------------------------------
report = read(arguments.report)
lengths = {net: (float(top), float(metal5)) for net, top, metal5 in
           find(r"^(clk\S*)\s+([0-9.]+)\s+([0-9.]+)$", report, arguments.report, every=True)}
for net in ("clk", "clk_htree_root", "clk_htree_west", "clk_htree_east"):
    if net not in lengths:
        fail(f"{arguments.report}: no length of {net}")
branches = [float(length) for length in
            find(r"^tap u_part_\w+\s+\(.*\) um, branch\s+([0-9.]+) um$", report, arguments.report, every=True)]
if len(branches) != 4:
    fail(f"{arguments.report}: {len(branches)} branches, not 4")

SEGMENTS = [("clk", "TopMetal1", "1.64", "clock pin at the north edge to ``htree_root`` and the clock diode", 0),
            ("clk_htree_root", "TopMetal1", "1.64", "``htree_root`` to both channel buffers", 0),
            ("clk_htree_root", "Metal5", "0.80", "``htree_root`` to ``htree_top``", 1),
            ("clk_htree_west", "Metal5", "0.80", "``htree_west`` to ``u_part_w1`` and ``w0``", 1),
            ("clk_htree_east", "Metal5", "0.80", "``htree_east`` to ``u_part_e0`` and ``e1``", 1)]
segment_rows = [[f"``{net}``", layer, width, text, grouped(lengths[net][column])]
                for net, layer, width, text, column in SEGMENTS]

# ---- cells of the final database --------------------------------------------
layout = read(arguments.def_file)
units = float(find(r"^UNITS DISTANCE MICRONS (\d+) ;", layout, arguments.def_file))
die = [float(value) / units for value in
       find(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", layout, arguments.def_file)]
placed = {name: (master, float(x) / units, float(y) / units) for name, master, x, y in
          re.findall(r"^\s*- (htree_\w+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", layout, re.M)}
CELLS = [("htree_root", "both trunks and the top's branch"),
         ("htree_top", "the top's own tree, through its delay cells"),
         ("htree_west", "branches to ``u_part_w1`` and ``u_part_w0``"),
         ("htree_east", "branches to ``u_part_e0`` and ``u_part_e1``"),
         ("htree_diode", "nothing (antenna diode on ``clk``)")]
cell_rows = []
for name, drives in CELLS:
    if name not in placed:
        fail(f"{arguments.def_file}: no placed cell {name}")
    cell_rows.append([f"``{name}``", f"{grouped(placed[name][1])}, {grouped(placed[name][2])}", drives])
delay_cells = sorted((name, master) for name, (master, _, _) in placed.items() if name.startswith("htree_delay_"))
center = (die[0] + die[2]) / 2
root_x = placed["htree_root"][1]

# ---- clock tree stage ---------------------------------------------------------
log = read(arguments.cts_log)
taps, range_low, range_high = find(
    r"^cts: taps ([0-9. ]+) ns, spread [0-9.]+ ns; partition registers ([0-9.]+) to ([0-9.]+) ns after the tap$",
    log, arguments.cts_log)
taps = [float(value) for value in taps.split()]
steps = [(float(mean), float(target)) for mean, target in
         find(r"^cts: top registers at ([0-9.]+) ns, target ([0-9.]+) ns$", log, arguments.cts_log, every=True)]
if len(steps) != len(delay_cells) + 1:
    fail(f"{arguments.cts_log}: {len(steps)} steps for {len(delay_cells)} delay cells")
delay_rows = [["mean tap arrival", f"{sum(taps) / len(taps):.3f} ns"],
              ["partition registers after the tap (slow Liberty view)", f"{float(range_low):.3f} to {float(range_high):.3f} ns"],
              ["target of the top's registers", f"{steps[0][1]:.3f} ns"],
              ["mean arrival of the top's registers, no delay cells", f"{steps[0][0]:.3f} ns"],
              ["delay cells inserted", str(len(delay_cells))],
              ["mean arrival of the top's registers, with them", f"{steps[-1][0]:.3f} ns"]]
if delay_cells:
    masters = [f"``{master}``" for _, master in delay_cells]
    listed = masters[0] if len(masters) == 1 else ", ".join(masters[:-1]) + " and " + masters[-1]
    moves = ", ".join(f"{mean:.3f} ns after cell {number}" for number, (mean, _) in enumerate(steps[1:], start=1))
    delay_text = (f"The delay cells of that run are {listed}, in the order they were put in, and the mean "
                  f"arrival moved to {moves}.")
else:
    delay_text = "That run needed no delay cell."

# ---- clock figures -------------------------------------------------------------
clock = read(arguments.clock)
figures = {}
for corner in ("slow", "fast"):
    section = re.search(rf"^{corner} corner: arrival.*?(?=^fast: func mode|^clock: |\Z)", clock, re.M | re.S)
    if not section:
        fail(f"{arguments.clock}: no {corner} corner")
    text = section.group(0)
    sinks = {name.strip(): (float(early), float(late)) for name, early, late in
             re.findall(r"^  (top SRAM|top flops|u_part_\w+ SRAM|u_part_\w+ flops)\s+\d+\s+([0-9.]+)\s+([0-9.]+)", text, re.M)}
    if len(sinks) != 10:
        fail(f"{arguments.clock}: {len(sinks)} sink groups at {corner}, not 10")
    tap_values = [float(value) for value in re.findall(r"u_part_\w+ ([0-9.]+) \(\d+ pins\)", text)]
    if len(tap_values) != 4:
        fail(f"{arguments.clock}: {len(tap_values)} taps at {corner}, not 4")
    limits = {}
    for figure in ("insertion delay", "skew", "tap spread"):
        match = re.search(rf"^  {figure}\s+([0-9.]+) ns\s+limit ([0-9.]+)\s+(\w+)$", text, re.M)
        if not match:
            fail(f"{arguments.clock}: no {figure} at {corner}")
        limits[figure] = (float(match.group(1)), float(match.group(2)), match.group(3))
    part = [value for name, value in sinks.items() if name.startswith("u_part_")]
    figures[corner] = {
        "limits": limits, "taps": (min(tap_values), max(tap_values)),
        "part": (min(early for early, _ in part), max(late for _, late in part)),
        "top": (sinks["top flops"][0], sinks["top flops"][1])}
if not re.search(r"^clock: pass$", clock, re.M):
    fail(f"{arguments.clock}: the clock report did not pass")

slow, fast = figures["slow"], figures["fast"]
span = lambda pair: (f"{pair[0]:.3f} to", f"{pair[1]:.3f} ns")
clock_rows = []
for label, key in (("insertion delay (latest clock pin arrival)", "insertion delay"),
                   ("skew over every flop and SRAM clock pin", "skew"),
                   ("tap spread over the four partitions", "tap spread")):
    clock_rows.append([label, f"{slow['limits'][key][0]:.3f} ns", f"{fast['limits'][key][0]:.3f} ns",
                       f"{slow['limits'][key][1]:g} ns"])
for label, key in (("tap arrival (late)", "taps"), ("partition registers, earliest to latest", "part"),
                   ("top registers, earliest to latest", "top")):
    clock_rows.append([label, span(slow[key])[0], span(fast[key])[0], ""])
    clock_rows.append(["", span(slow[key])[1], span(fast[key])[1], ""])


def placement_text(corner, values):
    top_low, top_high = values["top"]
    part_low, part_high = values["part"]
    if part_low <= top_low and top_high <= part_high:
        return (f"At {corner} the top's registers arrive inside the partitions' range ({top_low:.3f} to "
                f"{top_high:.3f} ns against {part_low:.3f} to {part_high:.3f} ns).")
    if top_low < part_low:
        return (f"At {corner} the earliest top register comes {round((part_low - top_low) * 1000)} ps before "
                f"the earliest partition register.")
    return (f"At {corner} the latest top register comes {round((top_high - part_high) * 1000)} ps after "
            f"the latest partition register.")


verdict = all(values["limits"][key][2] == "pass" for values in figures.values() for key in values["limits"])
clock_text = " ".join([
    "The skew meets its limit at both corners." if verdict else "A clock figure misses its limit.",
    placement_text("slow", slow),
    "The top's branch is matched to the middle of the partitions' register arrival range at the slow corner"
    " (section 3).",
    placement_text("fast", fast),
    f"The four taps arrive within {round(max(values['limits']['tap spread'][0] for values in figures.values()) * 1000)}"
    " ps of one another at both corners."])

# ---- document -------------------------------------------------------------------
values = {
    "run": arguments.run, "commit": arguments.commit,
    "segment_table": table(["Net", "Layer", "Width (um)", "From, to", "Length (um)"], segment_rows),
    "branch_min": grouped(min(branches)), "branch_max": grouped(max(branches)),
    "root_offset": grouped(abs(center - root_x)), "root_side": "west" if root_x < center else "east",
    "tap_spread_ps": str(max(1, round(slow["limits"]["tap spread"][0] * 1000))),
    "cell_table": table(["Cell", "Position (um)", "Drives"], cell_rows),
    "delay_table": table(["Figure (slow corner, placement estimate)", "Value"], delay_rows),
    "delay_text": textwrap.fill(delay_text, 79),
    "clock_table": table(["Figure", "Slow", "Fast", "Limit"], clock_rows),
    "clock_text": textwrap.fill("each with 5% OCV. " + clock_text, 79)[len("each with 5% OCV. "):],
}
try:
    document = string.Template(read(arguments.template)).substitute(values)
except (KeyError, ValueError) as error:
    fail(f"{arguments.template}: {error}")
with open(arguments.out, "w") as file:
    file.write(document)
print(f"htree doc: pass ({arguments.out}, run {arguments.run})")
