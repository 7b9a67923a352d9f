from dataclasses import dataclass, field

# FORMATS
RAW = 0
CONSTANT = 1
BIT_PLANE = 2
ZERO_RUN = 3

# ERROR CODES
BEAT_COUNT_ERROR = 1
PLANE_MASK_ERROR = 2
RESERVED_CODE_ERROR = 3
VALUE_OVERRUN_ERROR = 4
PAYLOAD_OVERRUN_ERROR = 5
LENGTH_ERROR = 6

# SIZES
VALUE_COUNT = 64
BEAT_BYTES = 32
BEAT_BITS = 256
MAX_BEATS = 4
ADDRESS_BITS = 14
ADDRESS_MASK = (1 << ADDRESS_BITS) - 1
ONE_LINE = 0
TWO_LINES = 1

# FORMAT REVISIONS
REVISION_A = "A"
REVISION_B = "B"
REVISIONS = (REVISION_A, REVISION_B)

# ZERO-RUN TOKENS
LITERAL = "literal"
RUN = "run"
ESCAPE = "escape"      # revision B only
RESERVED = "reserved"  # bits 1,1 alone, for error cases in revision A

# REGISTERS
CONTROL = 0x00
SURFACE_BASE = 0x04
LINE_PITCH = 0x08
COMMIT = 0x0C
BLOCK_COUNT = 0x10
ERROR_COUNT = 0x14
ERROR_LOG = 0x18


