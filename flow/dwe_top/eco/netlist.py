# ============================================================================
# netlist.py: gate netlists of the top read through Yosys
# ============================================================================

import json
import os
import re
import subprocess
import tempfile

REGISTER = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+|dllrq\w+)$")
BUFFER   = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
TIE      = re.compile(r"sg13g2_tie(hi|lo)$")
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}


def register_key(name):
    """A register's name without the mapper's type suffix, as in u_x.state[3]."""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name)


def liberty_files():
    return os.environ["TOP_SLOW_LIBS"].split()


def yosys(script, log):
    with open(log, "w") as handle:
        subprocess.run(["yosys", "-q", "-l", log + ".full", "-p", script], stdout=handle,
                       stderr=subprocess.STDOUT, check=True, env=dict(os.environ, TMPDIR="/tmp"))


class Netlist:
    """One flat module, with every cell and bit as Yosys numbers them."""

    def __init__(self, path, work):
        os.makedirs(work, exist_ok=True)
        base = os.path.join(work, os.path.basename(path).replace(".v", ""))
        reads = "; ".join(f"read_liberty -lib {lib}" for lib in liberty_files())
        yosys(f"{reads}; read_verilog {path}; write_json {base}.json", base + ".json.log")
        with open(base + ".json") as handle:
            data = json.load(handle)
        tops = [name for name, module in data["modules"].items()
                if module.get("attributes", {}).get("blackbox") is None and module["cells"]]
        if len(tops) != 1:
            raise SystemExit(f"netlist: {path} holds {len(tops)} modules with cells")
        module = data["modules"][tops[0]]
        self.path = path
        self.name = tops[0]
        self.ports = {name: (port["direction"], port["bits"]) for name, port in module["ports"].items()}
        self.cells = {name: (cell["type"], cell["connections"], cell.get("port_directions", {}))
                      for name, cell in module["cells"].items()}
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: item[1]["hide_name"]):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names.setdefault(bit, label)

        # drivers and loads of every bit
        self.driver = {}
        self.loads = {}
        for name, (direction, bits) in self.ports.items():
            for index, bit in enumerate(bits):
                if direction == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for name, (kind, pins, directions) in self.cells.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = ("cell", name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append(("cell", name, pin, index))

        self.registers = {}
        for name, (kind, pins, directions) in self.cells.items():
            if REGISTER.match(kind):
                key = register_key(name)
                if key in self.registers:
                    raise SystemExit(f"netlist: two registers named {key} in {path}")
                self.registers[key] = name
        self.keys = {name: key for key, name in self.registers.items()}

    def is_register(self, cell):
        return REGISTER.match(self.cells[cell][0]) is not None

    def is_macro(self, cell):
        return not self.cells[cell][0].startswith("sg13g2_")

    def pin_bits(self, cell, pin):
        return self.cells[cell][1][pin]
