# ============================================================================
# ir_total.py: static drop of both levels added per rail
# ============================================================================

import argparse
import csv
import glob
import json
import os
import re
import sys

LIMIT_PCT = 3.0
LEVEL_SHARE_PCT = 1.5
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", default=[], help="NAME=SIGNOFF_FOLDER")
parser.add_argument("--supply-volts", type=float,
                    help="for a folder without report.json; with one, the two must agree")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


class Undecided(Exception):
    pass


def one_figure(report, name, path):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Undecided(f"{path}: no figure {name}")
    return float(value)


def rail_drops(folder):
    """{net: (worst drop in V, nominal V or 0, pins)} from the voltage files."""
    files = sorted(glob.glob(os.path.join(folder, "ir", "*.voltage.csv")))
    if not files:
        raise Undecided(f"no ir/*.voltage.csv in {folder}")
    rails = {}
    for path in files:
        with open(path, newline="") as file:
            reader = csv.reader(file)
            header = next(reader, None)
            if header != HEADER:
                raise Undecided(f"{path}: header {header}, expected {HEADER}")
            try:
                voltages = [float(fields[5]) for fields in reader]
            except (ValueError, IndexError):
                raise Undecided(f"{path}: unparsed line") from None
        if not voltages:
            raise Undecided(f"{path}: no pin voltage")
        rails[re.sub(r"\.voltage\.csv$", "", os.path.basename(path))] = voltages
    return rails


lines = []
failures = []
try:
    if len(arguments.level) != 2:
        raise Undecided("two levels are needed, NAME=FOLDER each")
    levels = []
    for level in arguments.level:
        name, _, folder = level.partition("=")
        report_path = os.path.join(folder, "report.json")
        supply = arguments.supply_volts
        source = "given"
        worst_mv = None
        if os.path.isfile(report_path):
            with open(report_path) as file:
                report = json.load(file)
            if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
                raise Undecided(f"{report_path}: the ir check did not run")
            worst_mv = one_figure(report, "ir_drop_mv", report_path)
            worst_pct = one_figure(report, "ir_drop_pct", report_path)
            if worst_pct <= 0:
                raise Undecided(f"{report_path}: ir_drop_pct is {worst_pct}")
            reported = worst_mv / worst_pct / 10.0
            if supply is not None and abs(reported - supply) > 0.01 * supply:
                raise Undecided(f"{report_path}: supply {reported:.3f} V against {supply:.3f} V given")
            supply = reported
            source = f"from {report_path}"
        elif supply is None:
            raise Undecided(f"{report_path}: no such file, and no supply given")

        drops = {}
        for net, voltages in rail_drops(folder).items():
            # A rail near the supply is a power net, one near 0 a ground net
            mean = sum(voltages) / len(voltages)
            drop = supply - min(voltages) if mean > supply / 2 else max(voltages)
            drops[net] = drop
        if worst_mv is not None:
            worst_rail = max(drops, key=drops.get)
            if abs(drops[worst_rail] * 1e3 - worst_mv) > max(0.5, 0.01 * worst_mv):
                raise Undecided(f"{name}: worst drop {drops[worst_rail] * 1e3:.2f} mV in ir/*.voltage.csv "
                                f"against {worst_mv:.2f} mV in report.json")
            # The pin voltages can miss the worst grid node, which the report's figure holds
            drops[worst_rail] = max(drops[worst_rail], worst_mv / 1e3)
        levels.append((name, folder, supply, source, drops))
        lines.append(f"{name}: {folder}, supply {supply:.3f} V ({source})")

    (first, _, supply, _, first_drops), (second, _, second_supply, _, second_drops) = levels
    if abs(supply - second_supply) > 0.005:
        raise Undecided(f"the levels were analysed at {supply:.3f} and {second_supply:.3f} V")
    if sorted(first_drops) != sorted(second_drops):
        raise Undecided(f"rails differ: {sorted(first_drops)} and {sorted(second_drops)}")

    lines += ["", f"{'Rail':<6}  {first + ' (%)':>14}  {second + ' (%)':>14}  {'Total (%)':>10}  "
                  f"{'Total (mV)':>10}  {'Limit (%)':>9}"]
    for rail in sorted(first_drops):
        parts = [first_drops[rail] / supply * 100, second_drops[rail] / supply * 100]
        total = sum(parts)
        lines.append(f"{rail:<6}  {parts[0]:>14.3f}  {parts[1]:>14.3f}  {total:>10.3f}  "
                     f"{(first_drops[rail] + second_drops[rail]) * 1e3:>10.2f}  {LIMIT_PCT:>9.1f}")
        if total > LIMIT_PCT:
            failures.append(f"{rail}: {total:.3f}% over {LIMIT_PCT}%")
        for level_name, share in zip((first, second), parts):
            if share > LEVEL_SHARE_PCT:
                lines.append(f"note: {rail} at {level_name} takes {share:.3f}%, over its {LEVEL_SHARE_PCT}% share")
except Undecided as error:
    failures.append(f"cannot judge: {error}")

lines += [""] + [f"FAIL  {failure}" for failure in failures]
lines.append("ir total: " + ("FAIL" if failures else "pass"))
os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
with open(arguments.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
