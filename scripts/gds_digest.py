#!/usr/bin/env python3
"""Write or check a digest of every layer of a GDS, over all that its top cell draws."""
import argparse
import collections
import hashlib
import os
import re
import sys
import time

import klayout.db as db

GENERATOR = "written by scripts/gds_digest.py (make gds-digest-write)"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True, help="GDS to read")
parser.add_argument("--top", required=True, help="top cell")
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--out", metavar="DIGEST", help="write the digest of the GDS to this file")
action.add_argument("--check", metavar="DIGEST", help="compare the GDS against this digest")
parser.add_argument("--layer-map", action="append", default=None,
                    help="Cadence .layermap or KLayout .lyt file naming the GDS layers in the written digest")
parser.add_argument("--name", action="append", default=[], metavar="L/D=NAME",
                    help="name a GDS layer that the layer maps do not cover")
args = parser.parse_args()

started = time.time()


def fail(message, code=2):
    print(f"gds_digest: {message}", file=sys.stderr)
    sys.exit(code)


# LAYER NAMES
# Names only label the lines of a written digest. A check compares numbers and sums.
def default_maps():
    pdk_root = os.environ.get("PDK_ROOT")
    flow_home = os.environ.get("FLOW_HOME")
    if not pdk_root or not flow_home:
        fail("PDK_ROOT and FLOW_HOME must be set to find the ASAP7 layer maps, or give --layer-map")
    return [os.path.join(pdk_root, "asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"),
            os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt")]


def read_layer_names(paths):
    names = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"layer map not found: {path}")
        if path.endswith(".lyt"):
            entries = re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", open(path).read())
            if not entries:
                fail(f"{path} has no layer map entries")
            for name, layer, datatype in entries:
                base, _, purpose = name.partition(".")
                names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing"))
            continue
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                    fail(f"{path} line {line_number}: cannot read: {line.strip()}")
                names.setdefault((int(fields[2]), int(fields[3])), (fields[0], fields[1].lower()))
    for entry in args.name:
        match = re.fullmatch(r"(\d+)/(\d+)=([A-Za-z0-9_.]+)", entry)
        if not match:
            fail(f"cannot read --name {entry}, expected L/D=NAME")
        names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), "drawing")
    return {number: base if purpose == "drawing" else f"{base}.{purpose}"
            for number, (base, purpose) in names.items()}


