#!/usr/bin/env python3
"""List the routed nets of a DEF whose wires or vias overlap given cell boxes."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF before the change")
parser.add_argument("--cells", required=True, help="lines of: name xmin ymin xmax ymax, in database units")
parser.add_argument("--layers", nargs="+", default=["M1", "V1", "M2"], help="routing and cut layers to compare")
parser.add_argument("--wire-half-width", type=int, default=9, help="half the wire width, in database units")
parser.add_argument("--via-half-size", type=int, default=20, help="half the via's landing size, in database units")
parser.add_argument("--out", required=True)
args = parser.parse_args()

BIN = 5000

# NEW CELLS
boxes = []
with open(args.cells) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            sys.exit(f"eco_overlaps: cannot read cell line: {line.strip()}")
        boxes.append(tuple(int(value) for value in fields[1:]))
if not boxes:
    sys.exit("eco_overlaps: no cells given")
bins = collections.defaultdict(list)
for index, (x1, y1, x2, y2) in enumerate(boxes):
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            bins[(bx, by)].append(index)


def overlaps(x1, y1, x2, y2):
    for bx in range(x1 // BIN, x2 // BIN + 1):
        for by in range(y1 // BIN, y2 // BIN + 1):
            for index in bins.get((bx, by), ()):
                cx1, cy1, cx2, cy2 = boxes[index]
                if x1 < cx2 and cx1 < x2 and y1 < cy2 and cy1 < y2:
                    return True
    return False


# VIA LAYERS
# A via joins the layers that its name or definition gives: VIA12 and the
# generated via1_2 arrays join M1 and M2 through V1.
def via_layers(name):
    match = re.match(r"VIA(\d)(\d)$", name) or re.match(r"via(\d)_(\d)_", name)
    if not match:
        return None
    low, high = match.groups()
    return {f"M{low}", f"V{low}", f"M{high}"}


# ROUTED NETS
wanted = set(args.layers)
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
hit = []
nets = 0
shapes = 0
with open(args.def_file) as handle:
    inside = False
    text = []
    for line in handle:
        if not inside:
            if re.match(r"^NETS\s+\d+\s*;", line):
                inside = True
            continue
        if line.startswith("END NETS"):
            break
        text.append(line)
        if not line.rstrip().endswith(";"):
            continue
        statement = " ".join(text)
        text = []
        name_match = re.match(r"\s*-\s+(\S+)", statement)
        if not name_match:
            sys.exit(f"eco_overlaps: cannot read net statement: {statement[:120]}")
        nets += 1
        name = name_match.group(1)
        found = False
        for part in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
            if found:
                break
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            last = [None, None]
            for match in point.finditer(part):
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                points.append((x, y))
                last = [x, y]
            if not points:
                continue
            shapes += 1
            rest = part[part.rfind(")") + 1:].split()
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
            if rect:
                x, y = points[0]
                dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups())
                if layer in wanted and overlaps(x + dx1, y + dy1, x + dx2, y + dy2):
                    found = True
                continue
            if len(points) >= 2 and layer in wanted:
                half = args.wire_half_width
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    if overlaps(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half):
                        found = True
                        break
            via = next((token for token in rest if token not in (";", "+")), None)
            if via and not found:
                layers = via_layers(via)
                if layers is None:
                    sys.exit(f"eco_overlaps: unknown via {via} on net {name}")
                x, y = points[-1]
                half = args.via_half_size
                if layers & wanted and overlaps(x - half, y - half, x + half, y + half):
                    found = True
        if found:
            hit.append(name)
if not inside or nets == 0:
    sys.exit("eco_overlaps: the DEF has no NETS section")
with open(args.out, "w") as handle:
    for name in hit:
        handle.write(name + "\n")
print(f"eco_overlaps: {nets} nets, {shapes} shapes read, {len(hit)} overlap {len(boxes)} cells")
