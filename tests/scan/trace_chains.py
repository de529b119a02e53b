# ============================================================================
# trace_chains.py: scan chains traced through a gate netlist
# ============================================================================

import argparse
import json
import os
import re
import sys

BUFFERS = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$|=assign$")
ASSIGN = "=assign"
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
LOCKUPS = re.compile(r"sg13g2_(dllrq|dlhq)_\d+$")
TIES = re.compile(r"sg13g2_tie(hi|lo)$")
REGISTERS = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")
# Spare flops stay out of the chains with every input tied low (specification,
# section 14).
SPARES = re.compile(r"spare_\d+_flop$")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-F_]+|\d+|[(){}\[\],;.:=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []

    def bits(self, signal):
        if signal not in self.ranges:
            return [signal]
        high, low = self.ranges[signal]
        step = -1 if high >= low else 1
        return [f"{signal}[{index}]" for index in range(high, low + step, step)]


class Reader:
    def __init__(self, path, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, value):
        token = self.take()
        if token != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{token}'")

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def width(self):
        if self.peek() != "[":
            return None
        self.take()
        high = int(self.take())
        self.expect(":")
        low = int(self.take())
        self.expect("]")
        return high, low

    def expression(self, module):
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take()
            result = self.expression(module)
            while (token := self.take()) == ",":
                result += self.expression(module)
            if token != "}":
                raise NetlistError(f"{self.path}: bad concatenation near '{token}'")
            return result
        if re.fullmatch(r"\d+'.*", self.peek()):
            size, value = self.take().split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{digit}" for digit in format(number, f"0{size}b")]
        net = self.name()
        if self.peek() != "[":
            return module.bits(net)
        self.take()
        high = int(self.take())
        if self.peek() == ":":
            self.take()
            low = int(self.take())
            self.expect("]")
            step = -1 if high >= low else 1
            return [f"{net}[{index}]" for index in range(high, low + step, step)]
        self.expect("]")
        return [f"{net}[{high}]"]


def read_netlist(path):
    reader = Reader(path, open(path).read())
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.name())
        reader.expect("(")
        while (token := reader.take()) != ")":
            if token != ",":
                module.ports.append(token.lstrip("\\"))
        reader.expect(";")
        while (token := reader.take()) != "endmodule":
            if token in ("input", "output", "inout", "wire"):
                width = reader.width()
                while (signal := reader.take()) != ";":
                    if signal == ",":
                        continue
                    signal = signal.lstrip("\\")
                    if width:
                        module.ranges[signal] = width
                    if token != "wire":
                        module.direction[signal] = token
                continue
            if token == "assign":
                targets = reader.expression(module)
                reader.expect("=")
                values = reader.expression(module)
                reader.expect(";")
                if len(targets) != len(values):
                    raise NetlistError(f"{path}: assign of {len(values)} bits to {len(targets)}")
                for target, value in zip(targets, values):
                    module.instances.append((ASSIGN, f"assign {target}", {"X": [target], "A": [value]}))
                continue
            master = token.lstrip("\\")
            instance = reader.name()
            reader.expect("(")
            pins = {}
            while (token := reader.take()) != ")":
                if token == ",":
                    continue
                if token != ".":
                    raise NetlistError(f"{path}: {instance} has a connection by position")
                pin = reader.name()
                reader.expect("(")
                pins[pin] = reader.expression(module)
                reader.expect(")")
            reader.expect(";")
            module.instances.append((master, instance, pins))
        modules[module.name] = module
    return modules