# SHAPES AND PLACEMENTS
# Properties (the net names that the merge puts on wires) are left out: the digest holds geometry.
def shape_line(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_text():
        text = shape.text
        return f"text {text.string!r} {text.trans} {text.size}"
    raise ValueError(f"cannot digest a shape of type {shape.type()}: {shape}")


def sha(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


def placement_line(instance):
    line = str(instance.cplx_trans if instance.is_complex() else instance.trans)
    if instance.is_regular_array():
        line += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return line


# HIERARCHICAL DIGEST
# A flat walk with RecursiveShapeIterator visits 50 million shapes in 1.0's
# GDS at about 6 us each, five minutes a file, where the cells hold 1.3
# million shapes of their own and the top cell 2.3 million instances. Each
# cell is therefore hashed once: its own shapes on a layer, sorted, and for
# every child cell that draws on the layer, that cell's digest of the layer
# with the sorted placements of its instances. An instance added, removed or
# moved changes every layer that its cell draws on. Cell names and indexes
# do not enter.
#
# The kit ships no layout for the SRAM and register file macros, so their
# cells are empty and draw on no layer. Their placements get a line of their
# own, "empty", where such a cell counts by its name.
EMPTY = "empty"


def order(numbers):
    return sorted(numbers, key=lambda number: (1, 0, 0) if number == EMPTY else (0,) + number)


def layer_digests(layout, top):
    reachable = {top.cell_index()} | set(top.called_cells())
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[index] = (info.layer, info.datatype)

    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in reachable:
            continue
        cell = layout.cell(cell_index)

        placements = collections.defaultdict(list)
        copies = collections.Counter()
        for instance in cell.each_inst():
            placements[instance.cell_index].append(placement_line(instance))
            copies[instance.cell_index] += instance.size()
        placement_sums = {child: sha(sorted(lines)) for child, lines in placements.items()}

        cell_digests = {}
        for index in list(layers) + [EMPTY]:
            if index == EMPTY:
                own = [f"cell {cell.name}"] if cell.is_empty() else []
            else:
                shapes = cell.shapes(index)
                own = sorted(shape_line(shape) for shape in shapes.each()) if not shapes.is_empty() else []
            count = len(own)
            parts = []
            for child in placement_sums:
                if index in digests[child]:
                    child_count, child_sum = digests[child][index]
                    count += child_count * copies[child]
                    parts.append(f"{child_sum} {placement_sums[child]} {copies[child]}")
            if own or parts:
                cell_digests[index] = (count, sha([sha(own)] + sorted(parts)))
        digests[cell_index] = cell_digests

    result = {}
    for index, (count, digest) in digests[top.cell_index()].items():
        number = EMPTY if index == EMPTY else layers[index]
        if number in result:
            raise ValueError(f"layer {number[0]}/{number[1]} is read twice")
        result[number] = (count, digest)
    return result


def read_gds(path, top_name):
    if not os.path.isfile(path):
        fail(f"GDS not found: {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    found = layer_digests(layout, top)
    if not set(found) - {EMPTY}:
        fail(f"{path}: cell {top_name} draws on no layer")
    return layout.dbu, found


# DIGEST FILE
def write_digest(path, dbu, found, names):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        out.write(f"# {GENERATOR} from {args.gds}, top cell {args.top}\n")
        out.write(f"dbu {dbu:g}\n")
        for number in order(found):
            count, digest = found[number]
            if number == EMPTY:
                out.write(f"{EMPTY} cells {count} {digest}\n")
            else:
                out.write(f"{number[0]}/{number[1]} {names.get(number, '-')} {count} {digest}\n")
    print(f"gds_digest: wrote {path}: {len(found) - (EMPTY in found)} layers of {args.gds} "
          f"in {time.time() - started:.0f} s")


def read_digest(path):
    if not os.path.isfile(path):
        fail(f"digest not found: {path}")
    dbu, stored = None, {}
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("# written by scripts/gds_digest.py"):
            fail(f"{path} is not a GDS digest: its first line does not name scripts/gds_digest.py")
        for line_number, line in enumerate(handle, 2):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            match = re.fullmatch(r"(\d+)/(\d+)", fields[0])
            if fields[0] == "dbu" and len(fields) == 2:
                dbu = fields[1]
            elif (match or fields[0] == EMPTY) and len(fields) == 4 and fields[2].isdigit() \
                    and re.fullmatch(r"[0-9a-f]{64}", fields[3]):
                number = (int(match.group(1)), int(match.group(2))) if match else EMPTY
                if number in stored:
                    fail(f"{path} line {line_number}: layer {fields[0]} is listed twice")
                stored[number] = (fields[1], int(fields[2]), fields[3])
            else:
                fail(f"{path} line {line_number}: cannot read: {line.strip()}")
    if dbu is None or not stored:
        fail(f"{path} is not a complete GDS digest")
    return dbu, stored


def check_digest(path, dbu, found):
    stored_dbu, stored = read_digest(path)
    problems = []
    if f"{dbu:g}" != stored_dbu:
        problems.append(f"database unit {dbu:g} um, digest has {stored_dbu} um")
    for number in order(set(stored) | set(found)):
        if number == EMPTY:
            label, unit = f"{EMPTY} cells", "instances"
        else:
            label, unit = f"layer {number[0]}/{number[1]} {stored[number][0] if number in stored else '-'}", "shapes"
        if number not in stored:
            problems.append(f"{label}: {found[number][0]} {unit} {found[number][1][:16]}, not in the digest")
        elif number not in found:
            problems.append(f"{label}: none, digest has {stored[number][1]} {unit} {stored[number][2][:16]}")
        elif found[number] != stored[number][1:]:
            problems.append(f"{label}: {found[number][0]} {unit} {found[number][1][:16]}, "
                            f"digest has {stored[number][1]} {unit} {stored[number][2][:16]}")
    elapsed = time.time() - started
    if problems:
        print(f"gds_digest: FAIL {args.gds} does not match {path} ({elapsed:.0f} s):")
        for problem in problems:
            print(f"gds_digest: differs {problem}")
        sys.exit(1)
    print(f"gds_digest: PASS {args.gds} matches {path}: {len(found) - (EMPTY in found)} layers, {elapsed:.0f} s")


# An exception must not leave with Python's status 1, which means a difference.
try:
    names = read_layer_names(args.layer_map or default_maps()) if args.out else {}
    dbu, found = read_gds(args.gds, args.top)
    if args.out:
        write_digest(args.out, dbu, found, names)
    else:
        check_digest(args.check, dbu, found)
except (Exception, KeyboardInterrupt) as error:
    fail(f"cannot digest {args.gds}: {type(error).__name__}: {error}")
