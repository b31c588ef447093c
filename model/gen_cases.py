#!/usr/bin/env python3
# TXD test case generator

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import txd_model as m

SEED = 20260
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# Subblocks of given widths
def component_values(rng, wq, wp):
    """Return 16 values whose quad and pixel delta widths are exactly wq and wp."""
    low_q = 0 if wq == 0 else 1 << (wq - 1)
    low_p = 0 if wp == 0 else 1 << (wp - 1)
    high_q = (1 << wq) - 1
    high_p = (1 << wp) - 1
    minimum = rng.randint(0, 255 - max(low_q, low_p))

    # choose the quad deltas
    quads = [0, 1, 2, 3]
    rng.shuffle(quads)
    zero_quad, max_quad = quads[0], quads[1]
    qdelta = [rng.randint(0, min(high_q, 255 - minimum)) for _ in range(4)]
    qdelta[zero_quad] = 0
    if wq:
        qdelta[max_quad] = rng.randint(low_q, min(high_q, 255 - minimum))

    # choose the pixel deltas, one zero in every quad
    pixels = [[i for i in range(16) if m.quad_of(i) == j] for j in range(4)]
    pdelta = [0] * 16
    for j in range(4):
        members = pixels[j][:]
        rng.shuffle(members)
        cap = min(high_p, 255 - minimum - qdelta[j])
        for i in members[1:]:
            pdelta[i] = rng.randint(0, cap)
        if j == zero_quad and wp:
            pdelta[members[1]] = rng.randint(low_p, min(high_p, 255 - minimum))
    return [minimum + qdelta[m.quad_of(i)] + pdelta[i] for i in range(16)]


def subblock_with_widths(rng, wq, wp):
    columns = [component_values(rng, wq[c], wp[c]) for c in range(4)]
    texels = [m.make_texel([columns[c][i] for c in range(4)]) for i in range(16)]
    fields = m.analyse(texels)
    assert fields.wq == list(wq) and fields.wp == list(wp), (wq, wp, fields.wq, fields.wp)
    return texels


def split_widths(rng, total):
    """Split a width sum over four components of 0..8."""
    assert 0 <= total <= 32
    widths = [0] * 4
    for _ in range(total):
        open_slots = [c for c in range(4) if widths[c] < 8]
        widths[rng.choice(open_slots)] += 1
    return widths


def widths_for_size(rng, size):
    """Return (wq, wp) with coded size exactly size (a multiple of 4 from 64 to 704)."""
    assert size % 4 == 0 and 64 <= size <= 704
    units = (size - 64) // 4
    choices = [w for w in range(0, 33) if 0 <= units - 4 * w <= 32]
    w = rng.choice(choices)
    return split_widths(rng, units - 4 * w), split_widths(rng, w)


def subblock_of_size(rng, size):
    wq, wp = widths_for_size(rng, size)
    texels = subblock_with_widths(rng, wq, wp)
    assert m.analyse(texels).size() == size
    return texels


def noise_subblock(rng):
    return [rng.getrandbits(32) for _ in range(16)]


def flat_subblock(rng):
    texel = rng.getrandbits(32)
    return [texel] * 16


def wide_field_subblock(rng, wq_fields, wp_fields, consistent):
    """Coded subblock written directly with 4-bit width fields that may be 8..15."""
    wq = [m.effective_width(w) for w in wq_fields]
    wp = [m.effective_width(w) for w in wp_fields]
    texels = None
    if consistent:
        texels = subblock_with_widths(rng, wq, wp)
        fields = m.analyse(texels)
        fields.wq = list(wq_fields)
        fields.wp = list(wp_fields)
    else:
        minimum = [rng.getrandbits(8) for _ in range(4)]
        qdelta = [[rng.getrandbits(wq[c]) if wq[c] else 0 for c in range(4)] for _ in range(4)]
        pdelta = [[rng.getrandbits(wp[c]) if wp[c] else 0 for c in range(4)] for _ in range(16)]
        fields = m.Fields(wq_fields, wp_fields, minimum, qdelta, pdelta)
    entry = m.store_fields(fields)
    entry.texels = texels
    return entry


def stored(item):
    return item if isinstance(item, m.Stored) else m.encode_subblock(item)


def source_texels(item):
    return getattr(item, "texels", None) if isinstance(item, m.Stored) else item


