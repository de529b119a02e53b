# ============================================================================
# layer_rc.py: wire resistance and capacitance per layer from an extraction
# ============================================================================
# Run in openroad -python on a routed database and the SPEF extracted from it.
# Each net's routed length on every layer and its via cuts are read from the
# database, and its total resistance and capacitance from the SPEF, scaled by
# the file's own units. Over the signal (or clock) nets of at least
# --min-length um, resistance is fitted to length and cuts and capacitance to
# length, per layer, by least squares. The mean over those nets, weighted by
# length, serves a wire whose layer is not known yet.

import argparse
import re
import sys

import numpy
import odb

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from sessions import MeasureError


# ---- database ----------------------------------------------------------------
def routed_nets(block, wanted_layers, kind):
    """{net name: ({layer: um}, {cut layer: cuts})} of the routed nets of one kind."""
    units = block.getDbUnitsPerMicron()
    nets = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() != kind or net.isSpecial():
            continue
        lengths, cuts = {}, {}
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            previous = path.point
            while paths.getNextShape(shape):
                point = shape.point
                if shape.shape.isVia():
                    via = shape.shape.getTechVia() or shape.shape.getVia()
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getType() == "CUT":
                            cuts[layer.getName()] = cuts.get(layer.getName(), 0) + 1
                else:
                    name = shape.layer.getName()
                    distance = abs(point.getX() - previous.getX()) + abs(point.getY() - previous.getY())
                    lengths[name] = lengths.get(name, 0.0) + distance / units
                previous = point
        if set(lengths) - set(wanted_layers):
            continue
        nets[net.getName()] = (lengths, cuts)
    return nets


# ---- SPEF --------------------------------------------------------------------
UNIT = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """{net name: (ohm, farad)}: the sum of every resistor and the total capacitance."""
    names, totals = {}, {}
    cap_unit = res_unit = None
    net, section = None, None
    try:
        file = open(path)
    except OSError as error:
        raise MeasureError(f"{path}: {error.strerror}")
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * UNIT[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * UNIT[words[2].upper()]
            elif key == "*D_NET":
                net = re.sub(r"\\(.)", r"\1", names.get(words[1], words[1]))
                totals[net] = [0.0, float(words[2]) * cap_unit]
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net, section = None, None
            elif section == "*RES" and net is not None:
                totals[net][0] += float(words[3]) * res_unit
            elif section is None and net is None and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
    if cap_unit is None or res_unit is None or not totals:
        raise MeasureError(f"{path}: no units or no nets")
    return totals


# ---- fit ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--layers", default="Metal1,Metal2,Metal3,Metal4,Metal5")
    parser.add_argument("--min-length", type=float, default=50.0)
    parser.add_argument("--kind", default="SIGNAL", choices=["SIGNAL", "CLOCK"])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    layers = arguments.layers.split(",")

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.db)
    block = database.getChip().getBlock()
    cut_layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "CUT"]
    wires = routed_nets(block, layers, arguments.kind)
    totals = read_spef(arguments.spef)

    rows = [(name, lengths, cuts) for name, (lengths, cuts) in wires.items()
            if name in totals and sum(lengths.values()) >= arguments.min_length]
    if len(rows) < 20:
        raise MeasureError(f"only {len(rows)} nets of {arguments.min_length} um or more found in both files")
    used_layers = [layer for layer in layers if any(lengths.get(layer) for _, lengths, _ in rows)]
    used_cuts = [layer for layer in cut_layers if any(cuts.get(layer) for _, _, cuts in rows)]
    length = numpy.array([[lengths.get(layer, 0.0) for layer in used_layers] for _, lengths, _ in rows])
    cut = numpy.array([[cuts.get(layer, 0) for layer in used_cuts] for _, _, cuts in rows], dtype=float)
    resistance = numpy.array([totals[name][0] for name, _, _ in rows])
    capacitance = numpy.array([totals[name][1] for name, _, _ in rows])

    res_fit = numpy.linalg.lstsq(numpy.hstack([length, cut]), resistance, rcond=None)[0]
    cap_fit = numpy.linalg.lstsq(length, capacitance, rcond=None)[0]
    res_error = numpy.hstack([length, cut]) @ res_fit - resistance
    cap_error = length @ cap_fit - capacitance

    # set_layer_rc takes kohm/um and pF/um
    lines = [f"database    {arguments.db}", f"spef        {arguments.spef}",
             f"nets        {len(rows)} {arguments.kind.lower()} nets of {arguments.min_length:g} um or more",
             f"residual    resistance rms {numpy.sqrt(numpy.mean(res_error ** 2)):.1f} ohm, "
             f"capacitance rms {numpy.sqrt(numpy.mean(cap_error ** 2)) * 1e15:.2f} fF",
             "",
             f"{'layer':<10} {'length_um':>12} {'kohm_per_um':>12} {'pf_per_um':>12}"]
    for index, layer in enumerate(used_layers):
        lines.append(f"{layer:<10} {length[:, index].sum():>12.0f} {res_fit[index] / 1e3:>12.5E} "
                     f"{cap_fit[index] * 1e12:>12.5E}")
    weights = length.sum(axis=0)
    lines.append(f"{'mean':<10} {weights.sum():>12.0f} {weights @ res_fit[:len(used_layers)] / weights.sum() / 1e3:>12.5E} "
                 f"{weights @ cap_fit / weights.sum() * 1e12:>12.5E}")
    lines.append("")
    lines.append(f"{'cut':<10} {'cuts':>12} {'kohm_per_cut':>12}")
    for index, layer in enumerate(used_cuts):
        lines.append(f"{layer:<10} {cut[:, index].sum():>12.0f} {res_fit[len(used_layers) + index] / 1e3:>12.5E}")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except MeasureError as error:
        print(f"layer rc: FAIL, {error}")
        sys.exit(1)
