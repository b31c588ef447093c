#!/usr/bin/env python3
# TXD model self-test

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import txd_model as m

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def round_trip(texels):
    entry = m.encode_subblock(texels)
    decoded, size = m.decode_subblock(entry.bits, 0, entry.raw)
    assert size == entry.size, "size %d read back as %d" % (entry.size, size)
    assert decoded == texels, "subblock differs after decode"
    return entry


def check_subblocks(rng):
    count = 0
    for size in range(64, 705, 4):
        entry = round_trip(gen_cases.subblock_of_size(rng, size))
        assert entry.raw == (size > 512), "raw flag wrong at coded size %d" % size
        count += 1
    for texels in ([0] * 16, [0xFFFFFFFF] * 16, [0xFF00FF00, 0x00FF00FF] * 8):
        round_trip(texels)
        count += 1
    for _ in range(500):
        round_trip(gen_cases.random_subblock_texels(rng))
        count += 1
    print("subblocks: %d round trips" % count)


def check_wide_fields(rng):
    for field in range(8, 16):
        entry = gen_cases.wide_field_subblock(rng, [field, 0, 0, 0], [0, field, 0, 0], True)
        decoded, size = m.decode_subblock(entry.bits, 0, False)
        assert size == 64 + 4 * 8 + 16 * 8, "width field %d not read as 8" % field
        assert decoded == entry.texels, "width field %d decodes wrongly" % field
    print("width fields 8..15: read as 8")


def check_pairs(rng):
    count = 0
    for _ in range(300):
        subblocks = [gen_cases.random_subblock_texels(rng) for _ in range(16)]
        bodies, beat_bits, raw_bits = m.encode_superblock(subblocks)
        for p in range(8):
            assert len(bodies[p]) == 1 + ((beat_bits >> p) & 1)
            first, second = m.decode_pair(bodies[p], (raw_bits >> (2 * p)) & 1, (raw_bits >> (2 * p + 1)) & 1)
            assert first == subblocks[2 * p] and second == subblocks[2 * p + 1], "pair %d differs" % p
            count += 1
    print("pairs: %d round trips" % count)


def read_hex(path):
    with open(path) as f:
        return [int(line, 16) for line in f.read().split()]


def check_case_files():
    names = sorted({f.rsplit("_", 1)[0] for f in os.listdir(CASES) if f.endswith("_count.hex")})
    assert names, "no case sets in %s" % CASES
    for name in names:
        prefix = os.path.join(CASES, name)
        lines, requests = read_hex(prefix + "_count.hex")
        addresses = read_hex(prefix + "_addr.hex")
        data = read_hex(prefix + "_data.hex")
        words = read_hex(prefix + "_req.hex")
        expected = read_hex(prefix + "_tex.hex")
        assert len(addresses) == len(data) == lines, "%s: line count" % name
        assert len(words) == len(expected) == requests, "%s: request count" % name
        memory = m.Memory()
        for address, value in zip(addresses, data):
            memory.write_line(address, value)
        for word, bits in zip(words, expected):
            h = word >> 3
            p = word & 7
            assert m.expected_texels(memory, h, p) == bits, "%s: request %012x" % (name, word)
        print("case set %s: %d lines, %d requests agree with the model" % (name, lines, requests))


def main():
    rng = random.Random(7)
    try:
        check_subblocks(rng)
        check_wide_fields(rng)
        check_pairs(rng)
        check_case_files()
    except (AssertionError, OSError, ValueError) as error:
        print("MODEL FAIL: %s" % error)
        sys.exit(1)
    print("MODEL PASS")


if __name__ == "__main__":
    main()