# Header indices and body placement
class Surface:
    def __init__(self, rng, indices):
        self.rng = rng
        self.memory = m.Memory()
        self.header_lines = {m.header_line(h) for h in indices}
        self.sources = {}
        self.bases = {}

    def free_base(self, count, near=None):
        while True:
            base = self.rng.getrandbits(40) if near is None else near
            near = None
            if base + count > m.LINE_MASK + 1:
                continue
            lines = range(base, base + count)
            if self.memory.is_free(base, count) and not any(a in self.header_lines for a in lines):
                return base

    def add(self, h, items, base=None, reserved=0):
        entries = [stored(item) for item in items]
        _, beat_bits, _ = m.build_superblock(entries)
        base = self.free_base(m.body_lines_total(beat_bits), base)
        self.memory.place_superblock(h, base, entries, reserved)
        self.sources[h] = [source_texels(item) for item in items]
        self.bases[h] = base
        return beat_bits


def new_index(rng, used, set_index=None, line_of=None):
    """Return a new header index, with an unused tag, or in the line of line_of."""
    tags = {m.cache_tag(h) for h in used}
    while True:
        if line_of is not None:
            h = (line_of & ~3) | rng.randrange(4)
            if h in used:
                line_of = None
                continue
            return h
        tag = rng.getrandbits(34)
        if tag in tags:
            continue
        index = rng.getrandbits(8) if set_index is None else set_index
        return (tag << 8) | index


# Case set output
def check_surface(surface, requests):
    """Decode every request and compare with the encoder's source texels."""
    results = []
    for h, p in requests:
        first, second = m.fetch_pair(surface.memory, h, p)
        for s, decoded in ((2 * p, first), (2 * p + 1, second)):
            source = surface.sources[h][s]
            if source is not None:
                assert decoded == source, "decode differs from source at %x pair %d" % (h, p)
        results.append(m.texel_bits(first, second))
    return results


def write_set(name, surface, requests):
    os.makedirs(OUTPUT, exist_ok=True)
    results = check_surface(surface, requests)
    addresses = sorted(surface.memory.lines)
    prefix = os.path.join(OUTPUT, name)
    with open(prefix + "_count.hex", "w") as f:
        f.write("%08x\n%08x\n" % (len(addresses), len(requests)))
    with open(prefix + "_addr.hex", "w") as f:
        for a in addresses:
            f.write("%010x\n" % a)
    with open(prefix + "_data.hex", "w") as f:
        for a in addresses:
            f.write("%0128x\n" % surface.memory.lines[a])
    with open(prefix + "_req.hex", "w") as f:
        for h, p in requests:
            f.write("%012x\n" % m.request_word(h, p))
    with open(prefix + "_tex.hex", "w") as f:
        for bits in results:
            f.write("%0256x\n" % bits)
    cache = m.HeaderCache()
    for h, _ in requests:
        cache.lookup(h)
    print("%s: %d lines, %d requests, %d header misses" % (name, len(addresses), len(requests), cache.misses))
    return len(addresses), len(requests), cache.misses


# Set halfsize
def halfsize_pair(rng):
    """Two coded subblocks whose pair fits one beat."""
    while True:
        total = rng.choice([rng.randrange(128, 513, 4), 512, rng.randrange(256, 449, 4)])
        first = rng.randrange(64, total - 63, 4)
        second = total - first
        if first <= 448 and second <= 448:
            return [subblock_of_size(rng, first), subblock_of_size(rng, second)]


def make_halfsize(rng):
    indices = []
    sets = rng.sample(range(256), 32)
    for index in sets:
        for _ in range(2):
            indices.append(new_index(rng, indices, set_index=index))
    surface = Surface(rng, indices)
    for number, h in enumerate(indices):
        items = []
        for _ in range(8):
            items += halfsize_pair(rng)
        beat_bits = surface.add(h, items)
        assert beat_bits == 0
        if number % 16 == 15:
            print("  halfsize: %d superblocks" % (number + 1))

    # every pair of every superblock once, superblocks interleaved in fours
    requests = []
    order = indices[:]
    rng.shuffle(order)
    for group in range(0, len(order), 4):
        pairs = {h: rng.sample(range(8), 8) for h in order[group:group + 4]}
        for step in range(8):
            for h in order[group:group + 4]:
                requests.append((h, pairs[h][step]))
    return surface, requests


