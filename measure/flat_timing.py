# ============================================================================
# flat_timing.py: setup and hold slack of the flat sessions
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from sessions import MeasureError, number, parasitics_note, parse_sessions, read_summary

parser = argparse.ArgumentParser()
parser.add_argument("--session", action="append", default=[], help="MODE_CORNER=FOLDER")
parser.add_argument("--require-extracted", action="store_true")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lines = []
failures = []
try:
    sessions = parse_sessions(arguments.session)
    if not sessions:
        raise MeasureError("no session given")
    lines.append(f"{'Session':<12}  {'Setup WNS':>9}  {'TNS':>10}  {'Fails':>6}  "
                 f"{'Hold WNS':>9}  {'TNS':>10}  {'Fails':>6}  Parasitics")
    for name, folder in sessions:
        summary = read_summary(folder)
        note = parasitics_note(summary, arguments.require_extracted)
        values = {key: number(summary.get(key, ""), f"{folder} {key}")
                  for key in ("setup_wns", "setup_tns", "setup_fails", "hold_wns", "hold_tns", "hold_fails")}
        lines.append(f"{name:<12}  {values['setup_wns']:>9.3f}  {values['setup_tns']:>10.3f}  "
                     f"{values['setup_fails']:>6.0f}  {values['hold_wns']:>9.3f}  {values['hold_tns']:>10.3f}  "
                     f"{values['hold_fails']:>6.0f}  {note}")
        for check in ("setup", "hold"):
            if values[f"{check}_wns"] < 0 or values[f"{check}_fails"] > 0:
                failures.append(f"{name}: {check} WNS {values[check + '_wns']:.3f} ns, "
                                f"{values[check + '_fails']:.0f} failing endpoints "
                                f"(paths in {folder}/paths_{check}.rpt)")
    lines.append("")
    lines += [f"{name} parasitics: {read_summary(folder)['parasitics']}" for name, folder in sessions]
except MeasureError as error:
    failures.append(f"cannot judge: {error}")

lines.append("")
lines += [f"FAIL  {failure}" for failure in failures]
lines.append("flat timing: " + ("FAIL" if failures else "pass") + " (slack in ns)")
os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
with open(arguments.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