def read_directions(path):
    """Pin directions of every module in a model file (behavioral code is skipped)."""
    directions = {}
    text = re.sub(r"//[^\n]*", " ", open(path).read())
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        pins = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);",
                                       match.group(2)):
            for signal in declaration.group(5).split(","):
                signal = signal.strip()
                if not re.fullmatch(r"\w+", signal):
                    continue
                pins[signal] = declaration.group(1)
                if declaration.group(2):
                    pins[signal + "[]"] = (int(declaration.group(3)), int(declaration.group(4)))
        directions[match.group(1)] = pins
    return directions


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Level:
    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.net_of = {}
        self.driver = {}
        self.master = {}
        self.inputs = {}
        for signal, direction in module.direction.items():
            if direction == "input":
                for bit in module.bits(signal):
                    self.driver[bit] = ("port", bit)
        for master, instance, pins in module.instances:
            self.master[instance] = master
            if master in modules:
                child = modules[master]
                directions = {bit: child.direction[pin] for pin in child.direction for bit in child.bits(pin)}
            elif master == ASSIGN:
                directions = {"X": "output", "A": "input"}
            elif master in cells:
                directions = cells[master]
            else:
                raise NetlistError(f"{instance}: no model for {master}")
            for pin, nets in pins.items():
                if master in modules:
                    pin_bits = modules[master].bits(pin)
                elif f"{pin}[]" in directions:
                    high, low = directions[f"{pin}[]"]
                    step = -1 if high >= low else 1
                    pin_bits = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                else:
                    pin_bits = [pin]
                if nets and len(nets) != len(pin_bits):
                    raise NetlistError(f"{instance}.{pin}: {len(nets)} nets on {len(pin_bits)} pin bits")
                for bit, net in zip(pin_bits, nets):
                    self.net_of[(instance, bit)] = net
                    base = bit.split("[")[0]
                    direction = directions.get(bit, directions.get(base))
                    if direction is None:
                        raise NetlistError(f"{instance}: {master} has no pin {bit}")
                    if direction == "input":
                        self.inputs.setdefault(instance, []).append(bit)
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (instance, bit)

    def root(self, net):
        """First driver behind buffers and inverters."""
        net = self.root_net(net)
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return source
        return (source[0], self.master[source[0]])

    def root_net(self, net):
        """Net driven by the first driver behind buffers and inverters."""
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return net
            instance = source[0]
            master = self.master[instance]
            if not (BUFFERS.match(master) or INVERTERS.match(master)):
                return net
            net = self.net_of[(instance, "A")]
        return net

    def reset_structure(self):
        """Reset nets at this level and the registers that drive them.

        A reset net is the output of the first driver behind the buffers on a
        RESET_B pin or on a child's rst_n pin. A reset register drives the
        gate of such a net, or the D pin of another reset register.
        """
        nets = {}
        for master, instance, pins in self.module.instances:
            pin = "rst_n" if master in self.modules else "RESET_B"
            if (instance, pin) not in self.net_of:
                continue
            net = self.root_net(self.net_of[(instance, pin)])
            source = self.driver.get(net)
            if source is not None and source[0] != "port" and TIES.match(self.master[source[0]]):
                continue
            nets.setdefault(net, []).append((instance, pin))
        registers = set()
        pending = []
        for net in nets:
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                continue
            pending.append(source[0])
        while pending:
            instance = pending.pop()
            master = self.master[instance]
            if REGISTERS.match(master) and not LOCKUPS.match(master):
                if instance in registers:
                    continue
                registers.add(instance)
                inputs = ["D"]
            elif master not in self.modules:
                inputs = self.inputs.get(instance, [])
            else:
                continue
            for pin in inputs:
                source = self.driver.get(self.root_net(self.net_of[(instance, pin)]))
                if source is not None and source[0] != "port" and REGISTERS.match(self.master[source[0]]):
                    pending.append(source[0])
        return nets, registers


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.levels = {}
        self.done = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules, self.cells)
        return self.levels[name]

    def trace(self, module_name, output):
        key = (module_name, output)
        if key in self.done:
            return self.done[key]
        level = self.level(module_name)
        net = output
        elements, latches, inverted, length = [], [], False, 0
        visited = set()
        while True:
            if net in visited:
                raise NetlistError(f"{module_name}/{output}: the chain closes on itself at {net}")
            visited.add(net)
            source = level.driver.get(net)
            if source is None:
                raise NetlistError(f"{module_name}/{output}: net {net} has no driver")
            if source[0] == "port":
                if not source[1].startswith("scan_in["):
                    raise NetlistError(f"{module_name}/{output}: the chain starts at port {source[1]}")
                break
            instance, pin = source
            master = level.master[instance]
            if master in self.modules:
                inner = self.trace(master, pin)
                elements.append(("child", instance, pin, inner["length"]))
                length += inner["length"]
                inverted ^= inner["inverted"]
                latches += [f"{instance}/{latch}" for latch in inner["latches"]]
                net = level.net_of[(instance, inner["input"])]
            elif pin == "Q" and (instance, "SCD") in level.net_of:
                elements.append(("flop", instance))
                length += 1
                net = level.net_of[(instance, "SCD")]
            elif pin == "Q" and LOCKUPS.match(master):
                latches.append(instance)
                net = level.net_of[(instance, "D")]
            elif BUFFERS.match(master):
                net = level.net_of[(instance, "A")]
            elif INVERTERS.match(master):
                inverted = not inverted
                net = level.net_of[(instance, "A")]
            else:
                raise NetlistError(f"{module_name}/{output}: the chain passes through {master} {instance}.{pin}")
        result = {"output": output, "input": source[1], "length": length, "inverted": inverted,
                  "elements": elements[::-1], "latches": latches[::-1]}
        self.done[key] = result
        return result