# Set boundary
def boundary_pairs(rng):
    """Pairs that sit on the format's edges, with a label each."""
    wide = [8, 9, 10, 11, 12, 13, 14, 15]
    pairs = [
        ("coded 508 then 64, two beats", [subblock_of_size(rng, 508), subblock_of_size(rng, 64)]),
        ("coded 512 then 64, second at bit 512", [subblock_of_size(rng, 512), subblock_of_size(rng, 64)]),
        ("raw (coded 516) then coded 100", [subblock_of_size(rng, 516), subblock_of_size(rng, 100)]),
        ("coded 64 then coded 512", [subblock_of_size(rng, 64), subblock_of_size(rng, 512)]),
        ("coded 64 then raw across the beat edge", [subblock_of_size(rng, 64), noise_subblock(rng)]),
        ("raw then raw", [noise_subblock(rng), subblock_of_size(rng, 704)]),
        ("coded 512 then coded 512", [subblock_of_size(rng, 512), subblock_of_size(rng, 512)]),
        ("coded 508 then raw (coded 516)", [subblock_of_size(rng, 508), subblock_of_size(rng, 516)]),
        ("raw then coded 512", [noise_subblock(rng), subblock_of_size(rng, 512)]),
        ("pair of 508 bits, one beat", [subblock_of_size(rng, 256), subblock_of_size(rng, 252)]),
        ("pair of 512 bits, one beat", [subblock_of_size(rng, 256), subblock_of_size(rng, 256)]),
        ("pair of 516 bits, two beats", [subblock_of_size(rng, 256), subblock_of_size(rng, 260)]),
        ("lopsided 400 then 100", [subblock_of_size(rng, 400), subblock_of_size(rng, 100)]),
        ("worst split 448 then 64", [subblock_of_size(rng, 448), subblock_of_size(rng, 64)]),
        ("worst split 388 then 124", [subblock_of_size(rng, 388), subblock_of_size(rng, 124)]),
        ("worst split 444 then 68", [subblock_of_size(rng, 444), subblock_of_size(rng, 68)]),
        ("two beats 300 then 300", [subblock_of_size(rng, 300), subblock_of_size(rng, 300)]),
        ("zero widths both", [flat_subblock(rng), flat_subblock(rng)]),
        ("zero widths then coded 448", [flat_subblock(rng), subblock_of_size(rng, 448)]),
        ("all ones and all zeros", [[0xFFFFFFFF] * 16, [0] * 16]),
        ("zero widths then raw", [flat_subblock(rng), noise_subblock(rng)]),
        ("width fields 8..11 and 12, consistent",
         [wide_field_subblock(rng, wide[0:4], [12, 0, 0, 0], True),
          wide_field_subblock(rng, [0, 0, 0, 0], [0, 13, 0, 0], True)]),
        ("width fields 14 and 15, consistent",
         [wide_field_subblock(rng, [15, 0, 1, 2], [0, 0, 14, 0], True),
          wide_field_subblock(rng, [0, 0, 0, 0], [0, 0, 0, 15], True)]),
        ("width fields 8..15 with wrapping deltas",
         [wide_field_subblock(rng, wide[4:8], [9, 0, 0, 0], False),
          wide_field_subblock(rng, [0, 0, 0, 0], [0, 0, 11, 0], False)]),
        ("width fields 8..15 with wrapping deltas, two beats",
         [wide_field_subblock(rng, wide[0:4], [0, 10, 0, 0], False),
          wide_field_subblock(rng, wide[4:8], [0, 0, 0, 8], False)]),
        ("coded 512 at the limit of every field",
         [subblock_with_widths(rng, [8, 8, 8, 8], [5, 5, 5, 5]), subblock_of_size(rng, 64)]),
    ]
    return pairs


