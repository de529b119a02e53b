#!/usr/bin/env python3
# =============================================================================
# test_model.py: known-value self test of the reference model
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dwe_model as model

results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    if got == expected:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def pattern_plane(width, height):
    return [[(7 * x + 13 * y + (x * y) % 5) % 256 for x in range(width)] for y in range(height)]


def plane_memory(plane, base, stride):
    memory = bytearray(1 << 16)
    for y, row in enumerate(plane):
        memory[base + y * stride:base + y * stride + len(row)] = bytes(row)
    return memory


def render_from_memory(memory, corners, source_width, source_height, base, stride, coef_bits=10, signed=False):
    box = model.source_box(corners, source_width, source_height, signed)
    samples = model.box_samples(memory, box, base, stride)
    return box, model.render_tile(samples, box.corners, box.width, box.height, coef_bits)


# -----------------------------------------------------------------------------
# Weights
# -----------------------------------------------------------------------------

for coef_bits in range(8, 13):
    scale = 1 << (coef_bits - 2)
    check(f"weights t=0 C={coef_bits}", model.catmull_rom_weights(0, coef_bits), (0, scale, 0, 0))
    check(f"weights t=128 C={coef_bits}", model.catmull_rom_weights(128, coef_bits),
          (-scale // 16, 9 * scale // 16, 9 * scale // 16, -scale // 16))

check("weights t=128 C=10", model.catmull_rom_weights(128, 10), (-16, 144, 144, -16))
check("weights t=64 C=10", model.catmull_rom_weights(64, 10), (-18, 222, 58, -6))

try:
    model.check_weights()
    check("weight properties", True, True)
except ArithmeticError as fault:
    check("weight properties", str(fault), "no fault")


# -----------------------------------------------------------------------------
# Identity tile and flat plane
# -----------------------------------------------------------------------------

plane = pattern_plane(64, 48)
memory = plane_memory(plane, 0x100, 64)
identity = [(16 * 16, 16 * 16), (32 * 16, 16 * 16), (16 * 16, 32 * 16), (32 * 16, 32 * 16)]
for coef_bits in (8, 10, 12):
    _, tile = render_from_memory(memory, identity, 64, 48, 0x100, 64, coef_bits)
    expected = [row[16:32] for row in plane[16:32]]
    check(f"identity tile C={coef_bits}", tile, expected)

flat_memory = plane_memory([[77] * 64 for _ in range(48)], 0, 64)
skewed = [(37, 25), (300, 71), (90, 410), (555, 499)]
_, tile = render_from_memory(flat_memory, skewed, 64, 48, 0, 64)
check("flat plane", tile, [[77] * 16 for _ in range(16)])


# -----------------------------------------------------------------------------
# Plane edges and output clamping
# -----------------------------------------------------------------------------

beyond = [(0xFFFF, 0xFFFF)] * 4
box, tile = render_from_memory(memory, beyond, 64, 48, 0x100, 64)
check("clamped corner", box.corners[0], (16 * 63 - 16 * box.x0, 16 * 47 - 16 * box.y0))
check("beyond the plane", tile, [[plane[47][63]] * 16 for _ in range(16)])

# Half a sample from the left edge: taps -1, 0, 1, 2 read columns 0, 0, 1, 2.
ramp_memory = plane_memory([[200, 100, 40, 40] + [40] * 60 for _ in range(48)], 0, 64)
half_left = [(8, 160), (8, 160), (8, 160), (8, 160)]
_, tile = render_from_memory(ramp_memory, half_left, 64, 48, 0, 64)
check("left edge tap clamping", tile[0][0], 154)

weights_half = model.catmull_rom_weights(128)
weights_zero = model.catmull_rom_weights(0)
check("horizontal rounding", model.filter_sample([[10, 3, 13, 23]] * 4, model.catmull_rom_weights(64),
                                                weights_zero), 4)
check("output clamped low", model.filter_sample([[255, 0, 0, 255]] * 4, weights_half, weights_zero), 0)
check("output clamped high", model.filter_sample([[0, 255, 255, 0]] * 4, weights_half, weights_zero), 255)


# -----------------------------------------------------------------------------
# Source box and reads
# -----------------------------------------------------------------------------

wide = [(16 * 5, 16 * 5), (16 * 105, 16 * 6), (16 * 5, 16 * 20), (16 * 105, 16 * 21)]
box = model.source_box(wide, 200, 100)
check("cut box", (box.x0, box.y0, box.width, box.height, box.cut), (0, 4, 64, 20, True))
check("cut corner saturates", box.corners[1], (1023, 16 * 6 - 16 * 4))

exact = [(16 * 1, 0), (16 * 61, 0), (16 * 1, 16 * 10), (16 * 61, 16 * 10)]
box = model.source_box(exact, 200, 100)
check("box of exactly 64", (box.x0, box.width, box.height, box.cut), (0, 64, 13, False))

# tall, narrow boxes of 768 samples, read as 2-beat bursts
tall = [(16 * 9 + 8, 16 * 3), (16 * 17 + 8, 16 * 3), (16 * 9 + 8, 16 * 63), (16 * 17 + 8, 16 * 63)]
box = model.source_box(tall, 200, 100)
check("12 x 64 box", (box.x0, box.y0, box.width, box.height), (8, 2, 12, 64))
check("12 x 64 bursts", model.read_bursts(box, 0, 256)[:2], [(0x208, 2), (0x308, 2)])
tall = [(16 * 9 + 8, 16 * 3), (16 * 21 + 4, 16 * 3), (16 * 9 + 8, 16 * 47), (16 * 21 + 4, 16 * 47)]
box = model.source_box(tall, 200, 100)
check("16 x 48 box", (box.x0, box.y0, box.width, box.height), (8, 2, 16, 48))

check("4 KB split", model.split_burst(0xFF0, 4), [(0xFF0, 2), (0x1000, 2)])
check("ends on 4 KB", model.split_burst(0xFE0, 4), [(0xFE0, 4)])
check("starts on 4 KB", model.split_burst(0x3000, 8), [(0x3000, 8)])
box = model.source_box([(16 * 104, 16 * 3)] * 4, 189, 93)
check("row bursts", model.read_bursts(box, 0x0FF98, 4096)[:3],
      [(0x11FF8, 1), (0x12000, 1), (0x12FF8, 1)])


# -----------------------------------------------------------------------------
# Flits, result words and writes
# -----------------------------------------------------------------------------

flit = model.fill_flit(1, 1, 5, 3, 0x0123456789ABCDEF)
check("fill header", flit >> 64, 0x98AC)
check("fill banks", model.fill_bank_writes(flit), [(2, 275, 0x89ABCDEF), (3, 275, 0x01234567)])

corners = ((1, 2), (3, 4), (5, 6), (1023, 1022))
part0, part1 = model.descriptor_flits(0, 1, corners, 40, 64)
check("descriptor headers", (part0 >> 64, part1 >> 64), (0xA800, 0xAC00))
check("descriptor part 1", part1 & ((1 << 64) - 1), 5 | (39 << 10) | (6 << 16) | (63 << 26)
      | (1023 << 32) | (1022 << 48))
check("descriptor round trip", model.decode_descriptor(part0 & ((1 << 64) - 1), part1 & ((1 << 64) - 1)),
      (corners, 40, 64))
check("configuration flit", model.configuration_flit(1, 1), (0xD000 << 64) | 1)

box = model.source_box(skewed, 64, 48)
samples = model.box_samples(memory, box, 0x100, 64)
banks = [dict() for _ in range(4)]
for fill in model.box_fill_flits(1, 0, samples):
    for bank, address, data in model.fill_bank_writes(fill):
        banks[bank][address] = data
rebuilt = []
for row in range(box.height):
    data = b"".join(banks[2 * (row & 1) + (group & 1)][((row >> 1) << 3) | (group >> 1)].to_bytes(4, "little")
                    for group in range(2 * model.beats_per_row(box.width)))
    rebuilt.append(data)
check("tile buffer round trip", rebuilt, samples)

tile = [[16 * row + column for column in range(16)] for row in range(16)]
words = model.result_words(tile)
check("result word 0", words[0], 0x03020100)
check("result word 63", words[63], 0xFFFEFDFC)
writes = model.tile_writes(words, 0x40000, 256, 2, 1)
check("write row 0", writes[0], (0x40000 + 16 * 256 + 32, (0x0706050403020100, 0x0F0E0D0C0B0A0908)))
check("write row 15", writes[15][0], 0x40000 + 31 * 256 + 32)


# -----------------------------------------------------------------------------
# Command decoder
# -----------------------------------------------------------------------------

def stream(*packets):
    words = []
    for packet in packets:
        words.extend((int(index == len(packet) - 1), word) for index, word in enumerate(packet))
    return words


engine = model.Engine(bytearray(1 << 16))
engine.run(stream(
    model.frame_start_packet(),
    [0x0555AAAA, 1],
    model.register_write_packet(7, 0xFFFFFFFF),
    model.register_write_packet(8, 0),
    [0x01000000],
    model.mesh_row_packet([(0, 0)]),
))
check("decoder errors", engine.errors, [(6, 0x36), (1, 0x0555), (3, 8), (2, 0x0100), (4, 0)])
check("MESH_FORMAT written", engine.registers[model.MESH_FORMAT], 1)

frame_registers = [
    model.register_write_packet(model.SRC_BASE, 0x100),
    model.register_write_packet(model.SRC_STRIDE, 64),
    model.register_write_packet(model.SRC_SIZE, 64 | (48 << 16)),
    model.register_write_packet(model.DST_BASE, 0x8000),
    model.register_write_packet(model.DST_STRIDE, 32),
    model.register_write_packet(model.OUT_SIZE, 32 | (16 << 16)),
]
engine = model.Engine(plane_memory(plane, 0x100, 64))
mesh = [[(16 * 16 * m, 16 * 16 * n) for m in range(3)] for n in range(2)]
engine.run(stream(
    *frame_registers,
    model.frame_start_packet(),
    model.mesh_row_packet(mesh[0]),
    model.frame_start_packet(),
    model.mesh_row_packet(mesh[1] + [(1, 1)]),
))
check("frame status", engine.status, [
    (1, 0x82050001), (1, 0x82070004), (0, 0x81000000), (0, 0x00000002), (1, 0x00000000)])
check("frame output", engine.memory[0x8000:0x8010], bytes(plane[0][0:16]))


# -----------------------------------------------------------------------------
# Signed mesh points
# -----------------------------------------------------------------------------

check("MESH_FORMAT reset", model.Engine(bytearray(16)).registers[model.MESH_FORMAT], 0)

# Each axis alone, on a 64 x 48 plane: -1/16, -2048, 2047.9375 and 0
for word, signed, near in ((0xFFFF, True, True), (0xFFFF, False, False), (0x8000, True, True),
                           (0x8000, False, False), (0x7FFF, True, False), (0x7FFF, False, False),
                           (0x0000, True, True)):
    mode = "signed" if signed else "unsigned"
    check(f"x {word:#06x} {mode}", model.clamp_point((word, 80), 64, 48, signed),
          (0 if near else 16 * 63, 80))
    check(f"y {word:#06x} {mode}", model.clamp_point((80, word), 64, 48, signed),
          (80, 0 if near else 16 * 47))

# A plane of 4,096 samples: its far edge (0xFFF0) has bit 15 set, and signed
# points reach no further than 2047.9375.
check("4096 plane -1/16 signed", model.clamp_point((0xFFFF, 0xFFFF), 4096, 4096, True), (0, 0))
check("4096 plane -1/16 unsigned", model.clamp_point((0xFFFF, 0xFFFF), 4096, 4096), (0xFFF0, 0xFFF0))
check("4096 plane -2048 unsigned", model.clamp_point((0x8000, 0x8000), 4096, 4096), (0x8000, 0x8000))
check("4096 plane signed reach", max(model.clamp_point((word, 0), 4096, 16, True)[0] for word in range(1 << 16)),
      0x7FFF)
box = model.source_box([(0x7FFF, 0x7FFF)] * 4, 4096, 4096, True)
check("4096 plane box at 2047.9375", (box.x0, box.y0, box.width, box.height, box.cut, box.corners[0]),
      (2040, 2046, 10, 4, False, (127, 31)))
straddle = [(0x8000, 0), (0x7FFF, 0), (0x8000, 16 * 4), (0x7FFF, 16 * 4)]
box = model.source_box(straddle, 4096, 4096, True)
check("4096 plane -2048 signed", (box.x0, box.width, box.cut), (0, 64, True))
box = model.source_box(straddle, 4096, 4096)
check("4096 plane -2048 unsigned", (box.x0, box.width, box.cut), (2040, 11, False))

# A corner at -1/16 renders as one at 0 in signed mode, and far off in unsigned mode
negative = [(0xFFFF, 0xFFFF), (16 * 16, 0xFFFF), (0xFFFF, 16 * 16), (16 * 16, 16 * 16)]
zero = [(0, 0), (16 * 16, 0), (0, 16 * 16), (16 * 16, 16 * 16)]
signed_box, signed_tile = render_from_memory(memory, negative, 64, 48, 0x100, 64, signed=True)
zero_box, zero_tile = render_from_memory(memory, zero, 64, 48, 0x100, 64)
check("-1/16 corner box signed", signed_box, zero_box)
check("-1/16 corner tile signed", signed_tile, zero_tile)
box = model.source_box(negative, 64, 48)
check("-1/16 corner box unsigned", (box.x0, box.y0, box.width, box.height), (8, 15, 56, 33))

# MESH_FORMAT joins the working set at a frame start, not on its write
engine = model.Engine(plane_memory(plane, 0x100, 64))
mesh = [[(0xFFF0 if m == 0 else 16 * 16 * m, 0xFFF0 if n == 0 else 16 * 16 * n) for m in range(3)]
        for n in range(2)]
engine.run(stream(
    *frame_registers,
    model.register_write_packet(model.MESH_FORMAT, 1),
    model.frame_start_packet(),
    model.mesh_row_packet(mesh[0]),
    model.register_write_packet(model.MESH_FORMAT, 0xFFFFFFFE),
    model.mesh_row_packet(mesh[1]),
    model.frame_start_packet(),
    model.mesh_row_packet(mesh[0]),
    model.mesh_row_packet(mesh[1]),
))
check("signed frame errors", engine.errors, [])
check("working set modes", [frame.working.mesh_signed for frame in engine.frames], [True, False])
check("signed frame box", engine.frames[0].tiles[0].box.corners[0], (0, 0))
check("unsigned frame box", (engine.frames[1].tiles[0].box.x0, engine.frames[1].tiles[0].box.y0), (8, 15))
check("signed frame output", engine.frames[0].tiles[0].words[:4],
      model.result_words(render_from_memory(plane_memory(plane, 0x100, 64), zero, 64, 48, 0x100, 64, 12)[1])[:4])


# -----------------------------------------------------------------------------
# Destination stride against the output width
# -----------------------------------------------------------------------------

def rule_registers(destination_base=0x10000, destination_stride=64, output_size=64 | (16 << 16), part_enable=0xF):
    return [0, 96, 96 | (48 << 16), destination_base, destination_stride, output_size, part_enable, 0]


for stride, size, broken, label in (
        (48, 64 | (16 << 16), 0x10, "one step below"),
        (64, 64 | (16 << 16), 0x00, "equal"),
        (80, 64 | (16 << 16), 0x00, "one step above"),
        (1264, 1280 | (16 << 16), 0x10, "one step below 1280"),
        (1280, 1280 | (16 << 16), 0x00, "equal 1280"),
        (0x0810, 64 | (16 << 16), 0x00, "bit 11 set"),
        (0x1030, 64 | (16 << 16), 0x00, "bit 12 set"),
        (0x2030, 64 | (16 << 16), 0x00, "bit 13 set"),
        (0x4030, 64 | (16 << 16), 0x00, "bit 14 set"),
        (0x8020, 64 | (16 << 16), 0x00, "bit 15 set"),
        (0xFFF0, 1280 | (4096 << 16), 0x00, "largest stride"),
        (40, 64 | (16 << 16), 0x10, "short and not a multiple of 16"),
        (0, 64 | (16 << 16), 0x10, "zero"),
        (48, 1296 | (16 << 16), 0x20, "width above 1280"),
        (48, 72 | (16 << 16), 0x20, "width not a multiple of 16"),
        (48, 64 | (8 << 16), 0x20, "height below 16"),
        (48, 64 | (4112 << 16), 0x20, "height above 4096"),
        (48, 0, 0x20, "OUT_SIZE zero")):
    check(f"stride rule {label}", model.broken_rules(rule_registers(destination_stride=stride, output_size=size)),
          broken)

check("stride rule with DST_BASE", model.broken_rules(rule_registers(destination_base=0x10008, destination_stride=48)),
      0x18)
check("stride rule with PART_ENABLE", model.broken_rules(rule_registers(destination_stride=48, part_enable=0)), 0x50)
check("reset registers", model.broken_rules(list(model.REGISTER_RESET)), 0x36)


def frame_start_errors(*packets):
    # A frame started in error waits for mesh rows that never come
    engine = model.Engine(bytearray(1 << 16))
    try:
        engine.run(stream(*packets))
    except ValueError as fault:
        return str(fault)
    return engine.errors, len(engine.status)


base_registers = [
    model.register_write_packet(model.SRC_STRIDE, 96),
    model.register_write_packet(model.SRC_SIZE, 96 | (48 << 16)),
    model.register_write_packet(model.DST_BASE, 0x8000),
]

# either write order, and bits above the register's 16 are dropped before the compare
check("OUT_SIZE written last", frame_start_errors(
    *base_registers,
    model.register_write_packet(model.DST_STRIDE, 48),
    model.register_write_packet(model.OUT_SIZE, 64 | (16 << 16)),
    model.frame_start_packet(),
), ([(6, 0x10)], 1))
check("DST_STRIDE written last", frame_start_errors(
    *base_registers,
    model.register_write_packet(model.OUT_SIZE, 64 | (16 << 16)),
    model.register_write_packet(model.DST_STRIDE, 0x10030),
    model.frame_start_packet(),
), ([(6, 0x10)], 1))

# refused, then accepted after a later write, with the frame run to its end
identity_mesh = [[(16 * 16 * m, 16 * 16 * n) for m in range(3)] for n in range(2)]
engine = model.Engine(plane_memory(plane, 0x100, 64))
engine.run(stream(
    *frame_registers,
    model.register_write_packet(model.DST_STRIDE, 16),
    model.frame_start_packet(),
    model.register_write_packet(model.DST_STRIDE, 32),
    model.frame_start_packet(),
    model.mesh_row_packet(identity_mesh[0]),
    model.mesh_row_packet(identity_mesh[1]),
))
check("refused then accepted", engine.status, [(1, 0x82060010), (0, 0x81000000), (0, 0x00000002), (1, 0x00000000)])
check("accepted frame rows", (engine.memory[0x8000:0x8010], engine.memory[0x8020:0x8030]),
      (bytes(plane[0][0:16]), bytes(plane[1][0:16])))


# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
