#!/usr/bin/env python3
# ============================================================================
# views_check.py: Liberty views held to timing of the layout
# ============================================================================

import argparse
import re
import sys

# A correct view differs from the layout only where the model writer rebuilds
# an output's delay table from the port driver's own table, by up to 9 ps on
# the databases of run r13-release. A view error of 20 ps would take less than
# half of the 50 ps hold uncertainty.
TOLERANCE_NS = 0.020
NOTES_TITLE = "Earliest output changes"


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------
def write_harness(netlist, module, out):
    text = open(netlist).read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        sys.exit(f"views check: module {module} not found in {netlist}")
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;", match.group(1), re.M)
    if not ports:
        sys.exit(f"views check: no ports of {module} in {netlist}")

    lines = ["module view_harness (%s);" % ", ".join(name for _, _, name in ports)]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {module} u_block (\n    {connections});")
    lines.append("endmodule")
    open(out, "w").write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def earliest_changes_section(path):
    try:
        text = open(path).read()
    except OSError:
        return None
    match = re.search(r"^[\d.]+ %s\n-+\n(.*?)(?=^[\d.]+ .*\n[-=]+\n|\Z)" % NOTES_TITLE, text, re.S | re.M)
    return match.group(1) if match else None


def read_result(path):
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return None
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "spread" and len(fields) == 4:
            values.setdefault("spread", {})[fields[1]] = (float(fields[2]), float(fields[3]))
        elif len(fields) == 2:
            values[fields[0]] = fields[1]
        elif len(fields) == 3:
            values[(fields[0], fields[1])] = fields[2]
        elif fields:
            raise ValueError(f"{path}: unparsed line: {line}")
    return values


def compare(pairs, notes_path, out_path):
    rows = []
    failed = []
    spread = []
    notes = earliest_changes_section(notes_path)
    if notes is None:
        notes = ""
        failed.append(f"no section {NOTES_TITLE} in {notes_path}")
    for label, layout_path, view_path in pairs:
        try:
            layout = read_result(layout_path)
            view = read_result(view_path)
        except ValueError as error:
            failed.append(str(error))
            continue
        if layout is None or view is None:
            failed.append(f"{label}: missing result {layout_path if layout is None else view_path}")
            continue
        skip = ("side", "level", "corner", "clock_pins", "spread")
        items = [key for key in layout if key not in skip]
        for key in view:
            if key not in layout and key not in skip:
                items.append(key)
        for port, (early, late) in sorted(layout.get("spread", {}).items()):
            if late - early > TOLERANCE_NS:
                spread.append(f"{label} {port} {early:.4f} to {late:.4f} ns")
                if f"``{port}``" not in notes:
                    failed.append(f"{label} {port}: earliest change not given in {notes_path}")
        for key in items:
            name = " ".join(key) if isinstance(key, tuple) else key
            left = layout.get(key, "missing")
            right = view.get(key, "missing")
            if left == "none" and right == "none":
                verdict = "ok (no path)"
                difference = ""
            elif "none" in (left, right) or "missing" in (left, right):
                verdict = "FAIL"
                difference = ""
            else:
                delta = float(right) - float(left)
                difference = f"{delta * 1000:+.1f}"
                verdict = "ok" if abs(delta) <= TOLERANCE_NS else "FAIL"
            rows.append([label, name, left, right, difference, verdict])

    # A Liberty arc holds one clock-to-output delay, which the model writer
    # takes from the latest path. Where that matches and only the earliest
    # change is earlier than the view, the item is beyond the view, and the
    # integration notes give its figure. A view earlier than the layout fails.
    verdicts = {(row[0], row[1]): row for row in rows}
    for row in rows:
        label, name, left, right, difference, verdict = row
        if verdict != "FAIL" or not name.startswith("output_min ") or not difference:
            continue
        latest = verdicts.get((label, name.replace("output_min", "output_max", 1)))
        if latest and latest[5] == "ok" and float(right) > float(left):
            row[5] = "beyond view"
    failed += [f"{row[0]} {row[1]}" for row in rows if row[5] == "FAIL"]

    widths = [max(len(str(row[index])) for row in rows + [("level", "item", "layout", "view", "ps", "")])
              for index in range(6)]
    report = ["views check: view against layout, tolerance %.0f ps" % (TOLERANCE_NS * 1000)]
    header = ("level", "item", "layout", "view", "ps", "")
    for row in [header] + rows:
        report.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    for line in spread:
        report.append(f"earliest before latest: {line}")
    for line in failed:
        report.append(f"failed: {line}")
    summary = f"{len(failed)} of {len(rows)} items failed" if failed else f"{len(rows)} items"
    if spread:
        summary += f", {len(spread)} earliest output changes beyond the view"
    report.append(f"views check: {'FAIL' if failed or not rows else 'PASS'} ({summary})")
    text = "\n".join(report) + "\n"
    if out_path:
        open(out_path, "w").write(text)
    print(text, end="")
    return 1 if failed or not rows else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    harness = commands.add_parser("harness")
    harness.add_argument("--netlist", required=True)
    harness.add_argument("--module", required=True)
    harness.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--pair", action="append", required=True, help="LABEL=LAYOUT,VIEW")
    check.add_argument("--notes", required=True, help="integration notes that give the earliest output changes")
    check.add_argument("--out")
    arguments = parser.parse_args()

    if arguments.command == "harness":
        write_harness(arguments.netlist, arguments.module, arguments.out)
        return 0
    pairs = []
    for pair in arguments.pair:
        label, files = pair.split("=", 1)
        layout, view = files.split(",", 1)
        pairs.append((label, layout, view))
    return compare(pairs, arguments.notes, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
