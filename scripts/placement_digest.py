#!/usr/bin/env python3
"""Write or check a digest of every component placement in a DEF."""
import argparse
import bisect
import collections
import hashlib
import os
import sys

BLOCK_SIZE = 10000
BLOCK_HASH_LENGTH = 16
SHOWN_NAMES = 5
PLACEMENT_STATUSES = ("PLACED", "FIXED", "COVER")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="DEF to read")
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--write", metavar="DIGEST", help="write the digest of the DEF to this file")
action.add_argument("--check", metavar="DIGEST", help="compare the DEF against this digest")
args = parser.parse_args()


def fail(message, code=2):
    print(f"placement_digest: {message}", file=sys.stderr)
    sys.exit(code)


# COMPONENT RECORD
# Returns (name, master, status, x, y, orientation); an unplaced component
# keeps its name and master with "-" in place of the location.
def parse_component(text, line_number):
    tokens = text.split()
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        fail(f"line {line_number}: cannot read component: {text.strip()[:120]}")
    name, master = tokens[1], tokens[2]
    status, x, y, orientation = None, "-", "-", "-"
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] != "+":
            fail(f"line {line_number}: unexpected '{tokens[index]}' in component {name}")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        if keyword in PLACEMENT_STATUSES:
            fields = tokens[index + 2:index + 7]
            if len(fields) < 5 or fields[0] != "(" or fields[3] != ")":
                fail(f"line {line_number}: cannot read the location of component {name}")
            if status is not None:
                fail(f"line {line_number}: component {name} has two placement statuses")
            try:
                x, y = str(int(fields[1])), str(int(fields[2]))
            except ValueError:
                fail(f"line {line_number}: location of component {name} is not an integer pair")
            status, orientation = keyword, fields[4]
            index += 7
        elif keyword == "UNPLACED":
            status = keyword
            index += 2
        else:
            index += 2
            while index < len(tokens) - 1 and tokens[index] != "+":
                index += 1
    return name, master, status or "UNPLACED", x, y, orientation


# STREAM THE COMPONENTS SECTION
# Reading stops at END COMPONENTS, so the nets (most of the file) are never read.
def read_components(path):
    if not os.path.isfile(path):
        fail(f"DEF not found: {path}")
    declared = None
    records = []
    pending = ""
    pending_line = 0
    with open(path, "r", encoding="utf-8", errors="strict") as handle:
        for line_number, line in enumerate(handle, 1):
            stripped = line.strip()
            if declared is None:
                if stripped.startswith("COMPONENTS ") or stripped == "COMPONENTS":
                    fields = stripped.split()
                    if len(fields) != 3 or fields[2] != ";" or not fields[1].isdigit():
                        fail(f"line {line_number}: cannot read the COMPONENTS header: {stripped}")
                    declared = int(fields[1])
                continue
            if not pending and stripped.startswith("END COMPONENTS"):
                break
            if not stripped or stripped.startswith("#"):
                continue
            if not pending:
                if not stripped.startswith("-"):
                    fail(f"line {line_number}: expected a component, found: {stripped[:120]}")
                pending_line = line_number
            pending += " " + stripped
            if stripped.endswith(";"):
                records.append(parse_component(pending, pending_line))
                pending = ""
        else:
            if declared is None:
                fail(f"{path} has no COMPONENTS section")
            fail(f"{path} ends inside the COMPONENTS section")
    if pending:
        fail(f"line {pending_line}: component not closed before END COMPONENTS")
    if len(records) != declared:
        fail(f"{path} declares {declared} components but lists {len(records)}")
    return records


# CANONICAL LIST
# Components are sorted by name and hashed one line each, so the order the
# writer chose does not matter.
def canonical(records):
    records.sort(key=lambda record: record[0])
    names = [record[0] for record in records]
    for previous, current in zip(names, names[1:]):
        if previous == current:
            fail(f"component {current} is listed twice")
    lines = [(" ".join(record) + "\n").encode() for record in records]
    return names, lines


def digest_of(lines):
    sha = hashlib.sha256()
    for line in lines:
        sha.update(line)
    return sha.hexdigest()


