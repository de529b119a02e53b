# ============================================================================
# worst_paths.py: worst setup and hold paths, read arc by arc
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from sessions import MeasureError, number, read_summary

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SIGNOFF_TOLERANCE = 0.005
ENDPOINT_COUNT = 8
PATH_COUNT = 10

NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([v^])\s+(\S+)\s+\((\S+)\)$")
LABEL_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[v^]\s+)?([a-z_][a-z_ ()]*)$")
TOTAL_LINE = re.compile(rf"^\s*({NUMBER})\s+data (arrival|required) time$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
HEADER_LINE = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
EDGE_LABEL = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CAPTURE_LABELS = {"clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
                  "library recovery time", "library removal time", "clock gating setup time",
                  "clock gating hold time", "output external delay", "max_delay", "min_delay"}
LAUNCH_LABELS = {"clock source latency", "input external delay"}
COLUMNS = "Fanout       Cap      Slew     Delay      Time   Description"
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
PARTITION_CELL = "dwe_part"


# ---- report reading --------------------------------------------------------
def read_lines(path):
    if not os.path.isfile(path):
        raise MeasureError(f"{path}: no such file")
    with open(path) as file:
        return file.read().splitlines()


def entry(line):
    """One timing line as a dictionary, or None for a line that is no arc or label."""
    match = PIN_LINE.match(line)
    if match:
        fanout, _, slew, delay, time, edge, pin, cell = match.groups()
        return {"kind": "pin", "driver": fanout is not None, "delay": float(delay), "time": float(time),
                "pin": pin, "cell": cell}
    match = LABEL_LINE.match(line)
    if match:
        delay, time, label = match.groups()
        label = label.strip()
        if not (EDGE_LABEL.match(label) or label in CAPTURE_LABELS or label in LAUNCH_LABELS):
            return None
        return {"kind": "label", "delay": float(delay), "time": float(time), "label": label}
    return None


def read_paths(path):
    lines = read_lines(path)
    paths = []
    current = None
    state = "between"
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        text = line.strip()
        if state == "between":
            if not text:
                continue
            match = HEADER_LINE.match(line)
            if not match or match.group(1) != "Startpoint":
                raise MeasureError(f"{where}: unparsed line '{line}'")
            current = {"start": match.group(2), "start_kind": match.group(3) or "", "launch": [], "capture": []}
            state = "header"
        elif state == "header":
            match = HEADER_LINE.match(line)
            if match and match.group(1) == "Endpoint":
                current["end_kind"] = match.group(3) or ""
            elif text.startswith("Path Group: "):
                current["group"] = text[len("Path Group: "):]
            elif text.startswith("Path Type: "):
                current["type"] = text[len("Path Type: "):]
            elif text == COLUMNS:
                state = "columns"
            elif text:
                raise MeasureError(f"{where}: unparsed line '{line}'")
        elif state == "columns":
            if not re.fullmatch(r"-+", text):
                raise MeasureError(f"{where}: unparsed line '{line}'")
            state = "launch"
        elif state in ("launch", "capture"):
            total = TOTAL_LINE.match(line)
            if total and state == "launch" and total.group(2) == "arrival":
                current["arrival"] = float(total.group(1))
                state = "gap"
                continue
            if total and state == "capture" and total.group(2) == "required":
                current["required"] = float(total.group(1))
                state = "summary"
                continue
            item = entry(line)
            if item is None:
                raise MeasureError(f"{where}: unparsed line '{line}'")
            current[state].append(item)
        elif state == "gap":
            if text:
                raise MeasureError(f"{where}: unparsed line '{line}'")
            state = "capture"
        elif state == "summary":
            slack = SLACK_LINE.match(line)
            if slack:
                current["slack"] = float(slack.group(1))
                current["met"] = slack.group(2) == "MET"
                paths.append(current)
                state = "between"
            elif not (re.fullmatch(r"-+", text) or TOTAL_LINE.match(line)):
                raise MeasureError(f"{where}: unparsed line '{line}'")
    if state != "between":
        raise MeasureError(f"{path}: the report ends inside a path")
    if not paths:
        raise MeasureError(f"{path}: the report holds no path")
    for item in paths:
        for key in ("group", "type", "arrival", "required"):
            if key not in item:
                raise MeasureError(f"{path}: the path from {item['start']} has no {key}")
    return paths


def read_endpoints(path):
    lines = read_lines(path)
    if not lines or lines[0] != "slack\tstartpoint\tendpoint":
        raise MeasureError(f"{path}: no table header")
    endpoints = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3 or not all(fields):
            raise MeasureError(f"{path}:{line_number}: unparsed line '{line}'")
        endpoints.append((number(fields[0], f"{path}:{line_number}"), fields[1], fields[2]))
    if not endpoints:
        raise MeasureError(f"{path}: the table holds no endpoint")
    return endpoints


def signoff_slack(folder, check, corner):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise MeasureError(f"{path}: no such file, so sign-off's slack cannot be compared")
    with open(path) as file:
        figures = json.load(file).get("figures", {})
    key = f"{check}_slack_func_{CORNERS[corner]}_ns"
    if key not in figures:
        raise MeasureError(f"{path}: no figure {key}")
    return number(str(figures[key]), f"{path} {key}")


# ---- path analysis ---------------------------------------------------------
def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def arc_class(item):
    if item["cell"] == "in":
        return "input drive"
    if item["cell"] == "out" or not item["driver"]:
        return "wire"
    if SRAM_CELL.match(item["cell"]):
        return "SRAM"
    if item["cell"] == PARTITION_CELL:
        return "partition"
    return "cell"


def analyse(path, where):
    launch = path["launch"]
    edges = [item for item in launch if item["kind"] == "label" and EDGE_LABEL.match(item["label"])]
    launch_edge = edges[0]["time"] if edges else None
    external = [index for index, item in enumerate(launch) if item.get("label") == "input external delay"]
    external_delay = None
    launch_latency = None
    if external:
        index = external[0]
        external_delay = launch[index]["delay"]
        start_time = launch[index]["time"]
        clock_pins = [item for item in launch[:index] if item["kind"] == "pin"]
        launch_pin = clock_pins[-1]["pin"] if clock_pins else None
        if clock_pins and launch_edge is not None:
            launch_latency = clock_pins[-1]["time"] - launch_edge
        start_cell = None
    else:
        found = [index for index, item in enumerate(launch)
                 if item["kind"] == "pin" and instance(item["pin"]) == path["start"]]
        if not found:
            raise MeasureError(f"{where}: no clock pin of startpoint {path['start']} in the path")
        index = found[0]
        start_time = launch[index]["time"]
        start_cell = launch[index]["cell"]
        launch_pin = launch[index]["pin"]
        if launch_edge is None:
            raise MeasureError(f"{where}: startpoint {path['start']} has no launch clock edge")
        launch_latency = start_time - launch_edge
    data = launch[index + 1:]
    if not data or any(item["kind"] != "pin" for item in data):
        raise MeasureError(f"{where}: the data path of {path['start']} is empty or holds a label")

    shares = {"cell": 0.0, "wire": 0.0, "SRAM": 0.0, "partition": 0.0, "input drive": 0.0}
    depth = 0
    buffers = 0
    run = 0
    longest_run = 0
    launch_delay = None
    for item in data:
        kind = arc_class(item)
        shares[kind] += item["delay"]
        if item["driver"] and instance(item["pin"]) == path["start"] and launch_delay is None:
            launch_delay = item["delay"]
        elif kind == "cell":
            depth += 1
            buffered = bool(BUFFER_CELL.match(item["cell"]))
            buffers += buffered
            run = run + 1 if buffered else 0
            longest_run = max(longest_run, run)
    data_delay = path["arrival"] - start_time
    if abs(sum(shares.values()) - data_delay) > 0.0001 * len(data) + 0.0002:
        raise MeasureError(f"{where}: arcs add to {sum(shares.values()):.4f} ns against a data path of "
                           f"{data_delay:.4f} ns")

    capture = path["capture"]
    edges = [item for item in capture if item["kind"] == "label" and EDGE_LABEL.match(item["label"])]
    pins = [item for item in capture if item["kind"] == "pin"]
    capture_latency = pins[-1]["time"] - edges[0]["time"] if edges and pins else None
    labels = {item["label"]: item["delay"] for item in capture if item["kind"] == "label"}
    return {"start_time": start_time, "start_cell": start_cell, "external_delay": external_delay,
            "launch_pin": launch_pin, "launch_delay": launch_delay,
            "data_delay": data_delay, "shares": shares, "depth": depth, "buffers": buffers,
            "longest_run": longest_run,
            "end_pin": data[-1]["pin"], "end_cell": data[-1]["cell"], "launch_latency": launch_latency,
            "capture_latency": capture_latency, "capture_pin": pins[-1]["pin"] if pins else None,
            "pessimism": labels.get("clock reconvergence pessimism"), "labels": labels}


# ---- summary ---------------------------------------------------------------
def ns(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.3f} ns" if signed else f"{value:.3f} ns"


CAPTURE_CHECKS = ("library setup time", "library hold time", "library recovery time", "library removal time",
                  "clock gating setup time", "clock gating hold time", "output external delay", "max_delay",
                  "min_delay")


def describe(title, path, facts):
    shares = facts["shares"]
    total = facts["data_delay"]
    share_text = ", ".join(f"{kind} {value:.3f} ns ({100 * value / total:.1f}%)"
                           for kind, value in shares.items() if value or kind in ("cell", "wire", "SRAM"))
    if facts["start_cell"]:
        launch = f"clock to output of {facts['start_cell']}, {ns(facts['launch_delay'])}"
    else:
        launch = f"input port, external delay {ns(facts['external_delay'])}"
    checks = [f"{label} {ns(facts['labels'][label], True)}" for label in CAPTURE_CHECKS if label in facts["labels"]]
    reference = " (port budget reference)"
    launch_at = facts["launch_pin"] or "-"
    if not facts["start_cell"] and facts["launch_pin"]:
        launch_at += reference
    capture_at = facts["capture_pin"] or "-"
    if facts["end_cell"] == "out" and facts["capture_pin"]:
        capture_at += reference
    skew = (facts["capture_latency"] - facts["launch_latency"]
            if facts["capture_latency"] is not None and facts["launch_latency"] is not None else None)
    start = path["start"] + (f" ({path['start_kind']})" if path["start_kind"] else "")
    rows = [
        ("Slack", f"{ns(path['slack'], True)} ({'met' if path['met'] else 'VIOLATED'})"),
        ("Path group", path["group"]),
        ("Startpoint", start),
        ("Endpoint", f"{facts['end_pin']} ({facts['end_cell']})"),
        ("Launch", launch),
        ("Capture", ", ".join(checks) or "-"),
        ("Logic depth", f"{facts['depth']} cells after the launch point, {facts['buffers']} of them buffers, "
                        f"inverters or delay cells"),
        ("Data arrival", f"{ns(path['arrival'])}, of which {ns(total)} after the launch point at "
                         f"{ns(facts['start_time'])}"),
        ("Data path shares", share_text),
        ("Launch latency", f"{ns(facts['launch_latency'])} at {launch_at}"),
        ("Capture latency", f"{ns(facts['capture_latency'])} at {capture_at}"),
        ("Clock skew", f"{ns(skew, True)} (capture less launch), reconvergence pessimism "
                       f"{ns(facts['pessimism'])}"),
    ]
    return [title] + [f"  {label:<18} {value}" for label, value in rows]


def summarize(folder, signoff, notes, overview):
    session = read_summary(folder)
    name = session.get("level")
    if name not in signoff:
        raise MeasureError(f"{folder}: no sign-off folder given for level '{name}'")
    signoff_folder = signoff[name]
    check = session.get("check")
    corner = session.get("corner")
    if check not in ("setup", "hold") or corner not in CORNERS:
        raise MeasureError(f"{folder}: check '{check}' or corner '{corner}' is not known")
    worst = number(session.get("worst_slack", ""), f"{folder} worst_slack")
    paths = read_paths(os.path.join(folder, "paths.rpt"))
    for path in paths:
        if path["type"] != {"setup": "max", "hold": "min"}[check]:
            raise MeasureError(f"{folder}/paths.rpt: a {path['type']} path in a {check} session")
    paths.sort(key=lambda path: path["slack"])
    first = paths[0]
    if abs(first["slack"] - worst) > 0.0001:
        raise MeasureError(f"{folder}/paths.rpt: worst path {first['slack']:.4f} ns against the "
                           f"session's worst slack {worst:.4f} ns")

    lines = [f"{name} {check}, {corner} corner ({folder})", ""]
    first_facts = analyse(first, f"{folder}/paths.rpt")
    lines += describe("Worst path", first, first_facts)
    for other in paths[1:]:
        lines.append(f"  {'Group ' + other['group']:<18} {ns(other['slack'], True)}, {other['start']} to "
                     f"{analyse(other, f'{folder}/paths.rpt')['end_pin']}")

    reference = signoff_slack(signoff_folder, check, corner)
    difference = worst - reference
    lines.append(f"  {'Sign-off':<18} {ns(reference, True)} ({signoff_folder}/report.json), "
                 f"difference {1000 * difference:+.1f} ps")
    overview.append(f"{name:<10} {check:<6} {corner:<6} {worst:>+11.4f} {reference:>+14.4f} "
                    f"{1000 * difference:>+16.1f}  {first['start']} to {first_facts['end_pin']}")
    if abs(difference) > SIGNOFF_TOLERANCE:
        notes.append(f"{name} {check} {corner}: worst slack {worst:+.4f} ns differs from sign-off's "
                     f"{reference:+.4f} ns by {1000 * difference:+.1f} ps")

    if session.get("srams", "0") != "0":
        sram_paths = read_paths(os.path.join(folder, "sram.rpt"))
        title = "Worst path from an SRAM" if check == "setup" else "Worst path into an SRAM"
        sram = sram_paths[0]
        facts = analyse(sram, f"{folder}/sram.rpt")
        lines.append("")
        if (sram["start"], facts["end_pin"], sram["slack"]) == (first["start"], first_facts["end_pin"], first["slack"]):
            lines.append(f"{title}: the worst path above")
        else:
            lines += describe(title, sram, facts)

    endpoints = sorted(read_endpoints(os.path.join(folder, "endpoints.tsv")))
    lines += ["", "  Worst endpoints (slack, startpoint, endpoint)"]
    seen = set()
    for slack, start, end in endpoints:
        if end in seen:
            continue
        seen.add(end)
        lines.append(f"    {slack:+8.4f}  {start:<40} {end}")
        if len(seen) == ENDPOINT_COUNT:
            break
    # the worst path to each of the worst endpoints, with its depth
    ends = sorted(read_paths(os.path.join(folder, "ends.rpt")), key=lambda path: path["slack"])
    lines += ["", f"  Worst paths, one for each endpoint (slack, cells, buffers, inverters and delay cells, "
                  f"longest run of them in series, startpoint, endpoint)"]
    listed = set()
    for path in ends:
        facts = analyse(path, f"{folder}/ends.rpt")
        if facts["end_pin"] in listed:
            continue
        listed.add(facts["end_pin"])
        lines.append(f"    {path['slack']:+8.4f}  {facts['depth']:>3} {facts['buffers']:>3} {facts['longest_run']:>3}  "
                     f"{path['start']:<40} {facts['end_pin']}")
        if len(listed) == PATH_COUNT:
            break
    if abs(ends[0]["slack"] - worst) > 0.0001:
        raise MeasureError(f"{folder}/ends.rpt: worst path {ends[0]['slack']:.4f} ns against the "
                           f"session's worst slack {worst:.4f} ns")

    unannotated = number(session.get("unannotated", ""), f"{folder} unannotated")
    if unannotated:
        raise MeasureError(f"{folder}: {unannotated:.0f} drivers with loads have no parasitics in {session['spef']}")
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("--session", action="append", default=[], help="folder of one session")
parser.add_argument("--signoff", action="append", default=[], help="LEVEL=FOLDER of its sign-off run")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lines = []
notes = []
failures = []
overview = [f"{'Level':<10} {'Check':<6} {'Corner':<6} {'Slack (ns)':>11} {'Sign-off (ns)':>14} "
            f"{'Difference (ps)':>16}  Worst path"]
try:
    signoff = dict(argument.split("=", 1) for argument in arguments.signoff if "=" in argument)
    if len(signoff) != len(arguments.signoff):
        raise MeasureError("a --signoff argument is not LEVEL=FOLDER")
    if not arguments.session:
        raise MeasureError("no session given")
    for folder in arguments.session:
        lines += summarize(folder, signoff, notes, overview) + [""]
except MeasureError as error:
    failures.append(f"cannot judge: {error}")

lines = overview + [""] + lines
lines += [f"NOTE  {note}" for note in notes]
lines += [f"FAIL  {failure}" for failure in failures]
lines.append("worst paths: " + ("FAIL" if failures else "pass") + " (slack in ns, setup at slow, hold at fast)")
os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
with open(arguments.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