# ----------------------------------------------------------------------------
# Checks on one level and the levels below it
# ----------------------------------------------------------------------------
def port_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def check_level(tracer, module_name, misses):
    """Chains of one module; each flop, latch and child chain is used exactly once."""
    level = tracer.level(module_name)
    module = level.module
    outputs = module.bits("scan_out") if "scan_out" in module.direction else []
    if not outputs:
        misses.append(f"{module_name}: no scan_out port")
        return []
    chains = []
    for output in sorted(outputs, key=port_index):
        try:
            chains.append(tracer.trace(module_name, output))
        except NetlistError as error:
            misses.append(str(error))
    used_flops, used_children, used_latches, sources = {}, {}, set(), {}
    reset_registers = level.reset_structure()[1]
    for chain in chains:
        sources.setdefault(chain["input"], []).append(chain["output"])
        for element in chain["elements"]:
            if element[0] == "flop":
                used_flops[element[1]] = used_flops.get(element[1], 0) + 1
            else:
                used_children.setdefault(element[1], []).append(element[2])
        used_latches.update(latch for latch in chain["latches"] if "/" not in latch)
    for source, ends in sources.items():
        if len(ends) > 1:
            misses.append(f"{module_name}: {source} feeds {len(ends)} chains ({', '.join(ends)})")

    for master, instance, pins in module.instances:
        if master in tracer.modules:
            child_outputs = sorted(tracer.modules[master].bits("scan_out"))
            if sorted(used_children.get(instance, [])) != child_outputs:
                misses.append(f"{module_name}: {instance} chains used {sorted(used_children.get(instance, []))}, "
                              f"expected each of {child_outputs} once")
        elif "SCD" in pins:
            if used_flops.get(instance, 0) != 1:
                misses.append(f"{module_name}: scan flop {instance} is on {used_flops.get(instance, 0)} chains")
        elif LOCKUPS.match(master):
            if instance not in used_latches:
                misses.append(f"{module_name}: latch {instance} is on no chain")
            tie = level.root(level.net_of.get((instance, "RESET_B"), "1'b1"))
            if (instance, "RESET_B") in level.net_of and tie[1] != "sg13g2_tiehi":
                misses.append(f"{module_name}: lockup latch {instance} has RESET_B from {tie}")
        elif SPARES.match(instance) and REGISTERS.match(master):
            clock = level.root(level.net_of.get((instance, "CLK"), "undriven"))
            if clock[1] != "sg13g2_tielo":
                misses.append(f"{module_name}: spare flop {instance} has its clock from {clock}")
        elif REGISTERS.match(master) and instance not in reset_registers:
            misses.append(f"{module_name}: register {instance} ({master}) is not a scan flop")
    return chains


