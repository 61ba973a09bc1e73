#!/usr/bin/env python3
"""Reference model of the line-pair format and ordering rules of Tinsnips-LPC."""

import random
import sys

PAIR_BYTES = 128
ACCESS_BYTES = 64
FLIT_BYTES = 32
HEADER_BITS = 8

PLAIN = 0
ZERO = 1
REPEAT = 2

# id: (name, word bytes, delta bits)
ENCODINGS = {
    1: ("zero", 0, 0),
    2: ("repeat", 8, 0),
    3: ("base8-delta8", 8, 8),
    4: ("base2-delta4", 2, 4),
    5: ("base4-delta8", 4, 8),
    6: ("base8-delta16", 8, 16),
}

CONTROL_RESET = 0x1
ENCODING_ENABLE_RESET = 0x7E
ENCODING_ENABLE_MASK = 0x7E


class FormatError(Exception):
    pass


# WORDS AND DELTAS

def words(pair, width):
    return [int.from_bytes(pair[i:i + width], "little") for i in range(0, len(pair), width)]


def delta(word, base, width):
    return (word - base) % (1 << (8 * width))


def delta_fits(value, width, delta_bits):
    # Signed range test on the modular difference.
    bias = 1 << (delta_bits - 1)
    return (value + bias) % (1 << (8 * width)) < (1 << delta_bits)


def fits(pair, encoding):
    if encoding == PLAIN:
        return True
    if encoding == ZERO:
        return not any(pair)
    if encoding not in ENCODINGS:
        return False
    _, width, delta_bits = ENCODINGS[encoding]
    values = words(pair, width)
    if delta_bits == 0:
        return all(value == values[0] for value in values)
    return all(delta_fits(delta(value, values[0], width), width, delta_bits) for value in values)


def bytes_used(encoding):
    if encoding == PLAIN:
        return 2 * ACCESS_BYTES
    if encoding == ZERO:
        return 1
    _, width, delta_bits = ENCODINGS[encoding]
    count = PAIR_BYTES // width
    return 1 + width + count * delta_bits // 8


def choose(pair, control=CONTROL_RESET, enables=ENCODING_ENABLE_RESET):
    """Lowest enabled encoding id that fits, or plain."""
    if not control & 1:
        return PLAIN
    for encoding in sorted(ENCODINGS):
        if enables >> encoding & 1 and fits(pair, encoding):
            return encoding
    return PLAIN


# PACKING

def pack(pair, encoding):
    """One compressed access (64 bytes) for an encoding that fits."""
    if encoding not in ENCODINGS or not fits(pair, encoding):
        raise FormatError(f"encoding {encoding} does not fit")
    access = encoding
    _, width, delta_bits = ENCODINGS[encoding]
    if width:
        values = words(pair, width)
        access |= values[0] << HEADER_BITS
        start = HEADER_BITS + 8 * width
        for index, value in enumerate(values):
            field = delta(value, values[0], width) & ((1 << delta_bits) - 1)
            access |= field << (start + delta_bits * index)
    return access.to_bytes(ACCESS_BYTES, "little")


def unpack(access, encoding):
    """Pair from one compressed access. The id comes from the flag, never the header."""
    if encoding == ZERO:
        return bytes(PAIR_BYTES)
    _, width, delta_bits = ENCODINGS[encoding]
    value = int.from_bytes(access, "little")
    word_mask = (1 << (8 * width)) - 1
    base = value >> HEADER_BITS & word_mask
    count = PAIR_BYTES // width
    if delta_bits == 0:
        return base.to_bytes(width, "little") * count
    start = HEADER_BITS + 8 * width
    out = bytearray()
    for index in range(count):
        field = value >> (start + delta_bits * index) & ((1 << delta_bits) - 1)
        if field >> (delta_bits - 1):
            field -= 1 << delta_bits
        out += ((base + field) & word_mask).to_bytes(width, "little")
    return bytes(out)


def flag_id(flag):
    encoding = flag & 0xF
    return encoding if encoding in ENCODINGS else PLAIN


def write_accesses(pair, control=CONTROL_RESET, enables=ENCODING_ENABLE_RESET):
    """Accesses a write sends to the scheduler: (half, data, flag) in order."""
    encoding = choose(pair, control, enables)
    if encoding == PLAIN:
        return [(0, pair[:ACCESS_BYTES], 0), (1, pair[ACCESS_BYTES:], 0)]
    return [(0, pack(pair, encoding), encoding)]


def read_pair(memory, pair_address):
    """Pair as the read path rebuilds it from a memory of access address -> (data, flag)."""
    half0, flag0 = memory.get(pair_address << 1, (bytes(ACCESS_BYTES), 0))
    encoding = flag_id(flag0)
    if encoding != PLAIN:
        return unpack(half0, encoding)
    half1, _ = memory.get(pair_address << 1 | 1, (bytes(ACCESS_BYTES), 0))
    return half0 + half1


def flits(pair):
    return [pair[FLIT_BYTES * k:FLIT_BYTES * (k + 1)] for k in range(4)]


# CHECKS

def check_write(pair, accesses, control=CONTROL_RESET, enables=ENCODING_ENABLE_RESET):
    """Raise FormatError unless the accesses are the ones the interface asks for."""
    expected = choose(pair, control, enables)
    if not accesses:
        raise FormatError("no access")
    half, data, flag = accesses[0]
    if half != 0:
        raise FormatError("first access is not half 0")
    if flag >> 4:
        raise FormatError(f"flag {flag:#x} has upper bits set")
    if flag != expected:
        raise FormatError(f"flag {flag} where encoding {expected} is expected")
    if expected == PLAIN:
        if len(accesses) != 2 or accesses[1][0] != 1 or accesses[1][2] != 0:
            raise FormatError("plain pair is not two plain halves")
        if data + accesses[1][1] != pair:
            raise FormatError("plain halves differ from the pair")
        return
    if len(accesses) != 1:
        raise FormatError("compressed pair sent as more than one access")
    if data[0] != flag:
        raise FormatError(f"header {data[0]:#x} differs from flag {flag}")
    if data != pack(pair, expected):
        raise FormatError("packed access differs from the layout")
    if unpack(data, flag) != pair:
        raise FormatError("access does not decode to the pair")


