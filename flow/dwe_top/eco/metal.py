# ============================================================================
# metal.py: spare cells rewired on the frozen top
# ============================================================================

import json
import os
import re

import odb
from openroad import Design, Tech

frozen_build = os.environ.get("FROZEN_BUILD", "build/dwe_top")
eco_build = os.environ.get("ECO_BUILD", "build/eco")
reports = os.path.join(eco_build, "reports")
os.makedirs(reports, exist_ok=True)

tech = Tech()
design = Design(tech)


def tcl(command):
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]")
    if design.evalTclString("set ::eco_status") != "0":
        raise SystemExit(f"metal: {command}: {design.evalTclString('set ::eco_message')}")


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


frozen_db = os.path.relpath(os.path.join(frozen_build, "6_final.odb"), eco_build)
tcl(f"set stage_input {frozen_db}; source flow/dwe_top/corners.tcl")
block = design.getBlock()
with open(os.path.join(eco_build, "plan.json")) as handle:
    plan = json.load(handle)
cells_before = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient().__str__())
                for inst in block.getInsts()}

# ---- layers ------------------------------------------------------------------------
# The fix is routed below Metal5, which with everything above it stays as
# in release 1.3. The adjustments are those of the top's own global route.
tcl("set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4")
with open("flow/dwe_top/global_route.tcl") as handle:
    for line in handle:
        if re.match(r"set_global_routing_layer_adjustment Metal[1-4] ", line):
            tcl(line.strip())
tcl("global_route -start_incremental")

# ---- rewiring ----------------------------------------------------------------------
touched = set()
start_pins = {net.getName(): {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
              for net in block.getNets()}


def find_iterm(text):
    inst_name, pin = text.rsplit("/", 1)
    inst = block.findInst(db_name(inst_name))
    if inst is None or inst.findITerm(pin) is None:
        raise SystemExit(f"metal: no pin {text}")
    return inst.findITerm(pin)


new_nets = {}
for name, cell in plan["cells"].items():
    net = block.findNet(cell["output"])
    if net is not None:
        raise SystemExit(f"metal: net {cell['output']} exists already")
    new_nets[cell["output"]] = odb.dbNet_create(block, cell["output"])
    touched.add(cell["output"])


# Spares and their tie nets are held dont-touch, which bars every edit, so
# the flags are lifted for each change and set again after it.
def rewire(iterm, net):
    inst = iterm.getInst()
    old = iterm.getNet()
    held = [(item, item.isDoNotTouch()) for item in (inst, old, net) if item is not None]
    for item, _ in held:
        item.setDoNotTouch(False)
    if old is not None:
        touched.add(old.getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())
    for item, flag in held:
        item.setDoNotTouch(flag)


def source_net(source):
    if source in new_nets:
        return new_nets[source]
    return find_iterm(source).getNet()


for name, cell in plan["cells"].items():
    inst = block.findInst(cell["spare"])
    if inst is None or inst.getMaster().getName() != cell["master"]:
        raise SystemExit(f"metal: {cell['spare']} is no {cell['master']}")
    for pin, source in cell["inputs"].items():
        if source == "tie":
            continue
        rewire(inst.findITerm(pin), source_net(source))
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1 or outputs[0].getNet() is not None:
        raise SystemExit(f"metal: {cell['spare']} has no free output")
    rewire(outputs[0], new_nets[cell["output"]])

for move in plan["moves"]:
    iterm = find_iterm(move["pin"])
    if iterm.getNet().getName() != move["old_net"]:
        raise SystemExit(f"metal: {move['pin']} is on {iterm.getNet().getName()}, not {move['old_net']}")
    rewire(iterm, new_nets[move["net"]])

# A net that lost pins, and every new net, is routed from scratch. A net
# that only gained spare inputs keeps its wiring, so that its driver's pin is
# reached as before, and the router adds the branches.
gained_only = set()
for name in touched:
    net = block.findNet(name)
    pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    if name in start_pins and start_pins[name] <= pins:
        gained_only.add(name)
for name in sorted(touched - gained_only):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl("global_route -end_incremental -congestion_report_file " + os.path.join(reports, "eco_congestion.rpt"))

# ---- checks ----------------------------------------------------------------------------
cells_after = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient().__str__())
               for inst in block.getInsts()}
if cells_after != cells_before:
    raise SystemExit("metal: the cells changed, which a metal-only patch must not do")