def flatten(tracer, module_name, chain, prefix=""):
    """Flops of a chain from scan_in to scan_out, with the partitions expanded."""
    names = []
    for element in chain["elements"]:
        if element[0] == "flop":
            names.append(prefix + element[1])
        else:
            master = tracer.level(module_name).master[element[1]]
            names += flatten(tracer, master, tracer.trace(master, element[2]), f"{prefix}{element[1]}/")
    return names


def reset_pins(tracer, module_name, path, roots):
    """One RESET_B pin reference for each reset net that is not tied, at every level."""
    level = tracer.level(module_name)
    probes, seen = [], set()
    for master, instance, pins in level.module.instances:
        if master in tracer.modules:
            probes += reset_pins(tracer, master, f"{path}.{escaped(instance)}", roots)
            continue
        net = level.net_of.get((instance, "RESET_B"))
        if net is None or net in seen:
            continue
        seen.add(net)
        root = level.root(net)[1]
        roots[f"{module_name} from {root}"] = roots.get(f"{module_name} from {root}", 0) + 1
        if root == "sg13g2_tiehi" or (root == "sg13g2_tielo" and SPARES.match(instance)):
            continue
        probes.append(f"{path}.{escaped(instance)}.RESET_B")
    return probes


def write_if_changed(path, text):
    """Leaves an unchanged file alone, so that make does not rebuild the simulator."""
    try:
        if open(path).read() == text:
            return
    except OSError:
        pass
    with open(path, "w") as handle:
        handle.write(text)


def stop(misses):
    """Fails, and removes the simulator's inputs so that no stale trace is run."""
    for path in (arguments.plusargs, arguments.probes):
        if os.path.exists(path):
            os.remove(path)
    for miss in misses:
        print(f"trace_chains: MISS: {miss}")
    print(f"trace_chains: FAIL: {len(misses)} misses")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--models", action="append", required=True)
parser.add_argument("--json", required=True)
parser.add_argument("--plusargs", required=True)
parser.add_argument("--probes", required=True)
arguments = parser.parse_args()

misses = []
try:
    modules = {}
    for path in arguments.netlist:
        modules.update(read_netlist(path))
    cells = {}
    for path in arguments.models:
        cells.update(read_directions(path))
    if arguments.top not in modules:
        raise NetlistError(f"module {arguments.top} not found in {', '.join(arguments.netlist)}")
    tracer = Tracer(modules, cells)
    chains = check_level(tracer, arguments.top, misses)
    for name in sorted({master for master, _, _ in modules[arguments.top].instances if master in modules}):
        check_level(tracer, name, misses)
except (NetlistError, OSError, KeyError, ValueError) as error:
    misses.append(str(error))
    chains = []

if not chains:
    stop(misses)

# ---- reset registers and reset nets ----------------------------------------
# A reset register may stand outside the chains, held by rst_n in test.
order = {chain["output"]: flatten(tracer, arguments.top, chain) for chain in chains}
positions = {name: (output, index) for output, names in order.items() for index, name in enumerate(names)}
top_level = tracer.level(arguments.top)
reset_nets, reset_registers = top_level.reset_structure()
resets, unchained = {}, []
for register in sorted(reset_registers):
    if register in positions:
        resets[register.split("$")[0]] = positions[register] + (register,)
    else:
        unchained.append(register.split("$")[0])

# Each reset net is probed at its driver, or at the child pin where the
# driver is a port of this level.
watched = []
for net, loads in sorted(reset_nets.items()):
    source = top_level.driver.get(net)
    children = [f"{instance}/{pin}" for instance, pin in loads if pin == "rst_n"]
    if source is None:
        misses.append(f"reset net {net} has no driver")
        continue
    if source[0] == "port":
        label, probe = f"port {source[1]}", f"dut.{escaped(source[1].split('[')[0])}"
    else:
        feeding = sorted({register.split("$")[0] for register in reset_registers
                          if any(top_level.root_net(top_level.net_of[(source[0], pin)]) ==
                                 top_level.net_of.get((register, "Q"))
                                 for pin in top_level.inputs.get(source[0], []))})
        label = f"{source[0]}.{source[1]} from {' '.join(feeding) or top_level.master[source[0]]}"
        probe = f"dut.{escaped(source[0])}.{source[1]}"
    watched.append((label, probe, len(loads)))
    for child in children:
        instance = child.split("/")[0]
        watched.append((child, f"dut.{escaped(instance)}.rst_n", 1))

