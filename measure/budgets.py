# ============================================================================
# budgets.py: partition port budgets against flat slack
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import textwrap
import tomllib

sys.path.insert(0, os.path.dirname(__file__))
from sessions import MeasureError, number, parasitics_note, read_summary, read_table

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="name of the run whose databases are read")
parser.add_argument("--commit", required=True, help="commit that the run built")
parser.add_argument("--work", required=True, help="folder for the flat sessions")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--part-netlist", required=True)
parser.add_argument("--top-spef", action="append", default=[], help="CORNER=FILE")
parser.add_argument("--part-spef", action="append", default=[], help="CORNER=FILE")
parser.add_argument("--sta", default="sta")
parser.add_argument("--threads", default="2")
parser.add_argument("--reuse", action="store_true", help="judge the sessions already in --work")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
COPIES = ("u_part_w1", "u_part_w0", "u_part_e0", "u_part_e1")
SDC = {mode: f"constraints/dwe_part.{mode}.sdc" for mode in MODES}
CONFIG = "signoff/dwe_part.toml"
GENERATOR = "measure/budgets.py (make budgets)"

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# name, direction, partition pins, how the budget was derived
GROUPS = [
    ("fill", "in", ["inner_fill[*]"], "hop"),
    ("fill", "out", ["outer_fill[*]"], "hop"),
    ("result", "in", ["outer_res_data[*]", "outer_res_valid", "outer_res_last", "outer_res_source"], "hop"),
    ("result", "out", ["inner_res_data[*]", "inner_res_valid", "inner_res_last", "inner_res_source"], "hop"),
    ("credit", "in", ["inner_res_credit"], "hop"),
    ("credit", "out", ["outer_res_credit"], "hop"),
    ("reset", "in", ["rst_n"], "reset"),
    ("position", "in", ["position"], "position"),
    ("scan", "in", ["scan_en", "scan_in[*]"], "scan"),
    ("scan", "out", ["scan_out[*]"], "scan"),
]

DERIVATION = {
    "hop": "Half the period on each side of a hop, 8.51 / 2 rounded down, so that each side closes its "
           "ports without its neighbor. The minimum input delay of -0.45 ns is the hold budget of the "
           "top-to-inner hop, whose separate clock path is the longest (tap spread 0.10, port register "
           "offset 2 x 0.15, OCV 0.20, hold uncertainty 0.05, less 0.20 ns of clock to output and wire). "
           "Outputs carry a minimum of 0, so the padding is done once, on the receiving side.",
    "reset": "The top's distribution register drives it with no logic. Its buffer tree to about 1,650 "
             "registers, padded for removal, takes more than half the period inside, so the outside "
             "gets 3.00 ns. The minimum is the hop hold budget.",
    "position": "Tied in the top, so it carries no path in the assembled strip and never switches. It has "
                "no hold window, so its minimum equals its maximum, the hop's 4.25 ns (20.00 ns in the "
                "shift mode), and hold repair spends no cell on its cone.",
    "scan": "Held at its functional value in the functional mode, which times the ports against the "
            "hop budget. In the shift mode the chains get 16 ns in and out of the 40 ns period.",
}

# ----------------------------------------------------------------------------
# Flat session with the port groups
# ----------------------------------------------------------------------------
QUERY = r"""
# The flat session ends a non-functional mode with exit, which here only
# ends the sourced file, so that the port groups are timed after it.
rename exit session_exit
proc exit {args} { return -code return }
source measure/flat_session.tcl
rename exit {}
rename session_exit exit

set table [open $output/port_groups.tsv w]
puts $table "copy\tgroup\tdirection\tcheck\tpins\tpaths\tslack\tstartpoint\tendpoint"
foreach copy $copies {
  foreach {group direction patterns} $::env(BUDGET_GROUPS) {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $copy/ $pattern}]]
    foreach {check side} {setup max hold min} {
      set ends {}
      if {[llength $pins]} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
      }
      set worst ""
      foreach end $ends {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
      }
      if {$worst eq ""} {
        puts $table "$copy\t$group\t$direction\t$check\t[llength $pins]\t0\t-\t-\t-"
        continue
      }
      set start [get_full_name [lindex [[$worst path] pins] 0]]
      foreach pin [[$worst path] pins] {
        if {[get_property $pin is_register_clock]} { set start [get_full_name $pin]; break }
      }
      puts $table "$copy\t$group\t$direction\t$check\t[llength $pins]\t[llength $ends]\t[ns [$worst slack]]\t$start\t[get_full_name [$worst pin]]"
    }
  }
}
close $table
"""


