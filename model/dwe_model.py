# =============================================================================
# dwe_model.py: bit-exact reference model of Alfreton-DWE
# =============================================================================

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Registers, packet types and codes
# -----------------------------------------------------------------------------

SRC_BASE    = 0
SRC_STRIDE  = 1
SRC_SIZE    = 2
DST_BASE    = 3
DST_STRIDE  = 4
OUT_SIZE    = 5
PART_ENABLE = 6
MESH_FORMAT = 7

REGISTER_COUNT = 8
REGISTER_MASKS = (0xFFFFFFFF, 0xFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF, 0xFFFFFFFF, 0xF, 0x1)
REGISTER_RESET = (0, 0, 0, 0, 0, 0, 0xF, 0)

PACKET_REGISTER_WRITE = 0x01
PACKET_MESH_ROW       = 0x02
PACKET_FRAME_START    = 0x03

STATUS_FRAME_DONE = 0x81
STATUS_ERROR      = 0x82

ERROR_UNKNOWN_TYPE    = 1
ERROR_PACKET_LENGTH   = 2
ERROR_REGISTER_INDEX  = 3
ERROR_MESH_ROW        = 4
ERROR_ROWS_MISSING    = 5
ERROR_FRAME_RULE      = 6
ERROR_MESH_ROW_LENGTH = 7

COPY_NAMES = ("u_part_w1", "u_part_w0", "u_part_e0", "u_part_e1")

TILE_SIZE       = 16
BOX_LIMIT       = 64
SIGN_BIT        = 0x8000
CORNER_LIMIT    = 1023
MESH_SLOTS      = 3
MESH_SLOT_WORDS = 81
PAGE_BYTES      = 4096
BEAT_BYTES      = 8
RESULT_WORDS    = 64
DEFAULT_COEF_BITS = 12


def mask32(value):
    return value & 0xFFFFFFFF


# -----------------------------------------------------------------------------
# Working set and frame-start rules
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class WorkingSet:
    source_base: int
    source_stride: int
    source_width: int
    source_height: int
    destination_base: int
    destination_stride: int
    output_width: int
    output_height: int
    part_enable: int
    mesh_signed: bool = False

    @classmethod
    def from_registers(cls, registers):
        return cls(
            source_base=registers[SRC_BASE],
            source_stride=registers[SRC_STRIDE],
            source_width=registers[SRC_SIZE] & 0xFFFF,
            source_height=registers[SRC_SIZE] >> 16,
            destination_base=registers[DST_BASE],
            destination_stride=registers[DST_STRIDE],
            output_width=registers[OUT_SIZE] & 0xFFFF,
            output_height=registers[OUT_SIZE] >> 16,
            part_enable=registers[PART_ENABLE],
            mesh_signed=bool(registers[MESH_FORMAT] & 1),
        )

    @property
    def tile_columns(self):
        return self.output_width // TILE_SIZE

    @property
    def tile_rows(self):
        return self.output_height // TILE_SIZE

    @property
    def mesh_columns(self):
        return self.tile_columns + 1

    @property
    def mesh_rows(self):
        return self.tile_rows + 1


def broken_rules(registers):
    broken = 0

    if registers[SRC_BASE] % 8:
        broken |= 1 << SRC_BASE

    stride = registers[SRC_STRIDE]
    if stride == 0 or stride % 8:
        broken |= 1 << SRC_STRIDE

    width = registers[SRC_SIZE] & 0xFFFF
    height = registers[SRC_SIZE] >> 16
    if not (1 <= width <= 4096 and 1 <= height <= 4096):
        broken |= 1 << SRC_SIZE

    if registers[DST_BASE] % 16:
        broken |= 1 << DST_BASE

    stride = registers[DST_STRIDE]
    if stride == 0 or stride % 16:
        broken |= 1 << DST_STRIDE

    width = registers[OUT_SIZE] & 0xFFFF
    height = registers[OUT_SIZE] >> 16
    if width % 16 or height % 16 or not (16 <= width <= 1280 and 16 <= height <= 4096):
        broken |= 1 << OUT_SIZE
    elif registers[DST_STRIDE] < width:
        # Rows would overlap. An OUT_SIZE that breaks its own rule gives no
        # width, so the stride is then judged by its own rule alone.
        broken |= 1 << DST_STRIDE

    if registers[PART_ENABLE] == 0:
        broken |= 1 << PART_ENABLE

    return broken