if not watched:
    misses.append(f"{arguments.top}: no reset net found on any RESET_B or rst_n pin")

roots = {}
probes = reset_pins(tracer, arguments.top, "dut", roots)

# ---- results ---------------------------------------------------------------
flops = sum(chain["length"] for chain in chains)
summary = {
    "top": arguments.top,
    "flops": flops,
    "chains": [{"output": chain["output"], "input": chain["input"], "length": chain["length"],
                "inverted": chain["inverted"], "latches": chain["latches"],
                "partitions": [f"{element[1]}/{element[2]}" for element in chain["elements"] if element[0] == "child"]}
               for chain in chains],
    "reset_registers": {name: {"chain": place[0], "position": place[1]} for name, place in resets.items()},
    "reset_registers_outside_chains": unchained,
    "reset_nets_watched": [{"net": label, "loads": loads} for label, _, loads in watched],
    "reset_nets": roots,
    "misses": misses,
}
write_if_changed(arguments.json, json.dumps(summary, indent=2) + "\n")

print(f"trace_chains: {arguments.top}: {len(chains)} chains, {flops} flops")
for chain in chains:
    through = f", through {', '.join(summary['chains'][chains.index(chain)]['partitions'])}" \
        if any(element[0] == "child" for element in chain["elements"]) else ""
    print(f"  {chain['input']:>12} -> {chain['output']:<12} {chain['length']:5d} flops, "
          f"{len(chain['latches'])} lockup latches{', inverted' if chain['inverted'] else ''}{through}")
for name, place in resets.items():
    print(f"  {name:<22} {place[0]} position {place[1]}")
for name in unchained:
    print(f"  {name:<22} outside the chains")
for label, _, loads in watched:
    print(f"  reset net {label}: {loads} loads")
for root, count in sorted(roots.items()):
    print(f"  reset nets in {root}: {count}")
if misses:
    stop(misses)

plusargs = ""
for chain in chains:
    index = port_index(chain["output"])
    plusargs += (f"+length{index}={chain['length']} +source{index}={port_index(chain['input'])} "
                 f"+invert{index}={int(chain['inverted'])}\n")
write_if_changed(arguments.plusargs, plusargs)

probe_text = f"localparam int RESET_PINS = {len(probes)};\n"
probe_text += "wire [RESET_PINS-1:0] reset_pin = {\n  " + ",\n  ".join(probes) + "};\n"
probe_text += f"localparam int RESET_REGISTERS = {max(len(resets), 1)};\n"
if resets:
    # listed from the highest bit, so that bit k is register k
    references = [f"dut.{escaped(place[2])}.Q" for place in reversed(list(resets.values()))]
    probe_text += "wire [RESET_REGISTERS-1:0] reset_register = {\n  " + ",\n  ".join(references) + "};\n"
    probe_text += ("string reset_register_name [RESET_REGISTERS] = '{" +
                   ", ".join(f'"{name}"' for name in resets) + "};\n")
else:
    probe_text += "wire [RESET_REGISTERS-1:0] reset_register = 1'b0;\n"
    probe_text += "string reset_register_name [RESET_REGISTERS] = '{\"\"};\n"
probe_text += f"localparam int RESET_NETS = {len(watched)};\n"
probe_text += "wire [RESET_NETS-1:0] reset_net = {\n  " + ",\n  ".join(probe for _, probe, _ in reversed(watched)) + "};\n"
probe_text += ("string reset_net_name [RESET_NETS] = '{" +
               ", ".join(f'"{label}"' for label, _, _ in watched) + "};\n")
write_if_changed(arguments.probes, probe_text)
print("trace_chains: PASS")
