# ============================================================================
# clock.py: insertion delay, skew and tap spread over both levels
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from sessions import MeasureError, number, parasitics_note, parse_sessions, read_summary, read_table

INSERTION_LIMIT = 5.1
SKEW_LIMIT = 0.7
TAP_SPREAD_LIMIT = 0.100

parser = argparse.ArgumentParser()
parser.add_argument("--session", action="append", default=[], help="CORNER=FOLDER")
parser.add_argument("--require-extracted", action="store_true")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def group(pin, cell):
    level = pin.split("/")[0] if pin.startswith("u_part_") else "top"
    return f"{level} {'SRAM' if cell.startswith('RM_IHPSG13') else 'flops'}"


def spread(values):
    return max(values) - min(values)


def measure(corner, folder, lines, failures):
    sinks = read_table(folder, "clock_pins.tsv")
    if not sinks:
        raise MeasureError(f"{folder}/clock_pins.tsv lists no clock pin")
    groups = {}
    for sink in sinks:
        if sink["early"] == "-" or sink["late"] == "-":
            raise MeasureError(f"{folder}: no clock arrival at {sink['pin']}")
        early = number(sink["early"], sink["pin"])
        late = number(sink["late"], sink["pin"])
        groups.setdefault(group(sink["pin"], sink["cell"]), []).append((early, late))
    for level in ("top", "u_part_e0", "u_part_e1", "u_part_w0", "u_part_w1"):
        if f"{level} flops" not in groups:
            raise MeasureError(f"{folder}: no flop clock pin in {level}")
    srams = sum(len(values) for name, values in groups.items() if name.endswith("SRAM"))
    if srams != 36:
        raise MeasureError(f"{folder}: {srams} SRAM clock pins, 36 expected (18 SRAMs, two ports each)")

    lines.append(f"{corner} corner: arrival of the active edge from the clk port (ns)")
    lines.append(f"  {'Sinks':<16}  {'Count':>6}  {'Early min':>9}  {'Late max':>9}  {'Late spread':>11}")
    for name in sorted(groups):
        values = groups[name]
        lines.append(f"  {name:<16}  {len(values):>6}  {min(v[0] for v in values):>9.3f}  "
                     f"{max(v[1] for v in values):>9.3f}  {spread([v[1] for v in values]):>11.3f}")
    every = [value for values in groups.values() for value in values]
    insertion = max(v[1] for v in every)
    skew = max(spread([v[1] for v in every]), spread([v[0] for v in every]))
    lines.append(f"  {'all':<16}  {len(every):>6}  {min(v[0] for v in every):>9.3f}  "
                 f"{insertion:>9.3f}  {spread([v[1] for v in every]):>11.3f}")

    taps = {}
    for row in read_table(folder, "taps.tsv"):
        if row["late"] == "-":
            raise MeasureError(f"{folder}: no clock arrival at {row['pin']}")
        taps.setdefault(row["copy"], []).append(number(row["late"], row["pin"]))
    if sorted(taps) != ["u_part_e0", "u_part_e1", "u_part_w0", "u_part_w1"]:
        raise MeasureError(f"{folder}: taps found for {sorted(taps)}")
    tap_arrival = {copy: min(values) for copy, values in taps.items()}
    tap_spread = spread(list(tap_arrival.values()))
    lines.append("  taps (late arrival at the first cell on each copy's clk net): "
                 + ", ".join(f"{copy} {time:.3f} ({len(taps[copy])} pins)" for copy, time in sorted(tap_arrival.items())))

    results = [("insertion delay", insertion, INSERTION_LIMIT),
               ("skew", skew, SKEW_LIMIT),
               ("tap spread", tap_spread, TAP_SPREAD_LIMIT)]
    for name, value, limit in results:
        verdict = "pass" if value <= limit else "FAIL"
        lines.append(f"  {name:<16}  {value:>7.3f} ns  limit {limit:.3f}  {verdict}")
        if value > limit:
            failures.append(f"{corner} {name} {value:.3f} ns over {limit:.3f}")
    lines.append("")


lines = ["Skew is the larger spread of the early and of the late arrivals over every flop and",
         "SRAM clock pin of both levels. Insertion delay is the latest late arrival.", ""]
failures = []
try:
    sessions = parse_sessions(arguments.session)
    if not sessions:
        raise MeasureError("no session given")
    for corner, folder in sessions:
        summary = read_summary(folder)
        lines.append(f"{corner}: {summary.get('mode')} mode, "
                     f"{parasitics_note(summary, arguments.require_extracted)} ({summary.get('parasitics')})")
        measure(corner, folder, lines, failures)
except MeasureError as error:
    failures.append(f"cannot judge: {error}")

lines += [f"FAIL  {failure}" for failure in failures]
lines.append("clock: " + ("FAIL" if failures else "pass"))
os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
with open(arguments.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