def pairs(items, what):
    found = {}
    for item in items:
        key, _, value = item.partition("=")
        if not value:
            raise MeasureError(f"{what} '{item}' is not CORNER=FILE")
        found[key] = value
    return found


def same_extraction(first, second):
    """True if two SPEF files differ in nothing but their date line."""
    if first == second:
        return True
    with open(first) as one, open(second) as other:
        for line_one, line_other in zip(one, other):
            if line_one != line_other and not line_one.startswith("*DATE"):
                return False
        return one.readline() == other.readline() == ""


def run_session(mode, corner, folder, top_spef, part_spef):
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, MEASURE_MODE=mode, MEASURE_CORNER=corner, MEASURE_OUT=folder,
                       TOP_NETLIST=arguments.top_netlist, PART_NETLIST=arguments.part_netlist,
                       TOP_SPEF=top_spef, PART_SPEF=part_spef, PARASITICS_KIND="extracted",
                       BUDGET_GROUPS=" ".join(f"{name} {direction} {{{' '.join(pins)}}}"
                                              for name, direction, pins, _ in GROUPS))
    for stale in ("summary.txt", "port_groups.tsv"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    print(f"budgets: flat session {mode} {corner} in {folder}", flush=True)
    with open(os.path.join(folder, "session.log"), "w") as log:
        result = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-threads", arguments.threads],
                                input=QUERY, text=True, stdout=log, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        raise MeasureError(f"flat session {mode} {corner} failed, see {folder}/session.log")


# ----------------------------------------------------------------------------
# Budgets from the constraints
# ----------------------------------------------------------------------------
def sdc_commands(path):
    """Logical lines of an SDC, with continued brackets and braces joined."""
    lines, pending = [], ""
    with open(path) as file:
        for raw in file:
            text = raw.split("#", 1)[0] if not pending else raw
            pending = f"{pending} {text.strip()}" if pending else text.strip()
            if pending.count("[") == pending.count("]") and pending.count("{") == pending.count("}"):
                if pending:
                    lines.append(pending)
                pending = ""
    return lines


def port_patterns(text, variables):
    text = text.strip()
    if text.startswith("$"):
        return variables[text[1:]]
    match = re.fullmatch(r"\[get_ports\s+\{?(.*?)\}?\]", text)
    if not match:
        raise MeasureError(f"cannot read the ports of '{text}'")
    return match.group(1).split()


def sdc_budgets(path):
    """{(kind, side, port pattern): ns}, the last command of each kind winning."""
    variables, budgets = {}, {}
    for line in sdc_commands(path):
        match = re.fullmatch(r"set\s+(\w+)\s+\[get_ports\s+\{(.*)\}\]", line)
        if match:
            variables[match.group(1)] = match.group(2).split()
            continue
        match = re.fullmatch(r"(set_input_delay|set_output_delay)\s+\{\*\}\$outside\s+-(min|max)\s+(\S+)\s+(.*)",
                             line)
        if match:
            kind = "in" if match.group(1) == "set_input_delay" else "out"
            for pattern in port_patterns(match.group(4), variables):
                budgets[(kind, match.group(2), pattern)] = number(match.group(3), f"{path}: {line}")
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            raise MeasureError(f"{path}: unread delay command '{line}'")
        match = re.fullmatch(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]", line)
        if match:
            budgets[("case", "", match.group(2))] = match.group(1)
    return budgets


def budget_of(budgets, direction, side, pins):
    """One value for the group's ports, or an error where they differ."""
    values = set()
    for pin in pins:
        found = [value for (kind, which, pattern), value in budgets.items()
                 if kind == direction and which == side and fnmatch.fnmatchcase(pin, pattern.replace("[", "[[]"))]
        if len(found) != 1:
            raise MeasureError(f"{len(found)} {direction} {side} delays match {pin}")
        values.add(found[0])
    if len(values) != 1:
        raise MeasureError(f"ports {pins} have different {direction} {side} delays {sorted(values)}")
    return values.pop()


def held_value(budgets, pins):
    held = [budgets[("case", "", pin)] for pin in pins if ("case", "", pin) in budgets]
    return held[0] if held else None


def port_entry(config, mode, name):
    """The [[timing.port]] entry that binds the port, the first that matches."""
    for entry in config.get("timing", {}).get("port", []):
        if mode in entry.get("modes", MODES) and fnmatch.fnmatchcase(name, entry["name"]):
            return entry
    raise MeasureError(f"{CONFIG}: no [[timing.port]] entry for {name} in {mode}")


def example_port(pins):
    return pins[0].replace("[*]", "[0]")


def ns(value):
    return f"{value:.2f}"


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def rst_table(header, rows, wrap=None):
    """Simple table; the column named in wrap is folded onto continuation lines."""
    if wrap is not None:
        column, width = wrap
        folded = []
        for row in rows:
            lines = textwrap.wrap(str(row[column]), width) or [""]
            folded.append(row[:column] + [lines[0]] + row[column + 1:])
            folded += [[""] * column + [line] + [""] * (len(row) - column - 1) for line in lines[1:]]
        rows = folded
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule, ""]


