#!/usr/bin/env python3
"""Compare two GDS files layer by layer and list the masks whose geometry differs."""
import argparse
import multiprocessing
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--old", required=True, help="GDS of the released layout")
parser.add_argument("--new", required=True, help="GDS of the changed layout")
parser.add_argument("--top", required=True, help="top cell to flatten and compare")
parser.add_argument("--out", required=True, help="text report of every layer")
parser.add_argument("--base", nargs="+", default=["below-M1"],
                    help="layer names or L/D numbers that must not change; below-M1 takes every layer of "
                         "the layer map under the first metal")
parser.add_argument("--hold", nargs="*", default=[], help="metal layer names that must not change")
parser.add_argument("--layer-map", action="append", default=None,
                    help="Cadence .layermap or KLayout .lyt file naming the GDS layers (first name wins)")
parser.add_argument("--name", action="append", default=[], metavar="L/D=NAME",
                    help="name a GDS layer that the layer maps do not cover")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

started = time.time()


def fail(message):
    print(f"mask_diff: {message}", file=sys.stderr)
    sys.exit(1)


# LAYER MAPS
def default_maps():
    pdk_root = os.environ.get("PDK_ROOT")
    flow_home = os.environ.get("FLOW_HOME")
    if not pdk_root or not flow_home:
        fail("PDK_ROOT and FLOW_HOME must be set to find the ASAP7 layer maps, or give --layer-map")
    return [os.path.join(pdk_root, "asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"),
            os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt")]


def read_layermap(path, names):
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                fail(f"{path} line {line_number}: cannot read: {line.strip()}")
            names.setdefault((int(fields[2]), int(fields[3])), (fields[0], fields[1].lower()))


# The technology file's LEF/DEF map names the layers that the DEF reader adds
# on top of the cells' own (the die area on 235/0, for example).
def read_technology(path, names):
    text = open(path).read()
    entries = re.findall(r"'([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        fail(f"{path} has no layer map entries")
    for name, layer, datatype in entries:
        base, _, purpose = name.partition(".")
        names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing"))


names = {}
for path in args.layer_map or default_maps():
    if not os.path.isfile(path):
        fail(f"layer map not found: {path}")
    if path.endswith(".lyt"):
        read_technology(path, names)
    else:
        read_layermap(path, names)
for entry in args.name:
    match = re.fullmatch(r"(\d+)/(\d+)=([A-Za-z0-9_.]+)", entry)
    if not match:
        fail(f"cannot read --name {entry}, expected L/D=NAME")
    names[(int(match.group(1)), int(match.group(2)))] = (match.group(3), "drawing")


# BASE AND HELD LAYERS
# ASAP7 numbers its cuts from V0, the contact from LIG and LISD up to M1, so
# V0 belongs to the base. Only M1 to M9 and V1 to V9 are metal masks, and
# every other layer of the map (wells, fins, gates, selects, threshold
# implants, local interconnect, V0 and the cell boundaries) is base.
def is_metal(name):
    return re.fullmatch(r"[MV][1-9]", name) is not None


known_names = {name for name, _ in names.values()}
base_names, base_numbers = set(), set()
for item in args.base:
    if item == "below-M1":
        base_names |= {name for name in known_names if not is_metal(name)}
    elif re.fullmatch(r"\d+/\d+", item):
        base_numbers.add(tuple(int(value) for value in item.split("/")))
    elif item in known_names:
        base_names.add(item)
    else:
        fail(f"base layer {item} is not in the layer maps")
for item in args.hold:
    if item not in known_names:
        fail(f"held layer {item} is not in the layer maps")
hold_names = set(args.hold)


def role(number):
    name = names[number][0]
    if number in base_numbers or name in base_names:
        return "base"
    if name in hold_names:
        return "held"
    return "metal" if is_metal(name) else "other"


# LAYOUTS
def load(path):
    if not os.path.isfile(path):
        fail(f"GDS not found: {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{path} has no cell {args.top}")
    layers = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layout, top, layers


old_layout, old_top, old_layers = load(args.old)
new_layout, new_top, new_layers = load(args.new)
if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
    fail(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")
print(f"mask_diff: read both files in {time.time() - started:.0f} s")

numbers = sorted(set(old_layers) | set(new_layers))
unnamed = [f"{layer}/{datatype}" for layer, datatype in numbers if (layer, datatype) not in names]
if unnamed:
    fail("no name in the layer maps for GDS layer " + ", ".join(unnamed))

# COMPARE
# Each worker process gets both layouts by fork and compares whole layers.
# Both trees of a layer go into one deep shape store, so the XOR runs on the
# cell hierarchy and flattens only where the two layouts disagree.
def has_texts(layout, top, index):
    for cell in [top.cell_index()] + list(top.called_cells()):
        for _ in layout.cell(cell).shapes(index).each(db.Shapes.STexts):
            return True
    return False


# Labels are compared by position only: each text becomes a small square,
# because flattening two million label strings in Python takes minutes.
def shapes(layout, top, layers, number, store):
    if number not in layers:
        return None
    index = layers[number]
    polygons = db.Region(top.begin_shapes_rec(index), store)
    found = [polygons]
    total = polygons.count()
    if has_texts(layout, top, index):
        texts = db.Texts(top.begin_shapes_rec(index), store)
        found.append(texts.polygons(1))
        total += texts.count()
    else:
        found.append(db.Region())
    return found, total


def compare(number):
    layer_start = time.time()
    store = db.DeepShapeStore()
    store.threads = 1
    old_shapes = shapes(old_layout, old_top, old_layers, number, store)
    new_shapes = shapes(new_layout, new_top, new_layers, number, store)
    if old_shapes is None or new_shapes is None:
        differs = True
    else:
        differs = any(not (old ^ new).is_empty() for old, new in zip(old_shapes[0], new_shapes[0]))
    old_count = old_shapes[1] if old_shapes is not None else 0
    new_count = new_shapes[1] if new_shapes is not None else 0
    name, purpose = names[number]
    print(f"mask_diff: {number[0]}/{number[1]} {name} {purpose}: {old_count} / {new_count} shapes, "
          f"{'differs' if differs else 'same'} ({time.time() - layer_start:.1f} s)", flush=True)
    return number, name, purpose, role(number), old_count, new_count, differs


with ProcessPoolExecutor(max(args.threads, 1), mp_context=multiprocessing.get_context("fork")) as pool:
    rows = sorted(pool.map(compare, numbers))

# REPORT
base_changes = [row for row in rows if row[3] == "base" and row[6]]
held_changes = [row for row in rows if row[3] == "held" and row[6]]
remakes = [row for row in rows if row[6]]
elapsed = time.time() - started


def label(row):
    return f"{row[0][0]}/{row[0][1]} {row[1]} {row[2]}"


header = ("layer", "name", "purpose", "role", "old shapes", "new shapes", "result")
table = [header] + [(f"{row[0][0]}/{row[0][1]}", row[1], row[2], row[3], str(row[4]), str(row[5]),
                     "differs" if row[6] else "same") for row in rows]
widths = [max(len(line[column]) for line in table) for column in range(len(header))]
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as out:
    out.write(f"Masks to remake, {os.path.basename(args.new)} against {os.path.basename(args.old)}, "
              f"top cell {args.top}\n\n")
    for line in table:
        out.write("  ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip() + "\n")
    out.write("\n")
    out.write("Masks to remake: " + (", ".join(label(row) for row in remakes) or "none") + "\n")
    out.write("Base layers changed: " + (", ".join(label(row) for row in base_changes) or "none") + "\n")
    out.write("Held layers changed: " + (", ".join(label(row) for row in held_changes) or "none") + "\n")

print(f"mask_diff: {len(rows)} layers compared in {elapsed:.0f} s, report in {args.out}")
print("mask_diff: masks to remake: " + (", ".join(label(row) for row in remakes) or "none"))
if base_changes or held_changes:
    for row in base_changes:
        print(f"mask_diff: FAIL base layer {label(row)} differs", file=sys.stderr)
    for row in held_changes:
        print(f"mask_diff: FAIL held layer {label(row)} differs", file=sys.stderr)
    sys.exit(1)
print("mask_diff: PASS no base or held layer differs")