# -----------------------------------------------------------------------------
# Command and status words
# -----------------------------------------------------------------------------

def header(packet_type, low_bits=0):
    return (packet_type << 24) | (low_bits & 0xFFFFFF)


def register_write_packet(index, value, low_bits=0):
    return [header(PACKET_REGISTER_WRITE, (low_bits & ~0xFF) | index), mask32(value)]


def pack_point(x, y):
    return ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def unpack_point(word):
    return word & 0xFFFF, word >> 16


def mesh_row_packet(points):
    return [header(PACKET_MESH_ROW)] + [pack_point(x, y) for x, y in points]


def frame_start_packet():
    return [header(PACKET_FRAME_START)]


def frame_done_packet(frame_number, tiles, cut_tiles, write_errors=0, read_errors=0):
    return [
        (0, (STATUS_FRAME_DONE << 24) | (frame_number & 0xFFFF)),
        (0, ((cut_tiles & 0xFFFF) << 16) | (tiles & 0xFFFF)),
        (1, (min(read_errors, 255) << 8) | min(write_errors, 255)),
    ]


def error_packet(code, detail):
    return [(1, (STATUS_ERROR << 24) | (code << 16) | (detail & 0xFFFF))]


# -----------------------------------------------------------------------------
# Source box
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class SourceBox:
    x0: int
    y0: int
    width: int
    height: int
    cut: bool
    corners: tuple

    @property
    def samples(self):
        return self.width * self.height


def clamp_point(point, source_width, source_height, signed=False):
    x, y = point

    # A signed coordinate below zero goes to the near edge before the far-edge clamp
    if signed:
        x = 0 if x & SIGN_BIT else x
        y = 0 if y & SIGN_BIT else y
    return min(x, 16 * (source_width - 1)), min(y, 16 * (source_height - 1))


def source_box(corners, source_width, source_height, signed=False):
    clamped = [clamp_point(corner, source_width, source_height, signed) for corner in corners]
    columns = [x >> 4 for x, _ in clamped]
    rows = [y >> 4 for _, y in clamped]

    x0 = max(min(columns) - 1, 0) & ~7
    x1 = min(max(columns) + 2, source_width - 1)
    y0 = max(min(rows) - 1, 0)
    y1 = min(max(rows) + 2, source_height - 1)

    full_width = x1 - x0 + 1
    full_height = y1 - y0 + 1
    cut = full_width > BOX_LIMIT or full_height > BOX_LIMIT

    relative = tuple(
        (min(x - 16 * x0, CORNER_LIMIT), min(y - 16 * y0, CORNER_LIMIT)) for x, y in clamped
    )
    return SourceBox(x0, y0, min(full_width, BOX_LIMIT), min(full_height, BOX_LIMIT), cut, relative)


def tile_corners(mesh, column, row):
    return (mesh[row][column], mesh[row][column + 1], mesh[row + 1][column], mesh[row + 1][column + 1])


# -----------------------------------------------------------------------------
# Source reads
# -----------------------------------------------------------------------------

def beats_per_row(width):
    return (width + 7) // 8


def split_burst(address, beats):
    room = (PAGE_BYTES - address % PAGE_BYTES) // BEAT_BYTES
    if beats <= room:
        return [(address, beats)]
    return [(address, room), (address + room * BEAT_BYTES, beats - room)]