def title(text, mark):
    return [text, mark * len(text), ""]


def slack_cell(row):
    if row is None:
        return "missing"
    if row["paths"] == "0":
        return "none"
    return f"{number(row['slack'], row['copy'] + ' ' + row['group']):.3f}"


failures = []
text = []
try:
    top_spef = pairs(arguments.top_spef, "--top-spef")
    part_spef = pairs(arguments.part_spef, "--part-spef")
    for corner in CORNERS:
        if corner not in top_spef or corner not in part_spef:
            raise MeasureError(f"no SPEF given for the {corner} corner")

    config = tomllib.load(open(CONFIG, "rb"))
    budgets = {mode: sdc_budgets(SDC[mode]) for mode in MODES}

    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = os.path.join(arguments.work, f"{mode}_{corner}")
            if not arguments.reuse:
                run_session(mode, corner, folder, top_spef[corner], part_spef[corner])
            summary = read_summary(folder)
            parasitics_note(summary, True)
            rows = read_table(folder, "port_groups.tsv")
            found = {(row["copy"], row["group"], row["direction"], row["check"]): row for row in rows}
            for copy in COPIES:
                for name, direction, pins, _ in GROUPS:
                    for check in ("setup", "hold"):
                        if (copy, name, direction, check) not in found:
                            raise MeasureError(f"{folder}/port_groups.tsv: no {check} row for {copy} {name} {direction}")
            sessions[(mode, corner)] = (summary, found)

    text += [
        "..",
        "   " + "=" * 75,
        "   budgets.rst: partition port budgets of run " + arguments.run,
        "   " + "=" * 75,
        "",
        f"   Generated by {GENERATOR} from the partition's constraints,",
        f"   its sign-off configuration and flat sessions on the routed netlists and",
        f"   extracted parasitics of run {arguments.run} (commit {arguments.commit}).",
        "   Not edited by hand.",
        "",
    ]
    text += title("Partition port budgets", "=")
    text += [
        "Every port budget of ``dwe_part`` is counted from the mean clock arrival at the",
        "partition's own registers, so one set of budgets serves all four copies. The",
        "budgets are set in the partition's constraints for each mode and are the same",
        "at the slow and the fast corner. Sign-off holds each copy to them at both",
        "corners, and the flat sessions below time the four placements together. The",
        "derivation is in sections 7.2 and 7.3 of the Alfreton-DWE specification.",
        "",
    ]

    text += title("1 Budgets", "-")
    text += ["The budgets of each port group are in the following table, in ns. A held",
             "port is fixed by case analysis in that mode. The bound is the specification's,",
             "from the partition's sign-off configuration: the minimum delay may be no",
             "larger and the maximum no smaller.", ""]
    rows = []
    for mode in MODES:
        for name, direction, pins, _ in GROUPS:
            held = held_value(budgets[mode], pins)
            entry = port_entry(config, mode, example_port(pins))
            bound = entry.get("input_ns" if direction == "in" else "output_ns")
            if bound is None:
                raise MeasureError(f"{CONFIG}: {entry['name']} has no {direction}put bound in {mode}")
            minimum = budget_of(budgets[mode], direction, "min", pins)
            maximum = budget_of(budgets[mode], direction, "max", pins)
            if minimum > bound[0] or maximum < bound[1]:
                failures.append(f"{mode} {name} {direction}: budget {minimum} .. {maximum} outside the bound {bound}")
            note = f"held at {held}" if held is not None and len(pins) == 1 else ""
            if held is not None and len(pins) > 1:
                note = f"``{next(pin for pin in pins if ('case', '', pin) in budgets[mode])}`` held at {held}"
            rows.append([f"``{mode}``", name, direction, ", ".join(f"``{pin}``" for pin in pins),
                         ns(minimum), ns(maximum), f"{ns(bound[0])} / {ns(bound[1])}", note])
    text += rst_table(["Mode", "Group", "Dir", "Ports", "Min", "Max", "Bound min / max", "Note"], rows)

    text += title("2 Derivation", "-")
    text += ["The reason for each budget is in the following table.", ""]
    kinds = {}
    for name, _, _, kind in GROUPS:
        names = kinds.setdefault(kind, [])
        if name not in names:
            names.append(name)
    text += rst_table(["Groups", "Derivation"], [[", ".join(names), DERIVATION[kind]] for kind, names in kinds.items()],
                      wrap=(1, 78))

    text += title("3 Flat slack in the four placements", "-")
    summary = sessions[("func", "slow")][0]
    text += [
        "Each session times the top's netlist with the partition's netlist linked into",
        "all four copies, with the top's SDC of the mode, propagated clocks and 5% OCV.",
        "The slack of a group is the worst over every path through the copy's pins of",
        "that group, so a hop's path appears at the output of one copy and at the input",
        "of the next. ``u_part_w1`` and ``u_part_w0`` are placed MY. \"none\" means that",
        "no timed path crosses the group: the outer copies' outer edges are tied or open,",
        "``position`` is tied, and scan data into a partition is cut in the functional",
        "mode. Slack is in ns.",
        "",
        f"Netlists: ``{summary.get('top_netlist')}`` and ``{summary.get('part_netlist')}``.",
        "",
    ]
    if all(same_extraction(spefs["slow"], spefs["fast"]) for spefs in (top_spef, part_spef)):
        text += ["The slow and fast sessions read the same nominal extraction at both levels, so",
                 "the fast corner differs from the slow one in its cell libraries only.", ""]
    section = 0
    for mode in MODES:
        for corner in CORNERS:
            section += 1
            summary, found = sessions[(mode, corner)]
            text += title(f"3.{section} Mode {mode}, {corner} corner", "~")
            text += [f"The worst slack of each group in mode ``{mode}`` at the {corner} corner is in the",
                     "following table.",
                     f"Parasitics: {parasitics_note(summary, True)} ({summary.get('parasitics', '')}).", ""]
            header = ["Group", "Dir"] + [f"{copy[7:]} {check}" for copy in COPIES for check in ("setup", "hold")]
            rows = []
            for name, direction, pins, _ in GROUPS:
                row = [name, direction]
                for copy in COPIES:
                    for check in ("setup", "hold"):
                        cell = found[(copy, name, direction, check)]
                        row.append(slack_cell(cell))
                        if cell["paths"] != "0" and number(cell["slack"], copy) < 0:
                            failures.append(f"{mode} {corner} {copy} {name} {direction}: {check} slack "
                                            f"{cell['slack']} ns at {cell['endpoint']}")
                rows.append(row)
            text += rst_table(header, rows)

    text += title("4 Worst paths", "-")
    text += ["The path behind the worst slack of each group over all placements, modes and",
             "corners is in the following table. The startpoint is the launching register's",
             "clock pin, or a port.", ""]
    rows = []
    for name, direction, pins, _ in GROUPS:
        for check in ("setup", "hold"):
            worst = None
            for (mode, corner), (_, found) in sessions.items():
                for copy in COPIES:
                    cell = found[(copy, name, direction, check)]
                    if cell["paths"] == "0":
                        continue
                    value = number(cell["slack"], copy)
                    if worst is None or value < worst[0]:
                        worst = (value, mode, corner, copy, cell["startpoint"], cell["endpoint"])
            if worst is None:
                rows.append([name, direction, check, "none", "", "", "", ""])
                continue
            value, mode, corner, copy, start, end = worst
            rows.append([name, direction, check, f"{value:.3f}", f"{mode} {corner}", copy[7:],
                         f"``{start}``", f"``{end}``"])
    text += rst_table(["Group", "Dir", "Check", "Slack", "Session", "Copy", "Startpoint", "Endpoint"], rows)

    if failures:
        text += title("5 Misses", "-")
        text += ["The following misses were found in this run.", ""]
        text += [f"* {failure}" for failure in failures] + [""]
except (MeasureError, OSError, tomllib.TOMLDecodeError) as error:
    failures.append(f"cannot judge: {error}")

if text and not any(failure.startswith("cannot judge") for failure in failures):
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as file:
        file.write("\n".join(text).rstrip() + "\n")
    print(f"budgets: wrote {arguments.out}")
for failure in failures:
    print(f"FAIL  {failure}")
print("budgets: " + ("FAIL" if failures else "pass"))
sys.exit(1 if failures else 0)
