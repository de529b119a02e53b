# ============================================================================
# hop_hold.py: per-hop hold and setup slack across the levels
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from sessions import MeasureError, number, parasitics_note, parse_sessions, read_summary, read_table

parser = argparse.ArgumentParser()
parser.add_argument("--session", action="append", default=[], help="CORNER=FOLDER, functional mode")
parser.add_argument("--require-extracted", action="store_true")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def level(pin):
    return pin.split("/")[0] if pin.startswith("u_part_") else "top"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule]


def judge(corner, folder, failures):
    """Table rows of one corner, worst path of each hop and check."""
    hops = {}
    for row in read_table(folder, "hops.tsv"):
        hop = hops.setdefault(row["hop"], {"launch": row["launch"], "capture": row["capture"],
                                           "bits": row["bits"], "setup": [], "hold": []})
        if row["slack"] == "-":
            continue
        hop[row["check"]].append((number(row["slack"], f"{folder} {row['hop']}"),
                                  row["startpoint"], row["endpoint"]))
    if len(hops) != 12:
        raise MeasureError(f"{folder}/hops.tsv: {len(hops)} hops, 12 expected")

    rows = []
    for name, hop in hops.items():
        for check in ("setup", "hold"):
            paths = hop[check]
            if not paths:
                failures.append(f"{corner} {name}: no {check} path through the hop")
                continue
            strays = [path for path in paths
                      if level(path[1]) != hop["launch"] or level(path[2]) != hop["capture"]]
            if strays:
                failures.append(f"{corner} {name}: {len(strays)} {check} paths not from "
                                f"{hop['launch']} to {hop['capture']}, first {strays[0][1]} to {strays[0][2]}")
        if not hop["hold"] or not hop["setup"]:
            continue
        worst = min(hop["hold"])
        failing = sum(1 for path in hop["hold"] if path[0] < 0)
        if failing:
            failures.append(f"{corner} {name}: hold slack {worst[0]:.3f} ns, {failing} failing paths")
        rows.append([name, f"{len(hop['hold'])} / {hop['bits']}", f"{worst[0]:.3f}", failing,
                     f"``{worst[1]}``", f"``{worst[2]}``", f"{min(hop['setup'])[0]:.3f}"])
    return rows


failures = []
text = ["=======================", "Per-hop hold and setup", "=======================", ""]
try:
    sessions = parse_sessions(arguments.session)
    if not sessions:
        raise MeasureError("no session given")
    summaries = [(corner, folder, read_summary(folder)) for corner, folder in sessions]
    notes = {corner: parasitics_note(summary, arguments.require_extracted) for corner, _, summary in summaries}
    first = summaries[0][2]
    text += ["Every chain hop runs from a register in one level to a register in the next.",
             "Each is timed in a flat session of the top's netlist with the partition's netlist",
             "linked into all four copies, in functional mode with the top's SDC, propagated",
             "clocks and 5% OCV. The path count is the number of hop bits that end on a",
             "register, against the hop's pins. The startpoint is the launching register's",
             "clock pin. Slack is in ns.", "",
             f"Netlists: ``{first.get('top_netlist')}`` and ``{first.get('part_netlist')}``.", ""]
    for number_of_corner, (corner, folder, summary) in enumerate(summaries, start=1):
        rows = judge(corner, folder, failures)
        title = f"{number_of_corner} {corner.capitalize()} corner"
        text += [title, "-" * len(title), "",
                 f"The worst path of each hop at the {corner} corner is in the following table.",
                 f"Parasitics: {notes[corner]} ({summary.get('parasitics', '')}).", ""]
        text += rst_table(["Hop", "Paths", "Hold slack", "Failing", "Startpoint", "Endpoint", "Setup slack"], rows)
        text.append("")
except MeasureError as error:
    failures.append(f"cannot judge: {error}")

os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
with open(arguments.out, "w") as file:
    file.write("\n".join(text) + "\n")
print("\n".join(text))
for failure in failures:
    print(f"FAIL  {failure}")
print("hop hold: " + ("FAIL" if failures else "pass"))
sys.exit(1 if failures else 0)