# ---- parasitics ------------------------------------------------------------------------
# The incremental route holds only the patch's nets, so an estimate alone
# leaves every other net without its wires. Those nets keep their 1.3
# wiring, so each corner reads the frozen top's extraction of that corner,
# with the patch's nets swapped for their estimate. One SPEF a corner is
# read, because a second read_spef drops the nets the first annotated.
def spef_blocks(path):
    """Header, name map and {net: block lines} of a SPEF, names without escapes."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    header, names, blocks = [], {}, {}
    index = 0
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        line = lines[index]
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
            names[words[0]] = words[1]
        header.append(line)
        index += 1
    net = None
    for line in lines[index:]:
        if line.startswith("*D_NET"):
            net = names.get(line.split()[1], line.split()[1]).replace("\\", "")
            blocks[net] = []
        if net is not None:
            blocks[net].append(line)
        if line.startswith("*END"):
            net = None
    return header, blocks


def unit(header, key):
    for line in header:
        if line.startswith(key):
            value, name = line.split()[1:3]
            return float(value) * {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}[name.upper()]
    raise SystemExit(f"metal: SPEF without {key}")


def rescale(net_lines, cap_scale, res_scale):
    """A net's values in another file's units."""
    out, section = [], None
    for line in net_lines:
        words = line.split()
        if line.startswith("*D_NET"):
            out.append(f"{words[0]} {words[1]} {float(words[2]) * cap_scale:.6g}")
            continue
        if line.startswith("*"):
            section = words[0]
        elif section in ("*CAP", "*RES") and words:
            words[-1] = f"{float(words[-1]) * (cap_scale if section == '*CAP' else res_scale):.6g}"
            line = " ".join(words)
        out.append(line)
    return out


estimated = os.path.join(eco_build, "eco_grt")
tcl(f"estimate_parasitics -global_routing -spef_file {estimated}.spef")
patch_nets = {name.replace("\\", "") for name in touched}
for corner in ("slow", "fast"):
    frozen_header, frozen = spef_blocks(os.path.join(frozen_build, f"6_final_{corner}.spef"))
    estimate_header, estimate = spef_blocks(f"{estimated}_{corner}.spef")
    cap_scale = unit(estimate_header, "*C_UNIT") / unit(frozen_header, "*C_UNIT")
    res_scale = unit(estimate_header, "*R_UNIT") / unit(frozen_header, "*R_UNIT")
    missing = patch_nets - set(estimate)
    if missing:
        raise SystemExit(f"metal: no estimate for {sorted(missing)[0]}")
    with open(f"{estimated}_merged_{corner}.spef", "w") as handle:
        handle.write("\n".join(frozen_header) + "\n")
        for net, net_lines in frozen.items():
            if net not in patch_nets:
                handle.write("\n".join(net_lines) + "\n\n")
        for net in sorted(patch_nets):
            handle.write("\n".join(rescale(estimate[net], cap_scale, res_scale)) + "\n\n")
    tcl(f"read_spef -corner {corner} {estimated}_merged_{corner}.spef")
tcl('report_figures "eco, spares rewired"')
tcl(f"report_checks -path_delay max -scenes slow -through [get_pins {{{' '.join(m['pin'] for m in plan['moves'])}}}] "
    f"-format full -digits 3 -fields {{fanout cap slew}} > {reports}/eco_grt_stride.rpt")
with open(os.path.join(eco_build, "patch.json"), "w") as handle:
    json.dump({"touched_nets": sorted(touched), "new_nets": sorted(new_nets),
               "wiring_kept": sorted(gained_only)}, handle, indent=1)
print(f"metal: {len(plan['cells'])} spares rewired, {len(plan['moves'])} loads moved, "
      f"{len(touched)} nets to route ({len(new_nets)} new)")
# ---- H-tree trunks ---------------------------------------------------------------
# The frozen trunks are routed wiring under a non-default rule, which the
# detailed router refuses on nets without guides (DRT-0415). They become
# special again, drawn as htree.py drew them, so that the router leaves them
# alone, and the route stage's htree_wires.py turns them back afterwards.
with open(os.path.join(frozen_build, "htree.json")) as handle:
    htree = json.load(handle)
with open(os.path.join(eco_build, "htree.json"), "w") as handle:
    json.dump(htree, handle)
db_tech = block.getTech()
for name, shapes in htree["nets"].items():
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    wire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape["kind"] == "via":
            odb.dbSBox_create(wire, db_tech.findVia(shape["via"]), *shape["point"], "NONE")
            continue
        (x1, y1), (x2, y2) = shape["points"]
        half = shape["width"] // 2
        odb.dbSBox_create(wire, db_tech.findLayer(shape["layer"]), min(x1, x2) - half, min(y1, y2) - half,
                          max(x1, x2) + half, max(y1, y2) + half, "NONE")

tcl(f"write_db {eco_build}/5_1_grt.odb")