def row_address(box, row, source_base, source_stride):
    return mask32(source_base + (box.y0 + row) * source_stride + box.x0)


def read_bursts(box, source_base, source_stride):
    beats = beats_per_row(box.width)
    bursts = []
    for row in range(box.height):
        bursts.extend(split_burst(row_address(box, row, source_base, source_stride), beats))
    return bursts


def box_samples(memory, box, source_base, source_stride):
    length = beats_per_row(box.width) * BEAT_BYTES
    rows = []
    for row in range(box.height):
        address = row_address(box, row, source_base, source_stride)
        if address + length > len(memory):
            raise ValueError(f"source read at {address:#x} is outside the memory")
        rows.append(bytes(memory[address:address + length]))
    return rows


# -----------------------------------------------------------------------------
# Sample positions
# -----------------------------------------------------------------------------

def sample_position(corners, column, row):
    (c00x, c00y), (c10x, c10y), (c01x, c01y), (c11x, c11y) = corners
    weight00 = (16 - column) * (16 - row)
    weight10 = column * (16 - row)
    weight01 = (16 - column) * row
    weight11 = column * row
    x = weight00 * c00x + weight10 * c10x + weight01 * c01x + weight11 * c11x
    y = weight00 * c00y + weight10 * c10y + weight01 * c01y + weight11 * c11y
    return x, y


def window_taps(position, size):
    integer = position >> 12
    fraction = (position >> 4) & 0xFF
    taps = tuple(min(max(integer + offset, 0), size - 1) for offset in (-1, 0, 1, 2))
    return taps, fraction


# -----------------------------------------------------------------------------
# Catmull-Rom weights
# -----------------------------------------------------------------------------

def catmull_rom_weights(fraction, coef_bits=DEFAULT_COEF_BITS):
    scale = 1 << (coef_bits - 2)
    t = fraction
    numerator0 = -t ** 3 + 512 * t * t - 65536 * t
    numerator2 = -3 * t ** 3 + 1024 * t * t + 65536 * t
    numerator3 = t ** 3 - 256 * t * t
    weight0 = (numerator0 * scale + (1 << 24)) >> 25
    weight2 = (numerator2 * scale + (1 << 24)) >> 25
    weight3 = (numerator3 * scale + (1 << 24)) >> 25
    weight1 = scale - weight0 - weight2 - weight3
    return weight0, weight1, weight2, weight3


def check_weights():
    for coef_bits in range(8, 13):
        scale = 1 << (coef_bits - 2)
        lowest = -(1 << (coef_bits - 1))
        highest = (1 << (coef_bits - 1)) - 1
        for fraction in range(256):
            weights = catmull_rom_weights(fraction, coef_bits)
            weight0, weight1, weight2, weight3 = weights
            if (sum(weights) != scale
                    or not 0 <= weight1 <= scale
                    or not 0 <= weight2 <= scale
                    or weight0 > 0
                    or weight3 > 0
                    or min(weights) < lowest
                    or max(weights) > highest):
                raise ArithmeticError(f"weights {weights} at t={fraction}, COEF_BITS={coef_bits}")


_weight_tables = {}


def weight_table(coef_bits=DEFAULT_COEF_BITS):
    if coef_bits not in _weight_tables:
        if not 8 <= coef_bits <= 12:
            raise ValueError(f"COEF_BITS {coef_bits} outside 8 to 12")
        _weight_tables[coef_bits] = [catmull_rom_weights(t, coef_bits) for t in range(256)]
    return _weight_tables[coef_bits]


check_weights()


# -----------------------------------------------------------------------------
# Filter and tile
# -----------------------------------------------------------------------------

def filter_sample(window, weights_x, weights_y, coef_bits=DEFAULT_COEF_BITS):
    horizontal_round = 1 << (coef_bits - 5)
    horizontal_shift = coef_bits - 4
    horizontal = [
        (sum(weight * sample for weight, sample in zip(weights_x, row)) + horizontal_round)
        >> horizontal_shift
        for row in window
    ]
    total = sum(weight * value for weight, value in zip(weights_y, horizontal))
    return min(max((total + (1 << (coef_bits - 1))) >> coef_bits, 0), 255)


