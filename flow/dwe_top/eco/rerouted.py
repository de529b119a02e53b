# ============================================================================
# rerouted.py: nets and layers whose wiring the ECO changed
# ============================================================================

import argparse
import json
import sys
from collections import defaultdict

import odb

def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"rerouted: cannot read {path}")
    return database.getChip().getBlock()


def pieces(net):
    """Segments and vias of a net's routed wiring, by layer."""
    found = defaultdict(set)
    wire = net.getWire() if net is not None else None
    if wire is None:
        return found, []
    sequence = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        sequence.append(operation)
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            sequence.append(point)
            if last is not None and point != last:
                found[layer].add((min(last, point), max(last, point)))
            elif last is None:
                found[layer].add((point, point))
            last = point
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if operation == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            found[via.getName()].add(("via", last))
            layer = via.getTopLayer().getName() if layer == via.getBottomLayer().getName() else via.getBottomLayer().getName()
        elif operation == odb.dbWireDecoder.RECT:
            found[layer].add(("rect", last))
        operation = decoder.next()
    return found, sequence


def pin_changes(start, final):
    """Nets whose pins differ between two databases, new and removed nets included."""
    def pins(block):
        found = {}
        for net in block.getNets():
            found[net.getName()] = frozenset(
                [(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
                + [("PIN", bterm.getName()) for bterm in net.getBTerms()])
        return found

    before = pins(start)
    after = pins(final)
    return sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))


def changed_nets(start, final, skip_special=False):
    """Nets whose routed wiring differs, with the layers where it does."""
    changed = {}
    names = {net.getName() for net in start.getNets()} | {net.getName() for net in final.getNets()}
    for name in sorted(names):
        old_net = start.findNet(name)
        new_net = final.findNet(name)
        if skip_special and new_net is not None and new_net.isSpecial():
            continue
        old, old_sequence = pieces(old_net)
        new, new_sequence = pieces(new_net)
        differ = sorted(layer for layer in set(old) | set(new) if old.get(layer, set()) != new.get(layer, set()))
        if not differ and old_sequence != new_sequence:
            differ = ["order"]
        if differ:
            changed[name] = differ
    return changed


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--patch", required=True, help="patch.json of the patch stage")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = load(arguments.start)
    final = load(arguments.final)
    with open(arguments.patch) as handle:
        touched = set(json.load(handle)["touched_nets"])

    changed = changed_nets(start, final)
    pinned = pin_changes(start, final)
    layers = defaultdict(int)
    for differ in changed.values():
        for layer in differ:
            layers[layer] += 1

    beyond = sorted(set(changed) - touched)
    untouched_patch = sorted(touched - set(changed))
    record = {
        "nets_rerouted": len(changed),
        "nets_with_changed_pins": len(pinned),
        "patch_nets": len(touched),
        "rerouted_beyond_patch": beyond,
        "patch_nets_unchanged": untouched_patch,
        "layers_changed": dict(sorted(layers.items())),
        "nets": changed,
    }
    with open(arguments.out, "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"rerouted: {len(pinned)} nets with changed pins, {len(changed)} with changed wiring, "
          f"{len(touched)} patch nets, {len(beyond)} beyond the patch")
    print("rerouted: layers with changed wiring: " + ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())))
    for name in beyond[:40]:
        print(f"  beyond the patch: {name} on {', '.join(changed[name])}")