class FormatError(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


# METADATA
@dataclass(frozen=True)
class Meta:
    fmt: int
    length: int
    tile_x: int
    tile_y: int


def pack_meta(fmt, length, tile_x, tile_y):
    return fmt | length << 2 | tile_x << 9 | tile_y << 21


def unpack_meta(meta):
    return Meta(meta & 0x3, meta >> 2 & 0x7F, meta >> 9 & 0xFFF, meta >> 21 & 0x7FF)


def beats_for_length(length):
    return length // 32 + 1


# BEATS
def split_beats(data, beat_total):
    data = data[:beat_total * BEAT_BYTES].ljust(beat_total * BEAT_BYTES, b"\0")
    return [int.from_bytes(data[BEAT_BYTES * k:BEAT_BYTES * (k + 1)], "little") for k in range(beat_total)]


def join_beats(beats):
    payload = 0
    for k, beat in enumerate(beats[:MAX_BEATS]):
        payload |= beat << (BEAT_BITS * k)
    return payload


def bits(payload, start, width):
    return payload >> start & ((1 << width) - 1)


# DECODERS
def decode_raw(payload, length):
    if length != 127:
        raise FormatError(LENGTH_ERROR)
    return [bits(payload, 16 * i, 16) for i in range(VALUE_COUNT)]


def decode_constant(payload, length):
    if length != 1:
        raise FormatError(LENGTH_ERROR)
    return [bits(payload, 0, 16)] * VALUE_COUNT


def decode_bit_plane(payload, length):
    mask = bits(payload, 0, 16)
    planes = bin(mask).count("1")
    if planes == 16 or length != 1 + 8 * planes:
        raise FormatError(PLANE_MASK_ERROR)

    values = [0] * VALUE_COUNT
    present = [p for p in range(16) if mask >> p & 1]
    for n, plane in enumerate(present):
        plane_bits = bits(payload, 16 + 64 * n, 64)
        for i in range(VALUE_COUNT):
            values[i] |= (plane_bits >> i & 1) << plane
    return values


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError("unknown format revision %r" % (revision,))


def decode_zero_run(payload, length, revision=REVISION_A):
    check_revision(revision)
    size = (length + 1) * 8
    values = []
    pointer = 0
    while len(values) < VALUE_COUNT:

        # Code bits are checked against the payload end before they are used, so a token cut
        # after its first bit is a payload overrun and never a reserved code.
        if pointer + 1 > size:
            raise FormatError(PAYLOAD_OVERRUN_ERROR)
        if bits(payload, pointer, 1) == 0:
            if pointer + 17 > size:
                raise FormatError(PAYLOAD_OVERRUN_ERROR)
            values.append(bits(payload, pointer + 1, 16))
            pointer += 17
            continue
        if pointer + 2 > size:
            raise FormatError(PAYLOAD_OVERRUN_ERROR)

        # run or escape
        if bits(payload, pointer + 1, 1) == 0:
            token_bits = 6
            zeros = bits(payload, pointer + 2, 4) + 1
        elif revision == REVISION_A:
            raise FormatError(RESERVED_CODE_ERROR)
        else:
            token_bits = 8
            zeros = bits(payload, pointer + 2, 6) + 1

        # A token whose count lies past the payload end is a payload overrun, whatever the count.
        if pointer + token_bits > size:
            raise FormatError(PAYLOAD_OVERRUN_ERROR)
        if len(values) + zeros > VALUE_COUNT:
            raise FormatError(VALUE_OVERRUN_ERROR)
        values.extend([0] * zeros)
        pointer += token_bits
    return values


@dataclass
class Decoded:
    values: list
    code: int

    @property
    def error(self):
        return self.code != 0


def decode_block(meta, beats, revision=REVISION_A):
    check_revision(revision)
    fields = unpack_meta(meta)
    if len(beats) != beats_for_length(fields.length):
        return Decoded(None, BEAT_COUNT_ERROR)

    payload = join_beats(beats)
    try:
        if fields.fmt == RAW:
            values = decode_raw(payload, fields.length)
        elif fields.fmt == CONSTANT:
            values = decode_constant(payload, fields.length)
        elif fields.fmt == BIT_PLANE:
            values = decode_bit_plane(payload, fields.length)
        else:
            values = decode_zero_run(payload, fields.length, revision)
    except FormatError as error:
        return Decoded(None, error.code)
    return Decoded(values, 0)


# ENCODERS
def encode_raw(values):
    payload = 0
    for i, value in enumerate(values):
        payload |= value << (16 * i)
    return payload.to_bytes(128, "little")


def encode_constant(value):
    return value.to_bytes(2, "little")


def encode_bit_plane(values, mask=None):
    used = 0
    for value in values:
        used |= value
    if mask is None:
        mask = used
    if used & ~mask:
        raise ValueError("values use planes outside the mask")

    payload = mask
    present = [p for p in range(16) if mask >> p & 1]
    for n, plane in enumerate(present):
        plane_bits = 0
        for i, value in enumerate(values):
            plane_bits |= (value >> plane & 1) << i
        payload |= plane_bits << (16 + 64 * n)
    return payload.to_bytes(2 + 8 * len(present), "little")


def zero_run_tokens(values, longest_run=16, literal_zeros=()):
    tokens = []
    i = 0
    while i < len(values):
        if values[i] != 0 or i in literal_zeros:
            tokens.append((LITERAL, values[i]))
            i += 1
            continue
        zeros = 0
        while (i + zeros < len(values) and values[i + zeros] == 0
               and i + zeros not in literal_zeros and zeros < longest_run):
            zeros += 1
        tokens.append((RUN if zeros <= 16 else ESCAPE, zeros))
        i += zeros
    return tokens


def token_bits(token):
    kind = token[0]
    if kind == LITERAL:
        return token[1] << 1, 17
    if kind == RUN:
        if not 1 <= token[1] <= 16:
            raise ValueError("run of %d zeros" % token[1])
        return 0b01 | (token[1] - 1) << 2, 6
    if kind == ESCAPE:
        if not 1 <= token[1] <= 64:
            raise ValueError("escape of %d zeros" % token[1])
        return 0b11 | (token[1] - 1) << 2, 8
    return 0b11, 2


def pack_tokens(tokens):
    stream = 0
    count = 0
    for token in tokens:
        value, width = token_bits(token)
        stream |= value << count
        count += width
    return stream, count


def encode_zero_run(tokens):
    stream, count = pack_tokens(tokens)
    return stream.to_bytes((count + 7) // 8, "little")


# TILE ADDRESSING
@dataclass(frozen=True)
class Word:
    address: int
    mask: int
    data: int

    @property
    def group(self):
        return self.address & 0x3


def stamp(tile_x, tile_y, base, pitch):
    addr0 = (base + tile_y * pitch + (tile_x >> 3)) & ADDRESS_MASK
    addr1 = (addr0 + pitch) & ADDRESS_MASK
    return addr0, addr1


def line_words(values, start, offset):
    words = []
    for w in range((len(values) + offset + 7) // 8):
        mask = 0
        data = 0
        for j in range(8):
            i = 8 * w - offset + j
            if 0 <= i < len(values):
                mask |= 1 << j
                data |= values[i] << (16 * j)
        words.append(Word((start + w) & ADDRESS_MASK, mask, data))
    return words


def tile_words(values, tile_x, shape, addr0, addr1):
    offset = tile_x & 0x7
    if shape == ONE_LINE:
        return line_words(values, addr0, offset)
    return line_words(values[:32], addr0, offset) + line_words(values[32:], addr1, offset)


def expand_mask(mask):
    lanes = 0
    for j in range(8):
        if mask >> j & 1:
            lanes |= 0xFFFF << (16 * j)
    return lanes


# SHARED MEMORY
class Memory:
    def __init__(self):
        self.words = {}

    def write(self, word):
        mask, data = self.words.get(word.address, (0, 0))
        lanes = expand_mask(word.mask)
        self.words[word.address] = (mask | word.mask, data & ~lanes | word.data & lanes)

    def image(self):
        return [Word(address, mask, data) for address, (mask, data) in sorted(self.words.items())]


# SLICE
def slice_block(meta, beats, addr0, addr1, shape, revision=REVISION_A):
    decoded = decode_block(meta, beats, revision)
    if decoded.error:
        return decoded.code, []
    return 0, tile_words(decoded.values, unpack_meta(meta).tile_x, shape, addr0, addr1)


# ENGINE
@dataclass
class RegisterSet:
    shape: int = ONE_LINE
    gating: int = 1
    base: int = 0
    pitch: int = 0x100

    @property
    def control(self):
        return self.shape | self.gating << 1


@dataclass
class TileStatus:
    tile_x: int
    tile_y: int
    code: int
    words: list = field(default_factory=list)

    @property
    def error(self):
        return self.code != 0


class Engine:
    def __init__(self, revision=REVISION_A):
        check_revision(revision)
        self.revision = revision
        self.working = RegisterSet()
        self.committed = RegisterSet()
        self.core = RegisterSet()
        self.memory = Memory()
        self.statuses = []
        self.block_count = 0
        self.error_count = 0
        self.error_log = 0

    def write_register(self, address, data):
        if address == CONTROL:
            self.working.shape = data & 0x1
            self.working.gating = data >> 1 & 0x1
        elif address == SURFACE_BASE:
            self.working.base = data & ADDRESS_MASK
        elif address == LINE_PITCH:
            self.working.pitch = data & ADDRESS_MASK
        elif address == COMMIT:
            self.committed = RegisterSet(**vars(self.working))
            self.core = RegisterSet(**vars(self.working))

    def read_register(self, address):
        return {
            CONTROL: self.working.control,
            SURFACE_BASE: self.working.base,
            LINE_PITCH: self.working.pitch,
            BLOCK_COUNT: self.block_count,
            ERROR_COUNT: self.error_count,
            ERROR_LOG: self.error_log,
        }.get(address, 0)

    def reset_register(self):
        self.working = RegisterSet()
        self.committed = RegisterSet()

    def reset_core(self):
        self.core = RegisterSet(**vars(self.committed))
        self.block_count = 0
        self.error_count = 0
        self.error_log = 0

    def send_block(self, meta, beats):
        fields = unpack_meta(meta)
        addr0, addr1 = stamp(fields.tile_x, fields.tile_y, self.core.base, self.core.pitch)
        code, words = slice_block(meta, beats, addr0, addr1, self.core.shape, self.revision)
        for word in words:
            self.memory.write(word)

        self.block_count += 1
        if code:
            self.error_count += 1
            self.error_log = 1 << 31 | code << 24 | fields.tile_y << 12 | fields.tile_x
        status = TileStatus(fields.tile_x, fields.tile_y, code, words)
        self.statuses.append(status)
        return status