def master_counts(records):
    return collections.Counter(record[1] for record in records)


# BLOCKS
# Block boundaries are the first names stored in the digest, so a component
# added or removed changes one block only.
def split_blocks(names, lines, boundaries):
    blocks = [[] for _ in boundaries]
    for name, line in zip(names, lines):
        index = max(bisect.bisect_right(boundaries, name) - 1, 0)
        blocks[index].append((name, line))
    return blocks


def write_digest(path, def_path, records):
    names, lines = canonical(records)
    counts = master_counts(records)
    with open(path, "w") as out:
        out.write(f"# generated by scripts/placement_digest.py from {os.path.basename(def_path)}\n")
        out.write(f"components {len(lines)}\n")
        out.write(f"sha256 {digest_of(lines)}\n")
        out.write(f"block_size {BLOCK_SIZE}\n")
        for master in sorted(counts):
            out.write(f"master {master} {counts[master]}\n")
        for index, start in enumerate(range(0, len(lines), BLOCK_SIZE)):
            block = lines[start:start + BLOCK_SIZE]
            block_hash = digest_of(block)[:BLOCK_HASH_LENGTH]
            out.write(f"block {index} {len(block)} {block_hash} {names[start]}\n")
    print(f"placement_digest: wrote {path}: {len(lines)} components, {len(counts)} masters, "
          f"{-(-len(lines) // BLOCK_SIZE)} blocks")


def read_digest(path):
    if not os.path.isfile(path):
        fail(f"digest not found: {path}")
    total, sha, masters, blocks = None, None, {}, []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "components" and len(fields) == 2:
                    total = int(fields[1])
                elif fields[0] == "sha256" and len(fields) == 2:
                    sha = fields[1]
                elif fields[0] == "block_size" and len(fields) == 2:
                    int(fields[1])
                elif fields[0] == "master" and len(fields) == 3:
                    masters[fields[1]] = int(fields[2])
                elif fields[0] == "block" and len(fields) == 5:
                    blocks.append((int(fields[2]), fields[3], fields[4]))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {line_number}: cannot read: {line.strip()}")
    if total is None or sha is None or not masters or not blocks:
        fail(f"{path} is not a complete placement digest")
    return total, sha, masters, blocks


def check_digest(path, def_path, records):
    total, sha, masters, stored_blocks = read_digest(path)
    names, lines = canonical(records)
    counts = master_counts(records)
    problems = []

    if len(lines) != total:
        problems.append(f"component count {len(lines)}, digest has {total}")
    for master in sorted(set(masters) | set(counts)):
        if masters.get(master, 0) != counts.get(master, 0):
            problems.append(f"master {master}: {counts.get(master, 0)} components, "
                            f"digest has {masters.get(master, 0)}")

    boundaries = [first for _, _, first in stored_blocks]
    blocks = split_blocks(names, lines, boundaries)
    for index, ((count, block_hash, first), block) in enumerate(zip(stored_blocks, blocks)):
        current_hash = digest_of(line for _, line in block)[:BLOCK_HASH_LENGTH]
        if len(block) != count or current_hash != block_hash:
            shown = ", ".join(name for name, _ in block[:SHOWN_NAMES]) or "none"
            following = boundaries[index + 1] if index + 1 < len(boundaries) else "the end"
            problems.append(f"block {index} (names from {first} up to {following}): {len(block)} components, "
                            f"digest has {count}, contents differ; its first names: {shown}")

    current_sha = digest_of(lines)
    if current_sha != sha:
        problems.append(f"sha256 {current_sha}, digest has {sha}")

    if problems:
        print(f"placement_digest: FAIL {os.path.basename(def_path)} does not match {path}:", file=sys.stderr)
        for problem in problems:
            print(f"  {problem}", file=sys.stderr)
        sys.exit(1)
    print(f"placement_digest: PASS {os.path.basename(def_path)} matches {path}: "
          f"{len(lines)} components, {len(counts)} masters, sha256 {current_sha[:16]}")


records = read_components(args.def_file)
if args.write:
    write_digest(args.write, args.def_file, records)
else:
    check_digest(args.check, args.def_file, records)