def make_boundary(rng):
    pairs = boundary_pairs(rng)
    while len(pairs) % 8:
        pairs.append(("filler", [subblock_of_size(rng, rng.randrange(64, 257, 4)) for _ in range(2)]))
    superblocks = [pairs[n:n + 8] for n in range(0, len(pairs), 8)]

    # shuffle each superblock's pairs so every edge case meets every pair number
    superblocks += [rng.sample(pairs, 8) for _ in range(4)]

    # header indices at the edges of the index space and sharing lines and sets
    indices = [m.HDR_MASK, 0]
    indices.append(new_index(rng, indices, line_of=indices[0]))
    indices.append(new_index(rng, indices, set_index=m.cache_set(indices[0])))
    while len(indices) < len(superblocks):
        indices.append(new_index(rng, indices))
    surface = Surface(rng, indices)

    # place one body just below the top header line and one just above line 0
    top = None
    for number, (h, pairs_here) in enumerate(zip(indices, superblocks)):
        items = []
        for _, sub in pairs_here:
            items += sub
        base = None
        if number == 4:
            entries = [stored(item) for item in items]
            _, beat_bits, _ = m.build_superblock(entries)
            base = m.LINE_MASK - m.body_lines_total(beat_bits)
            top = base
        elif number == 5:
            base = 1
        reserved = rng.getrandbits(64) if number % 2 else 0
        surface.add(h, items, base=base, reserved=reserved)
        assert base is None or surface.bases[h] == base
        print("  boundary: superblock %d at header %011x" % (number, h))

    # fill the unused quarters of header lines with other data
    for h in indices:
        address = m.header_line(h)
        line = surface.memory.read_line(address)
        for q in range(4):
            if not any(m.header_line(g) == address and m.header_quarter(g) == q for g in indices):
                line |= rng.getrandbits(128) << (128 * q)
        surface.memory.write_line(address, line)

    # every pair in order, then repeats and back-to-back requests to one pair
    requests = []
    for h in indices:
        for p in range(8):
            requests.append((h, p))
    for _ in range(32):
        h = rng.choice(indices)
        p = rng.randrange(8)
        requests += [(h, p)] * rng.choice([1, 1, 2])
    assert top is not None
    return surface, requests, [label for label, _ in pairs]


# Set random
def random_subblock_texels(rng):
    kind = rng.random()
    if kind < 0.1:
        return noise_subblock(rng)
    if kind < 0.2:
        return flat_subblock(rng)
    if kind < 0.3:
        return subblock_of_size(rng, rng.randrange(452, 705, 4))
    return subblock_of_size(rng, rng.randrange(64, 449, 4))


def random_subblock(rng):
    if rng.random() < 0.06:
        wq = [rng.randrange(16) for _ in range(4)]
        wp = [rng.randrange(16) for _ in range(4)]
        while m.coded_size(wq, wp) > 512:
            c = rng.randrange(4)
            wp[c] = rng.randrange(m.effective_width(wp[c]) + 1)
        return wide_field_subblock(rng, wq, wp, rng.random() < 0.5)
    return random_subblock_texels(rng)


def make_random(rng):
    indices = []
    crowded = rng.sample(range(256), 4)
    for number in range(48):
        if number < 12:
            h = new_index(rng, indices, set_index=crowded[number % 4])
        elif number < 18:
            h = new_index(rng, indices, line_of=rng.choice(indices))
        else:
            h = new_index(rng, indices)
        indices.append(h)
    surface = Surface(rng, indices)
    for number, h in enumerate(indices):
        surface.add(h, [random_subblock(rng) for _ in range(16)])
        if number % 16 == 15:
            print("  random: %d superblocks" % (number + 1))

    # requests with some locality, so that sets are hit, missed and evicted
    requests = []
    h = rng.choice(indices)
    for _ in range(400):
        if rng.random() < 0.35:
            h = rng.choice(indices)
        requests.append((h, rng.randrange(8)))
    return surface, requests


def main():
    rng = random.Random(SEED)
    summary = []

    print("generating halfsize")
    surface, requests = make_halfsize(random.Random(rng.getrandbits(32)))
    summary.append(("halfsize",) + write_set("halfsize", surface, requests))

    print("generating boundary")
    surface, requests, labels = make_boundary(random.Random(rng.getrandbits(32)))
    summary.append(("boundary",) + write_set("boundary", surface, requests))
    for label in labels:
        print("  boundary pair: %s" % label)

    print("generating random")
    surface, requests = make_random(random.Random(rng.getrandbits(32)))
    summary.append(("random",) + write_set("random", surface, requests))

    print("done")
    for name, lines, count, misses in summary:
        print("  %-9s %4d lines %4d requests %3d misses" % (name, lines, count, misses))


if __name__ == "__main__":
    main()
