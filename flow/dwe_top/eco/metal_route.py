# ============================================================================
# metal_route.py: detailed routing of the rewired nets, others held
# ============================================================================

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rerouted import changed_nets, load

frozen_build = os.environ.get("FROZEN_BUILD", "build/dwe_top")
eco_build = os.environ.get("ECO_BUILD", "build/eco")
reports = os.path.join(eco_build, "reports")
hold_file = os.path.join(eco_build, "hold.txt")
MOVED_AGAIN = 3
last_round = os.environ.get("ECO_LAST_ROUND") == "1"
END_ITERATION = 5

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(eco_build, "5_1_grt.odb"))
block = design.getBlock()


def tcl(command):
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_message]")
    if design.evalTclString("set ::eco_status") != "0":
        raise SystemExit(f"metal_route: {command}: {design.evalTclString('set ::eco_message')}")


with open(os.path.join(eco_build, "patch.json")) as handle:
    touched = set(json.load(handle)["touched_nets"])
held_names = []
if os.path.exists(hold_file):
    with open(hold_file) as handle:
        held_names = [line.strip() for line in handle if line.strip()]


# ---- held nets -----------------------------------------------------------------
# The router reroutes neighbours to clear its own violations. A net that it
# moved in an earlier round is held here: its wire is set aside and its exact
# shapes stand in as special wiring without guides, which the router treats
# as fixed, and the wire comes back unchanged once routing is done.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                shapes.append(((shape.getTechVia() or shape.getVia()), piece.point.getX(), piece.point.getY()))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


held = {}
for name in held_names:
    net = block.findNet(name)
    if net is None or net.getWire() is None or name in touched:
        continue
    wire = net.getWire()
    shapes = wire_shapes(wire)
    wire.detach()
    net.clearGuides()
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in shapes:
        odb.dbSBox_create(swire, *item, "NONE")
    held[name] = wire
missing = [name for name in held_names if name not in held]
if missing:
    raise SystemExit(f"metal_route: cannot hold {', '.join(missing)}")
print(f"metal_route: {len(held)} nets held")

# ---- routing -----------------------------------------------------------------------
# Only the patch's nets keep guides, so the router completes them alone and
# treats every other wire as fixed. Their old guides reach Metal5, which
# stops a router capped at Metal4 (DRT-0155); with the range up to Metal5
# the router moved 9 other nets and put the fix's output on Metal5, which
# must not change (run r26-eco).
for net in block.getNets():
    if net.getName() not in touched:
        net.clearGuides()
tcl("set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4")
if os.path.exists(f"{reports}/eco_route_drc.rpt"):
    os.remove(f"{reports}/eco_route_drc.rpt")
tcl(f"detailed_route -output_drc {reports}/eco_route_drc.rpt -verbose 1 -droute_end_iter {END_ITERATION}")

for name, wire in held.items():
    net = block.findNet(name)
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)

# ---- checks ------------------------------------------------------------------------
frozen = load(os.path.join(frozen_build, "6_final.odb"))
moved = sorted(set(changed_nets(frozen, block, skip_special=True)) - touched)
with open(os.path.join(reports, "eco_route_moved.txt"), "w") as handle:
    handle.write("".join(f"{name}\n" for name in moved))
if moved and not last_round:
    with open(hold_file, "a") as handle:
        handle.write("".join(f"{name}\n" for name in moved))
    print(f"metal_route: the router moved {len(moved)} nets beyond the patch ({', '.join(moved)}), held next round")
    sys.exit(MOVED_AGAIN)
if moved:
    print(f"metal_route: the router moved {len(moved)} nets beyond the patch in the last round "
          f"({', '.join(moved)}); they stay, and the sign-off goal nets_rerouted judges them")

# A held net's special copy can read as too close to an unmoved neighbour,
# which the router cannot clear since both are fixed to it (run r26-eco). A
# violation passes only where every net in it still has its 1.3 wiring
# around the marker, so that the layout there is the signed-off one; the
# sign-off routing and DRC checks then judge the whole layout.
def local_pieces(block_, name, box):
    net = block_.findNet(name)
    if net is None or net.getWire() is None:
        return None
    found = set()
    for item in wire_shapes(net.getWire()):
        if isinstance(item[0], odb.dbTechLayer):
            layer, x1, y1, x2, y2 = item
            if x1 < box[2] and box[0] < x2 and y1 < box[3] and box[1] < y2:
                found.add((layer.getName(), x1, y1, x2, y2))
        elif box[0] <= item[1] <= box[2] and box[1] <= item[2] <= box[3]:
            found.add((item[0].getName(), item[1], item[2]))
    return found


remaining = []
with open(f"{reports}/eco_route_drc.rpt") as handle:
    text = handle.read()
dbu = block.getDbUnitsPerMicron()
entries = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
if len(entries) != text.count("violation type:"):
    raise SystemExit("metal_route: the router's violation report has entries that cannot be read")
for entry in entries:
    kind, sources, *corners = entry
    x1, y1, x2, y2 = (float(value) for value in corners)
    box = (int((x1 - 1) * dbu), int((y1 - 1) * dbu), int((x2 + 1) * dbu), int((y2 + 1) * dbu))
    nets = [source[4:] for source in sources.split() if source.startswith("net:")]
    fresh = [name for name in nets if local_pieces(block, name, box) != local_pieces(frozen, name, box)]
    if fresh or not nets:
        remaining.append(f"{kind} between {', '.join(nets) or 'no net'} at ({x1}, {y1})")
    else:
        print(f"metal_route: {kind} between {', '.join(nets)} at ({x1}, {y1}) lies on 1.3 wiring alone")
if remaining:
    raise SystemExit(f"metal_route: {len(remaining)} violations on new wiring: " + "; ".join(remaining[:10]))

# Antenna diodes would be new cells, so a violation stops the stage
tcl(f"set ::eco_antenna [check_antennas -report_file {reports}/eco_route_antenna.rpt]")
violations = int(design.evalTclString("set ::eco_antenna"))
if violations:
    raise SystemExit(f"metal_route: {violations} nets break the antenna rule after routing")
print(f"metal_route: {len(moved)} nets beyond the patch moved, {len(held)} held, no antenna violation")
tcl(f"write_db {eco_build}/5_2_droute.odb")
