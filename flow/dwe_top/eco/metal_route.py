# ============================================================================
# metal_route.py: detailed routing of the rewired nets, others held
# ============================================================================

import json
import os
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
held = {}
for name in held_names:
    net = block.findNet(name)
    if net is None or net.getWire() is None or name in touched:
        raise SystemExit(f"metal_route: cannot hold {name}")
    wire = net.getWire()
    special = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                special.append((via, piece.point.getX(), piece.point.getY()))
            else:
                special.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    wire.detach()
    net.clearGuides()
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in special:
        odb.dbSBox_create(swire, *item, "NONE")
    held[name] = wire
print(f"metal_route: {len(held)} nets held")

# ---- routing -----------------------------------------------------------------------
# The router completes the nets whose wires the patch removed, inside their
# new guides, which end at Metal4. Its layer range stays up to Metal5,
# because it refuses the old guides of untouched nets above it (DRT-0155).
tcl("set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5")
tcl(f"detailed_route -output_drc {reports}/eco_route_drc.rpt -verbose 1")

for name, wire in held.items():
    net = block.findNet(name)
    net.destroySWires()
    net.clearSpecial()
    wire.attach(net)

# ---- checks ------------------------------------------------------------------------
frozen = load(os.path.join(frozen_build, "6_final.odb"))
moved = sorted(set(changed_nets(frozen, block, skip_special=True)) - touched)
if moved:
    with open(hold_file, "a") as handle:
        handle.write("".join(f"{name}\n" for name in moved))
    print(f"metal_route: the router moved {len(moved)} nets beyond the patch ({', '.join(moved)}), held next round")
    sys.exit(MOVED_AGAIN)

# Antenna diodes would be new cells, so a violation stops the stage
tcl(f"set ::eco_antenna [check_antennas -report_file {reports}/eco_route_antenna.rpt]")
violations = int(design.evalTclString("set ::eco_antenna"))
if violations:
    raise SystemExit(f"metal_route: {violations} nets break the antenna rule after routing")
print(f"metal_route: no net beyond the patch moved, {len(held)} held, no antenna violation")
tcl(f"write_db {eco_build}/5_2_droute.odb")
