#!/usr/bin/env python3
# ============================================================================
# diff.py: registers whose next state the patch changed
# ============================================================================

import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import BUFFER, TIE, Netlist, liberty_files, register_key, yosys

frozen_build = os.environ.get("FROZEN_BUILD", "build/dwe_top")
eco_build = os.environ.get("ECO_BUILD", "build/eco")
work = os.path.join(eco_build, "diff")

frozen = Netlist(os.path.join(frozen_build, "1_synth.v"), work)
patched = Netlist(os.path.join(eco_build, "1_synth.v"), work)


# ----------------------------------------------------------------------------
# Cut points
# ----------------------------------------------------------------------------
# Each register, macro and port is cut, so that every register input, macro
# input and output port becomes an output of a combinational module whose
# inputs are the ports, the register outputs and the macro outputs. The points
# are named by register, macro or port, never by gate or net, because the two
# syntheses name those differently.
def escape(name):
    return "\\" + name + " "


def points(netlist):
    sources, sinks = {}, {}
    for name, (direction, bits) in netlist.ports.items():
        for index, bit in enumerate(bits):
            label = name if len(bits) == 1 else f"{name}[{index}]"
            if direction == "input":
                sources[f"in|{label}"] = bit
            else:
                sinks[f"out|{label}"] = bit
    for name, (kind, pins, directions) in netlist.cells.items():
        if not (netlist.is_register(name) or netlist.is_macro(name)):
            continue
        owner = f"reg|{register_key(name)}" if netlist.is_register(name) else f"macro|{name}"
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                label = f"{owner}|{pin}" if len(bits) == 1 else f"{owner}|{pin}[{index}]"
                if directions.get(pin) == "output":
                    if isinstance(bit, int):
                        sources[label] = bit
                else:
                    sinks[label] = bit
    return sources, sinks


def constant(bit):
    return {"0": "1'b0", "1": "1'b1"}.get(bit, "1'bx")


