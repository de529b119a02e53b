# ============================================================================
# path_correlation.py: one setup path timed from two extractions, stage by stage
# ============================================================================
# Reads the reports that path_correlation.tcl wrote for the same path from
# the flow's own SPEF and from a sign-off run's SPEF, and the two SPEFs. It
# lists launch and capture clock arrivals, clock reconvergence credit,
# uncertainty, setup time, and for each stage the input slew and delay of the
# cell and the resistance, capacitance and delay of the wire. It fails when a
# report or SPEF cannot be read, when the two reports do not follow the same
# pins, when the stage differences do not add up to the slack difference, or
# when the sign-off session's slack is not the one in the sign-off run's own
# report of that path.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from sessions import MeasureError

# worst_paths.py reads the same report lines, but runs as a script when imported.
NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([v^])\s+(\S+)\s+\((\S+)\)$")
SLACK_LINE = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
HEADER_LINE = re.compile(r"^(Startpoint|Endpoint): (\S+)")
LABEL_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+([a-z][a-z ]*[a-z])$")
EDGE_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+clock (\S+) \((rise|fall) edge\)$")
CLOSURE_TOLERANCE = 0.0005
REFERENCE_TOLERANCE = 0.0005
ROW_TOLERANCE = 0.00015


# ---- path reports ----------------------------------------------------------
def read_report(path):
    """Sections launch, data and capture of one path, its labels and its slack."""
    if not os.path.isfile(path):
        raise MeasureError(f"{path}: no such file")
    with open(path) as file:
        lines = file.read().splitlines()
    ends = {}
    for line in lines:
        match = HEADER_LINE.match(line)
        if match:
            ends[match.group(1)] = match.group(2)
    if set(ends) != {"Startpoint", "Endpoint"}:
        raise MeasureError(f"{path}: no startpoint or endpoint")
    edges, slack = 0, None
    section = None
    path_rows = {"launch": [], "data": [], "capture": []}
    labels = {"launch": {}, "capture": {}}
    start_clock = None
    for line in lines:
        if EDGE_LINE.match(line):
            edges += 1
            section = {1: "launch", 2: "capture"}.get(edges)
            continue
        match = PIN_LINE.match(line)
        if match and section:
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            row = {"pin": pin, "cell": cell, "output": fanout is not None, "fanout": fanout,
                   "cap": float(cap) if cap else None, "slew": float(slew), "delay": float(delay),
                   "time": float(time), "edge": edge}
            path_rows[section].append(row)
            # The launch clock ends at the startpoint's clock pin; the data path follows.
            if section == "launch" and pin.startswith(ends["Startpoint"] + "/") and not row["output"]:
                start_clock = pin
                section = "data"
            continue
        match = LABEL_LINE.match(line)
        if match and section in ("launch", "capture", "data"):
            label = match.group(3)
            if label in ("data arrival time", "data required time"):
                continue
            labels["capture" if section == "capture" else "launch"][label] = float(match.group(1))
            continue
        match = SLACK_LINE.match(line)
        if match:
            slack = float(match.group(1))
    if edges != 2 or slack is None or start_clock is None or not path_rows["data"] or not path_rows["capture"]:
        raise MeasureError(f"{path}: cannot read the path (edges {edges}, slack {slack}, start clock {start_clock})")
    # Each row's delay must lead from the row before it to its own time.
    previous = None
    for section in ("launch", "data", "capture"):
        if section == "capture":
            previous = None
        for row in path_rows[section]:
            if previous is not None and abs(previous["time"] + row["delay"] - row["time"]) > ROW_TOLERANCE:
                raise MeasureError(f"{path}: {row['pin']}: {previous['time']:.4f} + {row['delay']:.4f} "
                                   f"is not {row['time']:.4f}")
            previous = row
    return {"ends": ends, "rows": path_rows, "labels": labels, "slack": slack}


def reference_slack(path, start, end):
    """The slack of the first path from start to end in a sign-off run's setup report."""
    if not os.path.isfile(path):
        raise MeasureError(f"{path}: no such file")
    current = {}
    with open(path) as file:
        for line in file:
            match = HEADER_LINE.match(line)
            if match:
                current[match.group(1)] = match.group(2)
                continue
            match = SLACK_LINE.match(line)
            if match:
                if current.get("Startpoint") == start and current.get("Endpoint") == end:
                    return float(match.group(1))
                current = {}
    raise MeasureError(f"{path}: no path from {start} to {end}")