# ORDERING

def read_results(events, memory=None):
    """Data each read must return.

    events are in acceptance order at the request port: ("write", pair, data) or
    ("read", pair, tag). memory holds what the scheduler had before the first event.
    Returns a list of (tag, pair, data), one for each read, in acceptance order.
    """
    memory = dict(memory or {})
    latest = {}
    results = []
    for event in events:
        kind, pair_address = event[0], event[1]
        if kind == "write":
            latest[pair_address] = bytes(event[2])
        elif kind == "read":
            data = latest.get(pair_address)
            if data is None:
                data = read_pair(memory, pair_address)
            results.append((event[2], pair_address, data))
        else:
            raise ValueError(f"unknown event {kind}")
    return results


def scheduler_order(events, control=CONTROL_RESET, enables=ENCODING_ENABLE_RESET):
    """Write accesses of each pair in the order the scheduler must receive them."""
    order = {}
    for event in events:
        if event[0] == "write":
            for half, data, flag in write_accesses(event[2], control, enables):
                order.setdefault(event[1], []).append(((event[1] << 1) | half, data, flag))
    return order


def check_returns(events, returns, memory=None):
    """Raise FormatError unless returns ((tag, data) in any order) match read_results."""
    pending = read_results(events, memory)
    for tag, data in returns:
        for index, (expected_tag, pair_address, expected) in enumerate(pending):
            if expected_tag == tag:
                if data != expected:
                    raise FormatError(f"read of pair {pair_address:#x} tag {tag} returned wrong data")
                del pending[index]
                break
        else:
            raise FormatError(f"return with tag {tag} matches no read")
    if pending:
        raise FormatError(f"{len(pending)} reads got no return")


# PATTERNS

def pattern(kind, rng):
    """Pair data whose smallest fitting encoding is kind, with deltas at the range ends."""
    if kind == "zero":
        return bytes(PAIR_BYTES)
    if kind == "repeat":
        return rng.getrandbits(64).to_bytes(8, "little") * 16
    if kind == "plain":
        return rng.randbytes(PAIR_BYTES)
    limits = {"base8-delta8": (8, 8), "base2-delta4": (2, 4), "base4-delta8": (4, 8), "base8-delta16": (8, 16)}
    width, delta_bits = limits[kind]
    count = PAIR_BYTES // width
    mask = (1 << (8 * width)) - 1
    base = rng.getrandbits(8 * width)
    low, high = -(1 << (delta_bits - 1)), (1 << (delta_bits - 1)) - 1
    deltas = [0] + [rng.randint(low, high) for _ in range(count - 1)]
    deltas[1], deltas[2] = low, high
    return b"".join(((base + value) & mask).to_bytes(width, "little") for value in deltas)


def vectors(seed=1):
    """Pairs with their expected encoding under several settings."""
    rng = random.Random(seed)
    cases = []
    kinds = ["zero", "repeat", "base8-delta8", "base2-delta4", "base4-delta8", "base8-delta16", "plain"]
    settings = [(1, 0x7E), (1, 0x7C), (1, 0x78), (1, 0x70), (1, 0x60), (1, 0x40), (1, 0x20), (1, 0x10),
                (1, 0x08), (1, 0x04), (1, 0x02), (1, 0x00), (0, 0x7E), (1, 0x54)]
    for control, enables in settings:
        for kind in kinds:
            cases.append((rng, kind, control, enables))
    out = []
    for rng_, kind, control, enables in cases:
        pair = pattern(kind, rng_)
        out.append((pair, control, enables))

    # Just outside each delta range
    for width, delta_bits in [(8, 8), (2, 4), (4, 8), (8, 16)]:
        mask = (1 << (8 * width)) - 1
        for outside in (-(1 << (delta_bits - 1)) - 1, 1 << (delta_bits - 1)):
            base = rng.getrandbits(8 * width)
            count = PAIR_BYTES // width
            values = [base] * count
            values[count - 1] = (base + outside) & mask
            out.append((b"".join(v.to_bytes(width, "little") for v in values), 1, 0x7E))

    # Deltas that wrap around the word width
    for width in (2, 4, 8):
        mask = (1 << (8 * width)) - 1
        count = PAIR_BYTES // width
        values = [mask - 2] + [(mask - 2 + k % 7) & mask for k in range(1, count)]
        out.append((b"".join(v.to_bytes(width, "little") for v in values), 1, 0x7E))

    # One byte set in the last word
    pair = bytearray(PAIR_BYTES)
    pair[PAIR_BYTES - 1] = 0x80
    out.append((bytes(pair), 1, 0x7E))
    return out


def vector_lines(seed=1):
    lines = ["# pair[1023:0] control enables id access[511:0]"]
    for pair, control, enables in vectors(seed):
        encoding = choose(pair, control, enables)
        access = pack(pair, encoding) if encoding != PLAIN else bytes(ACCESS_BYTES)
        lines.append(f"{int.from_bytes(pair, 'little'):0256x} {control:x} {enables:02x} {encoding} "
                     f"{int.from_bytes(access, 'little'):0128x}")
    return lines


if __name__ == "__main__":
    if sys.argv[1:] == ["--vectors"]:
        print("\n".join(vector_lines()))
    else:
        print("usage: lpc_model.py --vectors", file=sys.stderr)
        sys.exit(2)