def write_cut(netlist, module, inputs, outputs, path, extra):
    sources, sinks = points(netlist)
    sinks = dict(sinks, **extra)
    outputs = set(outputs) | set(extra)
    wire = lambda bit: f"w{bit}" if isinstance(bit, int) else constant(bit)
    lines = [f"module {module} ("]
    ports = [escape(label) for label in sorted(inputs)] + [escape(label) for label in sorted(outputs)]
    lines.append(",\n".join(f"  {port}" for port in ports))
    lines.append(");")
    for label in sorted(inputs):
        lines.append(f"  input {escape(label)};")
    for label in sorted(outputs):
        lines.append(f"  output {escape(label)};")
    used = set()
    for name, (kind, pins, directions) in netlist.cells.items():
        for bits in pins.values():
            used.update(bit for bit in bits if isinstance(bit, int))
    used.update(bit for bit in sources.values())
    used.update(bit for bit in sinks.values() if isinstance(bit, int))
    for bit in sorted(used):
        lines.append(f"  wire w{bit};")
    for label, bit in sources.items():
        lines.append(f"  assign w{bit} = {escape(label)};")
    for label in sorted(outputs):
        lines.append(f"  assign {escape(label)} = {wire(sinks[label])};")
    for name, (kind, pins, directions) in netlist.cells.items():
        if netlist.is_register(name) or netlist.is_macro(name):
            continue
        connections = ", ".join(f".{pin}({wire(bits[0])})" for pin, bits in pins.items())
        lines.append(f"  {kind} {escape('cell|' + name)} ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Gates of the patched netlist that an old gate already computes
# ----------------------------------------------------------------------------
# Both netlists are simulated on the same random values at the cut points.
# A patched gate whose output matches an old gate's on every vector is a
# candidate, proven below with the cut points, so that the patch can reuse
# the old gate's net instead of copying the cone behind it.
VECTORS = 4096
MASK = (1 << VECTORS) - 1


def cell_functions(path):
    functions, cell, pin = {}, None, None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


functions = cell_functions(liberty_files()[0])


def simulate(netlist):
    sources, _ = points(netlist)
    values = {bit: random.Random(label).getrandbits(VECTORS) for label, bit in sources.items()}

    def value(bit):
        if not isinstance(bit, int):
            return MASK if bit == "1" else 0
        if bit in values:
            return values[bit]
        found = netlist.driver.get(bit)
        if found is None or found[0] != "cell":
            values[bit] = 0
            return 0
        cell, pin = found[1], found[2]
        kind, pins, directions = netlist.cells[cell]
        inputs = {name: value(bits[0]) for name, bits in pins.items() if directions.get(name) == "input"}
        values[bit] = eval(functions[kind][pin], {}, inputs) & MASK
        return values[bit]

    gates = {}
    for name, (kind, pins, directions) in netlist.cells.items():
        if netlist.is_register(name) or netlist.is_macro(name) or BUFFER.match(kind) or TIE.match(kind):
            continue
        for pin, bits in pins.items():
            if directions.get(pin) == "output" and isinstance(bits[0], int):
                gates[(name, pin)] = value(bits[0])
    return gates


frozen_values = simulate(frozen)
patched_values = simulate(patched)
by_value = {}
for gate, signature in frozen_values.items():
    if signature not in (0, MASK):
        by_value.setdefault(signature, gate)
candidates = {gate: by_value[signature] for gate, signature in patched_values.items() if signature in by_value}

frozen_sources, frozen_sinks = points(frozen)
patched_sources, patched_sinks = points(patched)
inputs = set(frozen_sources) | set(patched_sources)
compared = set(frozen_sinks) & set(patched_sinks)

# ----------------------------------------------------------------------------
# Equivalence of every cut point
# ----------------------------------------------------------------------------
# Internal wires are hidden, so that equiv_make pairs the cut points and the
# candidate gates alone. It drives the gate side's loads of every matched
# signal from the gold side, so a proof leans on the points upstream of it.
# Candidates that fail are dropped and the proof is run again until every
# candidate left is proven, and only then are the register points read.
cell_lib = liberty_files()[0]
script = f"""
read_liberty -ignore_miss_func {cell_lib}
read_verilog {work}/gold.v {work}/gate.v
hierarchy -check
flatten
rename -hide gold/w:* gold/o:* gold/i:* %u %d
rename -hide gate/w:* gate/o:* gate/i:* %u %d
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o {work}/equiv_status.txt equiv_status
"""
pairs = {f"same|{cell}|{pin}": (cell, pin, old) for (cell, pin), old in candidates.items()}
for attempt in range(1, 11):
    write_cut(frozen, "gold", inputs, compared, os.path.join(work, "gold.v"),
              {label: frozen.pin_bits(old[0], old[1])[0] for label, (_, _, old) in pairs.items()})
    write_cut(patched, "gate", inputs, compared, os.path.join(work, "gate.v"),
              {label: patched.pin_bits(cell, pin)[0] for label, (cell, pin, _) in pairs.items()})
    yosys(script, os.path.join(work, "equiv.log"))
    with open(os.path.join(work, "equiv_status.txt")) as handle:
        status = handle.read()
    unproven_all = set(re.findall(r"Unproven \$equiv \S+: \\(\S+)_gold ", status))
    summary = re.search(r"Found (\d+) \$equiv cells.*?(\d+) are proven and (\d+) are unproven", status, re.S)
    if summary is None:
        raise SystemExit("diff: no summary in equiv_status")
    total, proven, open_count = (int(value) for value in summary.groups())
    if open_count != len(unproven_all):
        raise SystemExit(f"diff: {open_count} unproven points, {len(unproven_all)} read")
    failed = {label for label in unproven_all if label in pairs}
    print(f"diff: proof {attempt}: {len(pairs)} candidate gates, {len(failed)} not proven")
    if not failed:
        break
    pairs = {label: pair for label, pair in pairs.items() if label not in failed}
else:
    raise SystemExit("diff: the candidate gates did not settle in 10 proofs")
unproven = unproven_all
reused = {f"{cell}|{pin}": list(old) for cell, pin, old in pairs.values()}
total -= len(pairs)

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
new_registers = sorted(set(patched.registers) - set(frozen.registers))
removed_registers = sorted(set(frozen.registers) - set(patched.registers))
changed = sorted(unproven)
result = {
    "compared": total,
    "changed_points": changed,
    "changed_registers": sorted({label.split("|")[1] for label in changed if label.startswith("reg|")}),
    "new_registers": {key: patched.registers[key] for key in new_registers},
    "removed_registers": {key: frozen.registers[key] for key in removed_registers},
    "same_gates": reused,
}
with open(os.path.join(eco_build, "diff.json"), "w") as handle:
    json.dump(result, handle, indent=1)
print(f"diff: {len(reused)} of {len(patched_values)} patched gates proven equal to an old gate "
      f"({len(candidates) - len(reused)} candidates dropped)")
print(f"diff: {total} points compared, {len(changed)} changed, "
      f"{len(result['changed_registers'])} changed registers, {len(new_registers)} new, "
      f"{len(removed_registers)} removed")
for label in changed:
    print(f"diff: changed {label}")
for key in new_registers:
    print(f"diff: new register {key}")
for key in removed_registers:
    print(f"diff: removed register {key}")