# ---- SPEF ------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path, nets_of_pins):
    """Capacitance unit, and the total capacitance (fF) and resistance (ohm) of the
    nets that hold the given pins, keyed by pin."""
    if not os.path.isfile(path):
        raise MeasureError(f"{path}: no such file")
    names, unit, found = {}, None, {}
    wanted = {}
    with open(path) as file:
        stage = "header"
        net = None
        for line in file:
            if stage == "header":
                if line.startswith("*C_UNIT"):
                    value, scale = line.split()[1:3]
                    unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
                elif line.startswith("*NAME_MAP"):
                    stage = "names"
                continue
            if stage == "names":
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    stage = "nets"
                    # instance:pin as the SPEF writes it
                    for pin in nets_of_pins:
                        instance, _, port = pin.rpartition("/")
                        key = names.get(instance)
                        if key:
                            wanted[f"{key}:{port}"] = pin
                elif line.startswith("*"):
                    parts = line.split(None, 1)
                    if len(parts) == 2:
                        names[unescape(parts[1].strip())] = parts[0]
                if stage != "nets":
                    continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = {"key": key, "cap": float(total), "res": 0.0, "resistors": 0, "pins": []}
                section = None
            elif net is None:
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                for pin in net["pins"]:
                    found[pin] = net
                net = None
            elif section == "conn" and line.startswith("*I"):
                pin = line.split()[1]
                if pin in wanted:
                    net["pins"].append(wanted[pin])
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net["res"] += float(fields[3])
                    net["resistors"] += 1
    if unit is None:
        raise MeasureError(f"{path}: no *C_UNIT")
    missing = [pin for pin in nets_of_pins if pin not in found]
    if missing:
        raise MeasureError(f"{path}: no net holds {', '.join(missing[:3])}")
    inverse = {key: name for name, key in names.items()}
    result = {}
    for pin, net in found.items():
        result[pin] = {"net": inverse.get(net["key"], net["key"]), "cap": net["cap"] * unit,
                       "res": net["res"], "resistors": net["resistors"]}
    return unit, result


