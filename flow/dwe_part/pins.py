# ============================================================================
# pins.py: dwe_part chain, test and clock pins
# ============================================================================

import odb

# West (inner) and east (outer) chain pins in matching order, so that each
# pin stands at the height of its partner on the neighbouring copy.
INNER_CHAIN = [f"inner_fill[{bit}]" for bit in range(80)] + ["inner_res_credit"] \
    + [f"inner_res_data[{bit}]" for bit in range(32)] \
    + ["inner_res_valid", "inner_res_last", "inner_res_source"]
OUTER_CHAIN = [name.replace("inner_", "outer_") for name in INNER_CHAIN]
TEST_PINS = ["rst_n", "position", "scan_en"] + [f"scan_in[{bit}]" for bit in range(4)] \
    + [f"scan_out[{bit}]" for bit in range(4)]


def edge_pin(session, name, layer, x_low, x_high, y):
    bterm = session.block.findBTerm(name)
    if bterm is None:
        raise RuntimeError(f"port {name} not found")
    half = layer.getWidth() // 2
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, x_low, y - half, x_high, y + half)
    pin.setPlacementStatus("FIRM")


def place_pins(session):
    block = session.block
    tech = session.design.getDb().getTech()
    layer = tech.findLayer(session.setting("pin_layer"))
    die = block.getDieArea()
    pitch = session.dbu(session.number("pin_pitch"))
    depth = session.dbu(session.number("pin_depth"))
    track = session.dbu(session.number("track_pitch_y"))

    names = {bterm.getName() for bterm in block.getBTerms()}
    expected = set(INNER_CHAIN + OUTER_CHAIN + TEST_PINS + ["clk"])
    if names != expected:
        raise RuntimeError(f"ports differ from the plan: {sorted(names ^ expected)}")

    # Chain band centred on the corridor, on Metal3 tracks two apart
    span = (len(INNER_CHAIN) - 1) * pitch
    first = (die.yCenter() - span // 2) // track * track
    for index, (inner, outer) in enumerate(zip(INNER_CHAIN, OUTER_CHAIN)):
        y = first + index * pitch
        edge_pin(session, inner, layer, die.xMin(), die.xMin() + depth, y)
        edge_pin(session, outer, layer, die.xMax() - depth, die.xMax(), y)

    # Test and reset pins on the inner edge, just north of the chain band
    start = first + span + session.dbu(session.number("test_pin_gap")) // track * track
    for index, name in enumerate(TEST_PINS):
        edge_pin(session, name, layer, die.xMin(), die.xMin() + depth, start + index * pitch)

    # The clock tap is an interior Metal4 pin at the partition's centre, under
    # the Metal5 track that the H-tree branch keeps free.
    clock_layer = tech.findLayer(session.setting("clock_pin_layer"))
    width, height = (session.dbu(float(v)) for v in session.words("clock_pin_size"))
    x_track = session.dbu(session.number("track_pitch_x"))
    x = die.xCenter() // x_track * x_track
    y = die.yCenter()
    pin = odb.dbBPin_create(block.findBTerm("clk"))
    odb.dbBox_create(pin, clock_layer, x - width // 2, y - height // 2, x + width // 2, y + height // 2)
    pin.setPlacementStatus("FIRM")

    print(f"Pins: {len(INNER_CHAIN)} chain pairs from y = {session.microns(first):.2f} "
          f"to {session.microns(first + span):.2f} um, clk at "
          f"({session.microns(x):.2f}, {session.microns(y):.2f}) on {clock_layer.getName()}")