def render_tile(samples, corners, width, height, coef_bits=DEFAULT_COEF_BITS):
    weights = weight_table(coef_bits)
    tile = []
    for row in range(TILE_SIZE):
        output_row = []
        for column in range(TILE_SIZE):
            x, y = sample_position(corners, column, row)
            tap_columns, u = window_taps(x, width)
            tap_rows, v = window_taps(y, height)
            window = [[samples[tap_row][tap_column] for tap_column in tap_columns] for tap_row in tap_rows]
            output_row.append(filter_sample(window, weights[u], weights[v], coef_bits))
        tile.append(output_row)
    return tile


# -----------------------------------------------------------------------------
# Result words and output writes
# -----------------------------------------------------------------------------

def result_words(tile):
    words = []
    for index in range(RESULT_WORDS):
        row = index // 4
        column = 4 * (index % 4)
        word = 0
        for byte in range(4):
            word |= tile[row][column + byte] << (8 * byte)
        words.append(word)
    return words


def tile_writes(words, destination_base, destination_stride, tile_column, tile_row):
    writes = []
    for row in range(TILE_SIZE):
        address = mask32(destination_base + (TILE_SIZE * tile_row + row) * destination_stride
                         + TILE_SIZE * tile_column)
        beat0 = words[4 * row] | (words[4 * row + 1] << 32)
        beat1 = words[4 * row + 2] | (words[4 * row + 3] << 32)
        writes.append((address, (beat0, beat1)))
    return writes


# -----------------------------------------------------------------------------
# Fill chain flits
# -----------------------------------------------------------------------------

FLIT_FILL          = 0
FLIT_DESCRIPTOR    = 1
FLIT_CONFIGURATION = 2


def flit_header(flit_type, copy, half=0, row=0, pair=0, part=0):
    value = (1 << 15) | (flit_type << 13) | (copy << 12) | (half << 11)
    if flit_type == FLIT_FILL:
        value |= (row << 5) | (pair << 2)
    elif flit_type == FLIT_DESCRIPTOR:
        value |= part << 10
    return value


def fill_flit(copy, half, row, pair, payload):
    return (flit_header(FLIT_FILL, copy, half, row, pair) << 64) | payload


def descriptor_flits(copy, half, corners, width, height):
    (c00x, c00y), (c10x, c10y), (c01x, c01y), (c11x, c11y) = corners
    payload0 = c00x | (c00y << 16) | (c10x << 32) | (c10y << 48)
    payload1 = (c01x | ((width - 1) << 10) | (c01y << 16) | ((height - 1) << 26)
                | (c11x << 32) | (c11y << 48))
    return (
        (flit_header(FLIT_DESCRIPTOR, copy, half, part=0) << 64) | payload0,
        (flit_header(FLIT_DESCRIPTOR, copy, half, part=1) << 64) | payload1,
    )


def configuration_flit(copy, enable):
    return (flit_header(FLIT_CONFIGURATION, copy) << 64) | (enable & 1)


def decode_flit(flit):
    value = flit >> 64
    fields = {
        "valid": value >> 15 & 1,
        "type": value >> 13 & 3,
        "copy": value >> 12 & 1,
        "half": value >> 11 & 1,
        "payload": flit & ((1 << 64) - 1),
    }
    if fields["type"] == FLIT_FILL:
        fields["row"] = value >> 5 & 0x3F
        fields["pair"] = value >> 2 & 7
    elif fields["type"] == FLIT_DESCRIPTOR:
        fields["part"] = value >> 10 & 1
    return fields