# ---- comparison ------------------------------------------------------------
def compare(flow, signoff, flow_spef, signoff_spef):
    out = []
    total = 0.0
    parts = {}
    for section in ("launch", "data", "capture"):
        a, b = flow["rows"][section], signoff["rows"][section]
        if [row["pin"] for row in a] != [row["pin"] for row in b]:
            raise MeasureError(f"the two reports follow different pins in the {section} section")
    # Wires: every input pin's delay is the wire from the row before it.
    loads = [row["pin"] for section in ("launch", "data", "capture") for row in flow["rows"][section]
             if not row["output"] and row["cell"] != "in"]
    flow_unit, flow_nets = read_spef(flow_spef, loads)
    signoff_unit, signoff_nets = read_spef(signoff_spef, loads)

    def arrival(report, section):
        rows = report["rows"][section]
        return rows[-1]["time"]

    for section, title in (("launch", "Launch clock"), ("data", "Data path"), ("capture", "Capture clock")):
        out.append(f"{title}")
        out.append(f"  {'pin':58} {'kind':5} {'slew flow':>9} {'slew s/o':>9} {'delay flow':>10} "
                   f"{'delay s/o':>10} {'diff':>8}  {'R ohm':>8} {'C fF flow':>9} {'C fF s/o':>9}")
        cells = wires = 0.0
        for a, b in zip(flow["rows"][section], signoff["rows"][section]):
            diff = b["delay"] - a["delay"]
            if a["output"] or a["cell"] == "in":
                kind = "cell"
                cells += diff
                extra = f"  {'':>8} {a['cap'] * 1e3:9.4f} {b['cap'] * 1e3:9.4f}" if a["cap"] is not None else ""
            else:
                kind = "wire"
                wires += diff
                fn, sn = flow_nets[a["pin"]], signoff_nets[a["pin"]]
                extra = f"  {fn['res']:8.1f} {fn['cap']:9.4f} {sn['cap']:9.4f}"
            out.append(f"  {a['pin'][:58]:58} {kind:5} {a['slew']:9.4f} {b['slew']:9.4f} {a['delay']:10.4f} "
                       f"{b['delay']:10.4f} {diff:+8.4f}{extra}")
        out.append(f"  cells {cells:+.4f} ns, wires {wires:+.4f} ns")
        out.append("")
        parts[section] = (cells, wires)

    launch_diff = arrival(signoff, "launch") - arrival(flow, "launch")
    data_diff = (arrival(signoff, "data") - arrival(signoff, "launch")) - (arrival(flow, "data") - arrival(flow, "launch"))
    capture_diff = arrival(signoff, "capture") - arrival(flow, "capture")
    label_diffs = {}
    for label in sorted(set(flow["labels"]["capture"]) | set(signoff["labels"]["capture"])):
        if label not in flow["labels"]["capture"] or label not in signoff["labels"]["capture"]:
            raise MeasureError(f"label '{label}' is in one report only")
        label_diffs[label] = signoff["labels"]["capture"][label] - flow["labels"]["capture"][label]
    slack_diff = signoff["slack"] - flow["slack"]
    closure = -launch_diff - data_diff + capture_diff + sum(label_diffs.values())

    summary = ["Summary (ns; a positive difference is sign-off minus flow)",
               f"  {'item':40} {'flow':>9} {'sign-off':>9} {'diff':>8} {'slack effect':>12}"]
    def row(item, a, b, effect):
        summary.append(f"  {item:40} {a:9.4f} {b:9.4f} {b - a:+8.4f} {effect:+12.4f}")
    row("launch clock arrival at the startpoint", arrival(flow, "launch"), arrival(signoff, "launch"), -launch_diff)
    row("data path, startpoint clock pin to D", arrival(flow, "data") - arrival(flow, "launch"),
        arrival(signoff, "data") - arrival(signoff, "launch"), -data_diff)
    row("capture clock arrival at the endpoint", arrival(flow, "capture"), arrival(signoff, "capture"), capture_diff)
    for label, diff in label_diffs.items():
        row(label, flow["labels"]["capture"][label], signoff["labels"]["capture"][label], diff)
    row("slack", flow["slack"], signoff["slack"], slack_diff)
    summary.append(f"  launch clock: cells {parts['launch'][0]:+.4f}, wires {parts['launch'][1]:+.4f}; "
                   f"data: cells {parts['data'][0]:+.4f}, wires {parts['data'][1]:+.4f}; "
                   f"capture clock: cells {parts['capture'][0]:+.4f}, wires {parts['capture'][1]:+.4f}")
    summary.append(f"  capacitance unit: flow {flow_unit / 1e3:g} pF, sign-off {signoff_unit / 1e3:g} pF "
                   f"(factor {signoff_unit / flow_unit:.4f})")
    resistance_same = all(abs(flow_nets[p]["res"] - signoff_nets[p]["res"]) < 1e-6 for p in loads)
    summary.append(f"  wire resistance of the path's nets: {'the same in both' if resistance_same else 'differs'}")
    summary.append(f"  stage differences add up to {closure:+.4f} ns against a slack difference of {slack_diff:+.4f} ns")
    if abs(closure - slack_diff) > CLOSURE_TOLERANCE:
        raise MeasureError(f"stage differences add up to {closure:+.4f} ns, slack differs by {slack_diff:+.4f} ns")
    summary.append("  C fF: a cell row gives the total load on its output from the report (pins and wire), a wire row")
    summary.append("  the net's extracted capacitance from the SPEF; R ohm is the sum of the net's SPEF resistors.")
    return summary + [""] + out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="session folder timed from the flow's SPEF")
    parser.add_argument("--signoff", required=True, help="session folder timed from the sign-off SPEF")
    parser.add_argument("--scaled", help="session folder timed from the flow's SPEF with sign-off's capacitance unit")
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--sdc", required=True, help="the SDC that both sessions read")
    parser.add_argument("--reference", required=True, help="the sign-off run's setup report of the corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        flow = read_report(os.path.join(args.flow, "path.rpt"))
        signoff = read_report(os.path.join(args.signoff, "path.rpt"))
        if flow["ends"] != signoff["ends"]:
            raise MeasureError("the two reports time different paths")
        reference = reference_slack(args.reference, signoff["ends"]["Startpoint"], signoff["ends"]["Endpoint"])
        if abs(reference - signoff["slack"]) > REFERENCE_TOLERANCE:
            raise MeasureError(f"sign-off session slack {signoff['slack']:+.4f} ns, sign-off run's report "
                               f"{reference:+.4f} ns")
        lines = [f"Path {flow['ends']['Startpoint']} to {flow['ends']['Endpoint']}, setup",
                 f"flow SPEF     {args.flow_spef}",
                 f"sign-off SPEF {args.signoff_spef}",
                 f"sign-off run's own report of this path: slack {reference:+.4f} ns "
                 f"(session {signoff['slack']:+.4f} ns)"]
        if not os.path.isfile(args.sdc):
            raise MeasureError(f"{args.sdc}: no such file")
        with open(args.sdc) as file:
            derates = [line.strip() for line in file if line.strip().startswith("set_timing_derate")]
        if not derates:
            raise MeasureError(f"{args.sdc}: no set_timing_derate")
        lines += [f"derates, the same in both sessions ({args.sdc}):"] + [f"  {line}" for line in derates] + [""]
        lines += compare(flow, signoff, args.flow_spef, args.signoff_spef)
        if args.scaled:
            scaled = read_report(os.path.join(args.scaled, "path.rpt"))
            lines.append(f"Flow SPEF read with sign-off's capacitance unit: slack {scaled['slack']:+.4f} ns, "
                         f"{scaled['slack'] - signoff['slack']:+.4f} ns from sign-off")
    except MeasureError as error:
        print(f"path_correlation: FAIL: {error}")
        return 1
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[:20]))
    print(f"path_correlation: PASS, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
