# TXD surface format model

MASK512 = (1 << 512) - 1
MASK128 = (1 << 128) - 1
LINE_MASK = (1 << 40) - 1
HDR_MASK = (1 << 42) - 1

BEAT_BITS = 512
RAW_BITS = 512
LANES = 4
CACHE_SETS = 256
CACHE_WAYS = 2


def component(texel, c):
    return (texel >> (8 * c)) & 0xFF


def make_texel(values):
    texel = 0
    for c in range(4):
        texel |= (values[c] & 0xFF) << (8 * c)
    return texel


def quad_of(i):
    x = i % 4
    y = i // 4
    return 2 * (y // 2) + (x // 2)


def effective_width(field):
    return 8 if field & 8 else field & 7


def bit_width(value):
    return value.bit_length()


def coded_size(wq, wp):
    q = sum(effective_width(w) for w in wq)
    w = sum(effective_width(w) for w in wp)
    return 64 + 4 * q + 16 * w


# Superblock layout
def subblock_texels(image, s):
    x0 = 4 * (s % 4)
    y0 = 4 * (s // 4)
    return [image[y0 + i // 4][x0 + i % 4] for i in range(16)]


def image_from_subblocks(subblocks):
    image = [[0] * 16 for _ in range(16)]
    for s, texels in enumerate(subblocks):
        x0 = 4 * (s % 4)
        y0 = 4 * (s // 4)
        for i, texel in enumerate(texels):
            image[y0 + i // 4][x0 + i % 4] = texel
    return image


class BitWriter:
    def __init__(self):
        self.value = 0
        self.size = 0

    def put(self, value, width):
        if width:
            self.value |= (value & ((1 << width) - 1)) << self.size
            self.size += width


class BitReader:
    def __init__(self, value, offset=0):
        self.value = value
        self.position = offset

    def get(self, width):
        field = (self.value >> self.position) & ((1 << width) - 1)
        self.position += width
        return field


class Stored:
    """One subblock as stored in a pair body."""

    def __init__(self, raw, bits, size, fields=None):
        self.raw = raw
        self.bits = bits
        self.size = size
        self.fields = fields


class Fields:
    """Coded fields of one subblock: width fields as written, minimums and deltas."""

    def __init__(self, wq, wp, minimum, qdelta, pdelta):
        self.wq = list(wq)
        self.wp = list(wp)
        self.minimum = list(minimum)
        self.qdelta = [list(q) for q in qdelta]
        self.pdelta = [list(p) for p in pdelta]

    def size(self):
        return coded_size(self.wq, self.wp)


# Encoder
def analyse(texels):
    minimum = [min(component(t, c) for t in texels) for c in range(4)]
    quad_min = [[255] * 4 for _ in range(4)]
    for i, t in enumerate(texels):
        j = quad_of(i)
        for c in range(4):
            quad_min[j][c] = min(quad_min[j][c], component(t, c))
    qdelta = [[quad_min[j][c] - minimum[c] for c in range(4)] for j in range(4)]
    pdelta = [[component(t, c) - quad_min[quad_of(i)][c] for c in range(4)]
              for i, t in enumerate(texels)]
    wq = [bit_width(max(qdelta[j][c] for j in range(4))) for c in range(4)]
    wp = [bit_width(max(pdelta[i][c] for i in range(16))) for c in range(4)]
    return Fields(wq, wp, minimum, qdelta, pdelta)


def pack_fields(fields):
    writer = BitWriter()
    for c in range(4):
        writer.put(fields.wq[c], 4)
        writer.put(fields.wp[c], 4)
    for c in range(4):
        writer.put(fields.minimum[c], 8)
    wq = [effective_width(w) for w in fields.wq]
    wp = [effective_width(w) for w in fields.wp]
    for j in range(4):
        for c in range(4):
            writer.put(fields.qdelta[j][c], wq[c])
    for i in range(16):
        for c in range(4):
            writer.put(fields.pdelta[i][c], wp[c])
    assert writer.size == fields.size()
    return writer.value, writer.size


def pack_raw(texels):
    bits = 0
    for i, t in enumerate(texels):
        bits |= (t & 0xFFFFFFFF) << (32 * i)
    return bits


def encode_subblock(texels):
    fields = analyse(texels)
    if fields.size() > RAW_BITS:
        return Stored(True, pack_raw(texels), RAW_BITS)
    bits, size = pack_fields(fields)
    return Stored(False, bits, size, fields)


def store_fields(fields):
    """Store fields as given, width fields of 8..15 included (never written by the encoder)."""
    bits, size = pack_fields(fields)
    assert size <= RAW_BITS
    return Stored(False, bits, size, fields)


# Decoder
def decode_subblock(body, offset, raw):
    """Return (texels, size) of the subblock at bit offset of a pair body."""
    if raw:
        reader = BitReader(body, offset)
        return [reader.get(32) for _ in range(16)], RAW_BITS
    reader = BitReader(body, offset)
    wq = [0] * 4
    wp = [0] * 4
    for c in range(4):
        wq[c] = effective_width(reader.get(4))
        wp[c] = effective_width(reader.get(4))
    minimum = [reader.get(8) for _ in range(4)]
    qdelta = [[reader.get(wq[c]) for c in range(4)] for _ in range(4)]
    pdelta = [[reader.get(wp[c]) for c in range(4)] for _ in range(16)]
    texels = []
    for i in range(16):
        j = quad_of(i)
        texels.append(make_texel([(minimum[c] + qdelta[j][c] + pdelta[i][c]) & 0xFF
                                  for c in range(4)]))
    return texels, reader.position - offset


# Pair body
def pair_body(first, second):
    """Return (body, beats) of two stored subblocks."""
    body = first.bits | (second.bits << first.size)
    total = first.size + second.size
    beats = 1 if total <= BEAT_BITS else 2
    assert total <= BEAT_BITS * beats
    return body, beats


def pair_lines(body, beats):
    return [(body >> (BEAT_BITS * b)) & MASK512 for b in range(beats)]


def decode_pair(lines, raw_first, raw_second):
    body = 0
    for b, line in enumerate(lines):
        body |= line << (BEAT_BITS * b)
    first, size = decode_subblock(body, 0, raw_first)
    second, _ = decode_subblock(body, size, raw_second)
    return first, second


# Header
def pack_header(base, beat_bits, raw_bits, reserved=0):
    return ((base & LINE_MASK)
            | ((beat_bits & 0xFF) << 40)
            | ((raw_bits & 0xFFFF) << 48)
            | ((reserved & ((1 << 64) - 1)) << 64))


def unpack_header(header):
    base = header & LINE_MASK
    beat_bits = (header >> 40) & 0xFF
    raw_bits = (header >> 48) & 0xFFFF
    return base, beat_bits, raw_bits


def header_line(h):
    return h >> 2


def header_quarter(h):
    return h & 3


def header_from_line(line, h):
    return (line >> (128 * header_quarter(h))) & MASK128


def cache_set(h):
    return h & 0xFF


def cache_tag(h):
    return h >> 8


# Pair addressing
def pair_offset(beat_bits, p):
    return sum(1 + ((beat_bits >> q) & 1) for q in range(p))


def pair_line(base, beat_bits, p):
    return (base + pair_offset(beat_bits, p)) & LINE_MASK


def body_lines_total(beat_bits):
    return pair_offset(beat_bits, 8)


def l2_request(line, two, header_fetch):
    return (line & LINE_MASK) | (int(bool(two)) << 40) | (int(bool(header_fetch)) << 41)


def request_word(h, p):
    return ((h & HDR_MASK) << 3) | (p & 7)


def lane_of(k):
    return k % LANES


# Texel port order
def texel_words(first, second):
    words = []
    for texels in (first, second):
        for half in range(2):
            word = 0
            for n in range(8):
                word |= (texels[8 * half + n] & 0xFFFFFFFF) << (32 * n)
            words.append(word)
    return words


def texel_bits(first, second):
    bits = 0
    for w, word in enumerate(texel_words(first, second)):
        bits |= word << (256 * w)
    return bits


# Superblock encoding
def encode_superblock(subblocks):
    """Encode 16 subblocks (lists of 16 texels, or Stored) into pair bodies."""
    stored = [s if isinstance(s, Stored) else encode_subblock(s) for s in subblocks]
    return build_superblock(stored)


def build_superblock(stored):
    bodies = []
    beat_bits = 0
    raw_bits = 0
    for s in range(16):
        if stored[s].raw:
            raw_bits |= 1 << s
    for p in range(8):
        body, beats = pair_body(stored[2 * p], stored[2 * p + 1])
        if beats == 2:
            beat_bits |= 1 << p
        bodies.append(pair_lines(body, beats))
    return bodies, beat_bits, raw_bits


class Memory:
    """L2 contents as 512-bit lines by 40-bit line address."""

    def __init__(self):
        self.lines = {}
        self.used = set()

    def write_line(self, address, value):
        assert 0 <= address <= LINE_MASK
        self.lines[address] = value & MASK512
        self.used.add(address)

    def read_line(self, address):
        return self.lines.get(address, 0)

    def write_header(self, h, header):
        address = header_line(h)
        shift = 128 * header_quarter(h)
        line = self.lines.get(address, 0)
        line &= ~(MASK128 << shift)
        line |= (header & MASK128) << shift
        self.write_line(address, line)

    def is_free(self, first, count):
        return all((first + n) not in self.used for n in range(count))

    def place_superblock(self, h, base, stored, reserved=0):
        bodies, beat_bits, raw_bits = build_superblock(stored)
        address = base
        for lines in bodies:
            for line in lines:
                self.write_line(address, line)
                address += 1
        self.write_header(h, pack_header(base, beat_bits, raw_bits, reserved))
        return beat_bits, raw_bits


# Block reference
def fetch_pair(memory, h, p):
    """Return the two decoded subblocks of request (h, p) as the block must deliver them."""
    header = header_from_line(memory.read_line(header_line(h)), h)
    base, beat_bits, raw_bits = unpack_header(header)
    line = pair_line(base, beat_bits, p)
    beats = 1 + ((beat_bits >> p) & 1)
    lines = [memory.read_line((line + b) & LINE_MASK) for b in range(beats)]
    return decode_pair(lines, (raw_bits >> (2 * p)) & 1, (raw_bits >> (2 * p + 1)) & 1)


def expected_texels(memory, h, p):
    first, second = fetch_pair(memory, h, p)
    return texel_bits(first, second)


class HeaderCache:
    """Two-way LRU header cache seen in request order, for miss counts."""

    def __init__(self):
        self.tags = [[None] * CACHE_WAYS for _ in range(CACHE_SETS)]
        self.recent = [0] * CACHE_SETS
        self.misses = 0

    def lookup(self, h):
        index = cache_set(h)
        tag = cache_tag(h)
        ways = self.tags[index]
        for way in range(CACHE_WAYS):
            if ways[way] == tag:
                self.recent[index] = way
                return True
        self.misses += 1
        if None in ways:
            way = ways.index(None)
        else:
            way = 1 - self.recent[index]
        ways[way] = tag
        self.recent[index] = way
        return False

    def flush(self):
        self.tags = [[None] * CACHE_WAYS for _ in range(CACHE_SETS)]