def decode_descriptor(payload0, payload1):
    def field(value, low, bits):
        return value >> low & ((1 << bits) - 1)

    corners = (
        (field(payload0, 0, 10), field(payload0, 16, 10)),
        (field(payload0, 32, 10), field(payload0, 48, 10)),
        (field(payload1, 0, 10), field(payload1, 16, 10)),
        (field(payload1, 32, 10), field(payload1, 48, 10)),
    )
    return corners, field(payload1, 10, 6) + 1, field(payload1, 26, 6) + 1


def fill_bank_writes(flit):
    fields = decode_flit(flit)
    row = fields["row"]
    address = (fields["half"] << 8) | ((row >> 1) << 3) | fields["pair"]
    payload = fields["payload"]
    return [
        (2 * (row & 1), address, payload & 0xFFFFFFFF),
        (2 * (row & 1) + 1, address, payload >> 32),
    ]


def box_fill_flits(copy, half, samples):
    flits = []
    for row, data in enumerate(samples):
        for pair in range(len(data) // BEAT_BYTES):
            payload = int.from_bytes(data[BEAT_BYTES * pair:BEAT_BYTES * (pair + 1)], "little")
            flits.append(fill_flit(copy, half, row, pair, payload))
    return flits


# -----------------------------------------------------------------------------
# Tile assignment and staging
# -----------------------------------------------------------------------------

def next_copy(previous, enabled, available):
    for step in range(1, 5):
        copy = (previous + step) % 4
        if enabled >> copy & 1 and available >> copy & 1:
            return copy
    return None


def staging_slot(copy, half):
    return 2 * copy + half


# -----------------------------------------------------------------------------
# Frame processing
# -----------------------------------------------------------------------------

@dataclass
class TileResult:
    column: int
    row: int
    box: SourceBox
    bursts: list
    words: list
    writes: list


@dataclass
class FrameResult:
    number: int
    working: WorkingSet
    tiles: list = field(default_factory=list)

    @property
    def cut_tiles(self):
        return sum(tile.box.cut for tile in self.tiles)

    @property
    def split_bursts(self):
        return sum(len(tile.bursts) for tile in self.tiles) - sum(tile.box.height for tile in self.tiles)

    def window_average(self, length=16):
        sizes = [tile.box.samples for tile in self.tiles]
        if len(sizes) <= length:
            return sum(sizes) / len(sizes)
        return max(sum(sizes[start:start + length]) for start in range(len(sizes) - length + 1)) / length


def process_frame(number, working, mesh, memory, coef_bits=DEFAULT_COEF_BITS):
    result = FrameResult(number, working)
    read_words = set()
    written_words = set()

    for tile_row in range(working.tile_rows):
        for tile_column in range(working.tile_columns):
            corners = tile_corners(mesh, tile_column, tile_row)
            if None in corners:
                raise ValueError(f"tile ({tile_column}, {tile_row}) reads a mesh point never written")
            box = source_box([unpack_point(word) for word in corners],
                             working.source_width, working.source_height, working.mesh_signed)
            bursts = read_bursts(box, working.source_base, working.source_stride)
            samples = box_samples(memory, box, working.source_base, working.source_stride)
            tile = render_tile(samples, box.corners, box.width, box.height, coef_bits)
            words = result_words(tile)
            writes = tile_writes(words, working.destination_base, working.destination_stride,
                                 tile_column, tile_row)
            result.tiles.append(TileResult(tile_column, tile_row, box, bursts, words, writes))

            for address, beats in bursts:
                read_words.update(range(address // 8, address // 8 + beats))
            for address, _ in writes:
                if address + 2 * BEAT_BYTES > len(memory):
                    raise ValueError(f"output write at {address:#x} is outside the memory")
                written_words.update((address // 8, address // 8 + 1))

    # Reads and writes of one frame interleave in time, so an overlap has no defined result.
    if read_words & written_words:
        raise ValueError(f"frame {number} writes words that it also reads")

    for tile in result.tiles:
        for address, beats in tile.writes:
            for offset, beat in enumerate(beats):
                start = address + BEAT_BYTES * offset
                memory[start:start + BEAT_BYTES] = beat.to_bytes(BEAT_BYTES, "little")
    return result


# -----------------------------------------------------------------------------
# Command decoder and engine
# -----------------------------------------------------------------------------

@dataclass
class RunningFrame:
    number: int
    working: WorkingSet
    rows: list = field(default_factory=list)

    @property
    def rows_complete(self):
        return len(self.rows) == self.working.mesh_rows


class Engine:
    def __init__(self, memory, coef_bits=DEFAULT_COEF_BITS):
        self.memory = memory
        self.coef_bits = coef_bits
        self.registers = list(REGISTER_RESET)
        self.mesh_slots = [[None] * MESH_SLOT_WORDS for _ in range(MESH_SLOTS)]
        self.frame = None
        self.frame_number = 0
        self.rows_received = 0
        self.status = []
        self.errors = []
        self.frames = []
        self.writes = {}

    # stream
    def run(self, commands):
        packet = []
        for last, word in commands:
            packet.append(word)
            if last:
                self.packet(packet)
                packet = []
        if packet:
            raise ValueError("command stream ends inside a packet")
        self.finish()

    def finish(self):
        if self.frame is not None:
            if not self.frame.rows_complete:
                raise ValueError(f"frame {self.frame.number} never receives all its mesh rows")
            self.complete_frame()

    def error(self, code, detail):
        self.errors.append((code, detail & 0xFFFF))
        self.status.extend(error_packet(code, detail))

    # packets
    def packet(self, words):
        first = words[0]
        packet_type = first >> 24
        detail = first >> 16

        if packet_type == PACKET_REGISTER_WRITE:
            if len(words) != 2:
                self.error(ERROR_PACKET_LENGTH, detail)
                return
            index = first & 0xFF
            if index >= REGISTER_COUNT:
                self.error(ERROR_REGISTER_INDEX, index)
                return
            self.registers[index] = words[1] & REGISTER_MASKS[index]

        elif packet_type == PACKET_MESH_ROW:
            if self.frame is None or self.frame.rows_complete:
                self.error(ERROR_MESH_ROW, self.rows_received)
                return
            self.mesh_row(words[1:])

        elif packet_type == PACKET_FRAME_START:
            if len(words) != 1:
                self.error(ERROR_PACKET_LENGTH, detail)
                return
            if self.frame is not None and not self.frame.rows_complete:
                self.error(ERROR_ROWS_MISSING, self.rows_received)
                return

            # A frame start behind a running frame is accepted after its frame done.
            if self.frame is not None:
                self.complete_frame()
            broken = broken_rules(self.registers)
            if broken:
                self.error(ERROR_FRAME_RULE, broken)
                return
            self.frame = RunningFrame(self.frame_number, WorkingSet.from_registers(self.registers))
            self.frame_number += 1
            self.rows_received = 0

        else:
            self.error(ERROR_UNKNOWN_TYPE, detail)

    def mesh_row(self, points):
        columns = self.frame.working.mesh_columns
        slot = self.mesh_slots[len(self.frame.rows) % MESH_SLOTS]
        for index, word in enumerate(points[:columns]):
            slot[index] = word
        self.frame.rows.append(slot[:columns])
        self.rows_received += 1
        if len(points) != columns:
            self.error(ERROR_MESH_ROW_LENGTH, len(points))

    def complete_frame(self):
        frame = self.frame
        result = process_frame(frame.number, frame.working, frame.rows, self.memory, self.coef_bits)
        for tile in result.tiles:
            for address, beats in tile.writes:
                for offset, beat in enumerate(beats):
                    self.writes[address // 8 + offset] = beat
        self.frames.append(result)
        self.status.extend(frame_done_packet(frame.number, len(result.tiles), result.cut_tiles))
        self.frame = None
