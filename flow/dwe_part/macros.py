# ============================================================================
# macros.py: tile-buffer SRAM column and trunk-slot keep-out
# ============================================================================

import re

import odb


def sram_master(session):
    master = session.design.getDb().findMaster(session.setting("sram_master"))
    if master is None:
        raise RuntimeError("SRAM master not found in the loaded LEF")
    return master


def find_banks(session):
    name = session.setting("sram_master")
    pattern = re.compile(session.setting("bank_pattern"))
    banks = {}
    for inst in session.block.getInsts():
        if inst.getMaster().getName() != name:
            continue
        match = pattern.search(inst.getName())
        if match is None:
            raise RuntimeError(f"SRAM {inst.getName()} is no tile-buffer bank")
        banks[int(match.group(1))] = inst
    if sorted(banks) != [0, 1, 2, 3]:
        raise RuntimeError(f"expected banks 0 to 3, found {sorted(banks)}")
    return banks


def column_order(session):
    """Bank numbers from north to south."""
    return [int(word) for word in session.words("bank_column")]


def column_rows(session, sram, core_height):
    """Bottom edge of each bank above the core's bottom."""
    height = session.microns(sram.getHeight())
    channel = session.number("pin_channel")
    bottoms = [core_height - height, core_height - 2 * height - channel,
               height + channel, 0.0]
    return dict(zip(column_order(session), bottoms))


def column_orient(session):
    """North bank of each pin channel in R0 (pins south), south bank in MX."""
    return dict(zip(column_order(session), ["R0", "MX", "R0", "MX"]))


def keep_out_area(session, sram, core_height):
    """Area of the banks and their halos inside the core."""
    width = session.microns(sram.getWidth())
    height = session.microns(sram.getHeight())
    halo = session.number("macro_halo")
    area = 0.0
    for bottom in column_rows(session, sram, core_height).values():
        low = max(bottom - halo, 0.0)
        high = min(bottom + height + halo, core_height)
        area += (width + halo) * (high - low)
    return area


def place_banks(session, sram):
    block = session.block
    core = block.getCoreArea()
    core_height = session.microns(core.dy())
    orient = column_orient(session)
    site = 0.48
    x_left = session.microns(core.xMax() - sram.getWidth()) - session.microns(core.xMin())
    x_left = session.microns(core.xMin()) + int(x_left / site) * site

    # The column stands flush with the outer core edge. Each bank faces its
    # pins (bottom edge in R0) into the pin channel that it shares.
    for bank, inst in find_banks(session).items():
        y = session.microns(core.yMin()) + column_rows(session, sram, core_height)[bank]
        inst.setOrient(orient[bank])
        inst.setLocation(session.dbu(x_left), session.dbu(y))
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        print(f"Bank {bank}: {inst.getName()} {orient[bank]} at "
              f"({session.microns(box.xMin()):.2f}, {session.microns(box.yMin()):.2f})")


def trunk_band(session):
    """Rows whose rails lose their TopMetal1 vias under the trunk slot."""
    block = session.block
    die = block.getDieArea()
    core = block.getCoreArea()
    row_height = 3.78
    centre = session.microns(die.yCenter())
    half = session.number("trunk_slot_height") / 2
    base = session.microns(core.yMin())
    low = base + int((centre - half - base) / row_height) * row_height
    high = base + (int((centre + half - base) / row_height) + 1) * row_height
    return low, high


def block_trunk_rows(session):
    """Rows under the trunk slot are removed, so that they carry no rail."""
    block = session.block
    core = block.getCoreArea()
    low, high = (session.dbu(y) for y in trunk_band(session))
    odb.dbBlockage_create(block, core.xMin(), low, core.xMax(), high)
    removed = 0
    for row in list(block.getRows()):
        box = row.getBBox()
        if box.yMin() >= low and box.yMax() <= high:
            odb.dbRow_destroy(row)
            removed += 1
    print(f"Trunk slot: {removed} rows removed from {session.microns(low):.2f} "
          f"to {session.microns(high):.2f} um")


def block_channels(session, sram):
    """Soft blockages over the pin channels and the corridor beyond the logic region."""
    block = session.block
    core = block.getCoreArea()
    banks = find_banks(session)
    x_edge = min(inst.getBBox().xMin() for inst in banks.values())
    bottoms = sorted(inst.getBBox().yMin() for inst in banks.values())
    tops = sorted(inst.getBBox().yMax() for inst in banks.values())

    # South channel, corridor, north channel
    depths = [session.number("channel_open_depth"), 0.0, session.number("channel_open_depth")]
    for y_low, y_high, depth in zip(tops[:-1], bottoms[1:], depths):
        x_low = x_edge + session.dbu(depth)
        blockage = odb.dbBlockage_create(block, x_low, y_low, core.xMax(), y_high)
        blockage.setSoft()
        print(f"Soft blockage from ({session.microns(x_low):.2f}, {session.microns(y_low):.2f}) "
              f"to ({session.microns(core.xMax()):.2f}, {session.microns(y_high):.2f})")
