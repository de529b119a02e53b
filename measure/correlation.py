# ============================================================================
# correlation.py: global route, final stage and sign-off slack by endpoint
# ============================================================================
# For each level, the worst setup endpoints at slow and hold endpoints at
# fast of the sign-off run, with the slack of each from the flow's
# global-route estimate, from the flow's final extraction and from sign-off.
# Sign-off's slack of every path end is read from its timing records
# (timing/func/CORNER/sta.tsv) and its worst slack from report.json, and the
# two must agree. The largest gap between the final stage and sign-off is
# taken over every sign-off endpoint. Any missing file, line that cannot be
# read or endpoint missing from a source fails the comparison.

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from sessions import MeasureError, read_summary

CHECKS = (("setup", "max", "slow", "slow_1p08V_125C"), ("hold", "min", "fast", "fast_1p32V_m40C"))
MAX_ROLES = {"setup", "recovery", "output setup"}
MIN_ROLES = {"hold", "removal", "output hold"}
AGREEMENT = 0.0000015


def read_lines(path):
    if not os.path.isfile(path):
        raise MeasureError(f"{path}: no such file")
    with open(path) as file:
        return file.read().splitlines()


def add_end(ends, path, number, side, role, slack, pin):
    if side not in ("max", "min") or role not in (MAX_ROLES if side == "max" else MIN_ROLES):
        raise MeasureError(f"{path}:{number}: cannot read side {side!r} and check {role!r}")
    try:
        value = float(slack)
    except ValueError:
        raise MeasureError(f"{path}:{number}: cannot read slack {slack!r}")
    if not pin:
        raise MeasureError(f"{path}:{number}: no endpoint")
    table = ends.setdefault(side, {})
    if pin not in table or value < table[pin][0]:
        table[pin] = (value, role)


# ---- flow sessions -----------------------------------------------------------
def read_session(folder, final):
    """{side: {endpoint: (slack, check)}} of one session of correlation.tcl."""
    if final:
        summary = read_summary(folder)
        if summary.get("unannotated") != "0":
            raise MeasureError(f"{folder}/summary.txt: {summary.get('unannotated')} drivers without parasitics")
    path = os.path.join(folder, "ends.tsv")
    ends = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise MeasureError(f"{path}:{number}: cannot read {line!r}")
        add_end(ends, path, number, *fields)
    if not ends:
        raise MeasureError(f"{path}: no path ends")
    return ends


# ---- sign-off ----------------------------------------------------------------
def read_signoff(folder):
    """Every path end of the sign-off run's functional mode, and its worst slacks."""
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        raise MeasureError(f"{report}: no such file")
    with open(report) as file:
        try:
            figures = json.load(file)["figures"]
        except (ValueError, KeyError):
            raise MeasureError(f"{report}: no figures")
    ends = {}
    for check, side, corner, directory in CHECKS:
        path = os.path.join(folder, "timing", "func", directory, "sta.tsv")
        found = {}
        for number, line in enumerate(read_lines(path), 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 7 or fields[3] not in ("0", "1"):
                raise MeasureError(f"{path}:{number}: cannot read {line!r}")
            if fields[1] == side:
                add_end(found, path, number, fields[1], fields[2], fields[4], fields[5])
        if side not in found:
            raise MeasureError(f"{path}: no {check} path ends")
        key = f"{check}_slack_func_{directory}_ns"
        if key not in figures:
            raise MeasureError(f"{report}: no figure {key}")
        worst = min(slack for slack, _ in found[side].values())
        if abs(worst - figures[key]) > AGREEMENT:
            raise MeasureError(f"{path}: worst {check} slack {worst:.6f} ns, report.json {figures[key]:.6f} ns")
        ends[side] = found[side]
    return ends


# ---- comparison --------------------------------------------------------------
def compare(level, sources, count):
    grt, final, signoff = sources
    lines = [f"{level}", "=" * len(level)]
    for check, side, corner, _ in CHECKS:
        reference = signoff[side]
        worst = sorted(reference, key=lambda pin: (reference[pin][0], pin))[:count]
        lines += ["", f"{check} at {corner}, the {len(worst)} worst endpoints of sign-off (ns)", "",
                  f"{'endpoint':<48} {'check':<12} {'grt':>8} {'final':>8} {'signoff':>8} {'grt-so':>8} {'fin-so':>8}"]
        for pin in worst:
            missing = [name for name, ends in (("global route", grt), ("final", final)) if pin not in ends.get(side, {})]
            if missing:
                raise MeasureError(f"{level}: {check} endpoint {pin} missing from {', '.join(missing)}")
            estimate, extracted, signed = grt[side][pin][0], final[side][pin][0], reference[pin][0]
            lines.append(f"{pin:<48} {reference[pin][1]:<12} {estimate:>8.3f} {extracted:>8.3f} {signed:>8.3f} "
                         f"{estimate - signed:>+8.3f} {extracted - signed:>+8.3f}")
        missing = sorted(set(reference) - set(final.get(side, {})))
        if missing:
            raise MeasureError(f"{level}: {len(missing)} {check} endpoints of sign-off missing from final, "
                               f"first {missing[0]}")
        gap, pin = max((abs(final[side][pin][0] - reference[pin][0]), pin) for pin in reference)
        lines += ["", f"Largest gap final - sign-off over {len(reference)} {check} endpoints: "
                      f"{final[side][pin][0] - reference[pin][0]:+.6f} ns at {pin}"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=GRT_SESSION,FINAL_SLOW_SESSION,FINAL_FAST_SESSION,SIGNOFF_FOLDER")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    text = []
    try:
        for item in arguments.level:
            name, _, folders = item.partition("=")
            folders = folders.split(",")
            if len(folders) != 4:
                raise MeasureError(f"--level {item}: four folders expected")
            grt = read_session(folders[0], final=False)
            final = {}
            for side, folder in (("max", folders[1]), ("min", folders[2])):
                ends = read_session(folder, final=True)
                if side not in ends:
                    raise MeasureError(f"{folder}/ends.tsv: no {side} path ends")
                final[side] = ends[side]
            signoff = read_signoff(folders[3])
            text += compare(name, (grt, final, signoff), arguments.count) + [""]
    except MeasureError as error:
        print(f"correlation: FAIL, {error}")
        sys.exit(1)
    with open(arguments.out, "w") as file:
        file.write("\n".join(text))
    print("\n".join(text))
    print(f"correlation: PASS ({len(arguments.level)} levels in {arguments.out})")


if __name__ == "__main__":
    main()
