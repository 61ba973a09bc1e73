#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lpc_model as m

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTORS = os.path.join(ROOT, "tests", "cases", "bench_encodings.txt")


def raises(function, *args):
    try:
        function(*args)
    except m.FormatError:
        return True
    return False


def words_to_pair(values, width):
    mask = (1 << (8 * width)) - 1
    return b"".join((value & mask).to_bytes(width, "little") for value in values)


# ENCODING CHOICE

def test_sizes():
    assert [m.bytes_used(k) for k in range(7)] == [128, 1, 9, 25, 35, 37, 41]


def test_zero_and_repeat():
    assert m.choose(bytes(128)) == m.ZERO
    pair = bytes(range(8)) * 16
    assert m.choose(pair) == m.REPEAT
    assert m.choose(pair, enables=0x7E & ~0x04) == 3


def test_delta_limits():
    base = 0x1234_5678_9ABC_DEF0
    inside = words_to_pair([base, base - 128, base + 127] + [base] * 13, 8)
    assert m.choose(inside) == 3
    low = words_to_pair([base, base - 129] + [base] * 14, 8)
    assert m.choose(low) == 6
    high = words_to_pair([base, base + 128] + [base] * 14, 8)
    assert m.choose(high) == 6
    outside = words_to_pair([base, base + 32768] + [base] * 14, 8)
    assert m.choose(outside) == m.PLAIN


def test_delta_wraps_word():
    pair = words_to_pair([0xFFFF, 0x0003, 0xFFF8] + [0xFFFF] * 61, 2)
    assert m.fits(pair, 4)
    assert not m.fits(words_to_pair([0xFFFF, 0x0007] + [0xFFFF] * 62, 2), 4)


def test_enables_and_control():
    assert m.choose(bytes(128), enables=0x10) == 4
    assert m.choose(bytes(128), enables=0) == m.PLAIN
    assert m.choose(bytes(128), control=0) == m.PLAIN
    assert m.choose(bytes(128), control=2) == m.PLAIN


# LAYOUT

def test_layout_fields():
    base = 0x0102_0304_0506_0708
    pair = words_to_pair([base, base + 1, base - 1] + [base] * 13, 8)
    access = m.pack(pair, 3)
    value = int.from_bytes(access, "little")
    assert value & 0xFF == 3
    assert value >> 8 & (1 << 64) - 1 == base
    assert value >> 72 & 0xFF == 0
    assert value >> 80 & 0xFF == 1
    assert value >> 88 & 0xFF == 0xFF
    assert value >> (72 + 16 * 8) == 0


def test_round_trip():
    rng = random.Random(7)
    for kind in ["zero", "repeat", "base8-delta8", "base2-delta4", "base4-delta8", "base8-delta16"]:
        for _ in range(20):
            pair = m.pattern(kind, rng)
            encoding = m.choose(pair)
            assert encoding != m.PLAIN
            assert m.unpack(m.pack(pair, encoding), encoding) == pair
            m.check_write(pair, m.write_accesses(pair))


def test_header_ignored_on_read():
    rng = random.Random(3)
    pair = m.pattern("base4-delta8", rng)
    access = bytearray(m.pack(pair, 5))
    access[0] = 0x0F
    memory = {0x10 << 1: (bytes(access), 5)}
    assert m.read_pair(memory, 0x10) == pair


def test_undefined_flag_is_plain():
    memory = {0x20 << 1: (bytes([9]) * 64, 9), 0x20 << 1 | 1: (bytes([1]) * 64, 0)}
    assert m.read_pair(memory, 0x20) == bytes([9]) * 64 + bytes([1]) * 64
    assert m.read_pair({}, 0x30) == bytes(128)


# ORDERING

def test_ordering():
    a, b, c = bytes([1]) * 128, bytes([2]) * 128, bytes([3]) * 128
    events = [("read", 5, 0), ("write", 5, a), ("read", 5, 1), ("write", 5, b), ("write", 5, c),
              ("read", 5, 2), ("read", 6, 3), ("read", 5, 4)]
    results = m.read_results(events)
    assert [data for _, _, data in results] == [bytes(128), a, c, bytes(128), c]
    order = m.scheduler_order(events)
    assert [flag for _, _, flag in order[5]] == [2, 2, 2]
    m.check_returns(events, [(4, c), (0, bytes(128)), (3, bytes(128)), (2, c), (1, a)])


# BAD INPUTS

def test_checks_reject_bad_input():
    rng = random.Random(11)
    pair = m.pattern("base2-delta4", rng)
    good = m.write_accesses(pair)
    m.check_write(pair, good)
    half, data, flag = good[0]
    corrupt = bytearray(data)
    corrupt[40] ^= 0x10
    assert raises(m.check_write, pair, [(half, bytes(corrupt), flag)])
    assert raises(m.check_write, pair, [(0, pair[:64], 0), (1, pair[64:], 0)])
    larger = m.pattern("base8-delta8", rng)
    assert raises(m.check_write, larger, [(0, m.pack(larger, 6), 6)])
    events = [("write", 1, pair), ("read", 1, 9)]
    assert raises(m.check_returns, events, [(9, bytes(128))])
    assert raises(m.check_returns, events, [])


def test_vectors_current():
    with open(VECTORS) as handle:
        assert handle.read().splitlines() == m.vector_lines()


if __name__ == "__main__":
    failed = 0
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    for name, function in tests:
        try:
            function()
            print(f"pass {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    sys.exit(1 if failed else 0)
