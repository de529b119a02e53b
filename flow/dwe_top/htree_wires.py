# ============================================================================
# htree_wires.py: H-tree special wiring into routed wiring
# ============================================================================

import json
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import settings as cfg

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(cfg.BUILD, "5_2_droute.odb"))
block = design.getBlock()
db_tech = block.getTech()
htree = json.load(open(os.path.join(cfg.BUILD, "htree.json")))

# The extractor reads routed wiring only, so once the detailed router is
# done the trunks become routed wires of exactly the drawn shapes, widths
# held by a non-default rule.
widths = {}
for shapes in htree["nets"].values():
    for shape in shapes:
        if shape["kind"] == "wire":
            widths.setdefault(shape["layer"], set()).add(shape["width"])
for name, values in widths.items():
    if len(values) != 1:
        sys.exit(f"htree_wires: {name} is drawn in {len(values)} widths; one rule cannot hold them")

rule = block.findNonDefaultRule("htree") or odb.dbTechNonDefaultRule_create(block, "htree")
layer_rules = {}
for name, values in widths.items():
    tech_layer = db_tech.findLayer(name)
    layer_rule = rule.getLayerRule(tech_layer) or odb.dbTechLayerRule_create(rule, tech_layer)
    layer_rule.setWidth(values.pop())
    layer_rule.setSpacing(tech_layer.getSpacing())
    layer_rules[name] = layer_rule

count = 0
for name, shapes in htree["nets"].items():
    net = block.findNet(name)
    if not net.isSpecial():
        sys.exit(f"htree_wires: {name} is no special net; was it converted already?")
    net.destroySWires()
    net.clearSpecial()
    net.setNonDefaultRule(rule)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for shape in shapes:
        if shape["kind"] == "via":
            via = db_tech.findVia(shape["via"])
            encoder.newPath(via.getBottomLayer(), "ROUTED")
            encoder.addPoint(*shape["point"])
            encoder.addTechVia(via)
        else:
            encoder.newPath(db_tech.findLayer(shape["layer"]), "ROUTED", layer_rules[shape["layer"]])
            for point in shape["points"]:
                encoder.addPoint(*point)
        count += 1
    encoder.end()
print(f"htree_wires: {len(htree['nets'])} nets, {count} wire and via paths")

design.writeDb(os.path.join(cfg.BUILD, "5_route.odb"))
