#!/usr/bin/env python3
"""Turn the tool's abstract of lpc into the hand-off LEF of the L-shaped block."""

import argparse
import sys

COVER_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
STRAP_LAYER = "M9"
POCKET_PITCHES = 2
GRID = 1000


def fail(message):
    sys.exit(f"lef_outline: {message}")


def snap(value):
    return round(value * GRID) / GRID


def read_tech(path):
    pitch = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and layer is None:
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["PITCH"] and layer not in pitch:
            pitch[layer] = float(words[1])
    return pitch


def read_outline(path):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] in ("die", "notch"):
            values[words[0]] = (float(words[1]), float(words[2]))
        elif words:
            fail(f"{path}: unread line '{line.strip()}'")
    if set(values) != {"die", "notch"}:
        fail(f"{path} lacks the die or the notch")
    return values["die"], values["notch"]


def read_abstract(path):
    """Header lines, the macro's own statements, and each pin as lines and shapes."""
    lines = open(path).read().splitlines()
    header, statements, pins = [], [], []
    index = 0
    while index < len(lines) and not lines[index].startswith("MACRO "):
        if not lines[index].startswith("#"):
            header.append(lines[index])
        index += 1
    if index == len(lines):
        fail(f"{path} has no MACRO")
    name = lines[index].split()[1]
    index += 1
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = {"name": words[1], "lines": [], "shapes": [], "use": None}
            layer = None
            while True:
                line = lines[index]
                words = line.split()
                pin["lines"].append(line)
                if words[:1] == ["USE"]:
                    pin["use"] = words[1]
                elif words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    pin["shapes"].append((layer, *map(float, words[1:5])))
                elif words[:1] == ["POLYGON"]:
                    fail(f"pin {pin['name']} has a polygon, which this script does not handle")
                if words == ["END", pin["name"]]:
                    break
                index += 1
            pins.append(pin)
        elif words[:1] == ["OBS"]:
            while lines[index].split() != ["END"]:
                index += 1
        elif words == ["END", name]:
            return header, name, statements, pins
        elif words:
            statements.append(line)
        index += 1
    fail(f"{path}: MACRO {name} has no END")


def subtract(region, holes):
    """Rectangles that cover the region less the holes."""
    xs = sorted({x for box in region + holes for x in (box[0], box[2])})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        spans = [(box[1], box[3]) for box in region if box[0] <= left and box[2] >= right]
        cuts = sorted((box[1], box[3]) for box in holes if box[0] <= left and box[2] >= right)
        pieces = []
        for bottom, top in sorted(spans):
            start = bottom
            for cut_bottom, cut_top in cuts:
                if cut_top <= start or cut_bottom >= top:
                    continue
                if cut_bottom > start:
                    pieces.append((start, cut_bottom))
                start = max(start, cut_top)
            if start < top:
                pieces.append((start, top))
        slabs.append((left, right, pieces))
    boxes = []
    open_boxes = {}
    for left, right, pieces in slabs:
        still_open = {}
        for piece in pieces:
            if piece in open_boxes and open_boxes[piece][1] == left:
                still_open[piece] = (open_boxes.pop(piece)[0], right)
            else:
                still_open[piece] = (left, right)
        for (bottom, top), (start, end) in open_boxes.items():
            boxes.append((start, bottom, end, top))
        open_boxes = still_open
    for (bottom, top), (start, end) in open_boxes.items():
        boxes.append((start, bottom, end, top))

    merged = []
    for box in sorted(boxes, key=lambda box: (box[0], box[2], box[1])):
        last = merged[-1] if merged else None
        if last and (last[0], last[2]) == (box[0], box[2]) and last[3] == box[1]:
            merged[-1] = (last[0], last[1], last[2], box[3])
        else:
            merged.append(box)
    return sorted(merged)


def pocket(shape, width, height, notch, margin):
    """The pin's shape grown by margin and stretched to the nearest edge of the L."""
    _, x0, y0, x1, y1 = shape
    notch_x, notch_y = notch
    edges = [
        ("west", x0),
        ("south", y0),
        ("east", width - x1 if y1 <= notch_y else None),
        ("north", height - y1 if x1 <= notch_x else None),
        ("notch_west", notch_x - x1 if y1 > notch_y and x1 <= notch_x else None),
        ("notch_south", notch_y - y1 if x1 > notch_x and y1 <= notch_y else None),
    ]
    edge = min((gap, name) for name, gap in edges if gap is not None and gap >= 0)[1]
    box = [x0 - margin, y0 - margin, x1 + margin, y1 + margin]
    reach = {"west": (0, 0.0), "south": (1, 0.0), "east": (2, width), "north": (3, height),
             "notch_west": (2, notch_x), "notch_south": (3, notch_y)}
    side, position = reach[edge]
    box[side] = position
    return tuple(snap(value) for value in box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--generator", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pitch = read_tech(args.tech)
    (width, height), notch = read_outline(args.outline)
    header, name, statements, pins = read_abstract(args.abstract)
    for statement in statements:
        words = statement.split()
        if words[0] == "SIZE" and (float(words[1]), float(words[3])) != (width, height):
            fail(f"the abstract's SIZE {words[1]} x {words[3]} differs from the die {width} x {height}")

    notch_x, notch_y = notch
    l_shape = [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]

    # The cover layers are closed over the L, except for a pocket at each
    # pin that is open to its edge. A router keeps the wide-metal spacing
    # (0.072 um on M4 to M7) from an obstruction, so the pocket is two
    # pitches wider than the pin on every side. The strap layer is closed
    # between the supply straps, one pitch clear of them.
    pockets = {layer: [] for layer in COVER_LAYERS}
    straps = []
    for pin in pins:
        for shape in pin["shapes"]:
            layer = shape[0]
            if pin["use"] in ("POWER", "GROUND"):
                if layer != STRAP_LAYER:
                    fail(f"supply pin {pin['name']} has a shape on {layer}; only {STRAP_LAYER} is expected")
                clearance = pitch[STRAP_LAYER]
                straps.append(tuple(snap(value) for value in
                                    (shape[1] - clearance, shape[2] - clearance,
                                     shape[3] + clearance, shape[4] + clearance)))
            elif layer in pockets:
                pockets[layer].append(pocket(shape, width, height, notch, POCKET_PITCHES * pitch[layer]))
            else:
                fail(f"pin {pin['name']} has a shape on {layer}, which is no signal layer of the block")

    obstructions = {layer: subtract(l_shape, holes) for layer, holes in pockets.items()}
    obstructions[STRAP_LAYER] = subtract(l_shape, straps)

    out = open(args.out, "w")
    out.write(f"# {args.generator}\n")
    for line in header:
        out.write(line + "\n")
    out.write(f"MACRO {name}\n")
    out.write("  CLASS BLOCK ;\n")
    out.write("  ORIGIN 0 0 ;\n")
    for statement in statements:
        if statement.split()[0] not in ("CLASS", "ORIGIN"):
            out.write(statement + "\n")
    for pin in pins:
        for line in pin["lines"]:
            if pin["name"] in args.clock and line.split() == ["USE", "SIGNAL", ";"]:
                line = line.replace("SIGNAL", "CLOCK")
            out.write(line + "\n")
    out.write("  OBS\n")
    for layer, boxes in obstructions.items():
        out.write(f"    LAYER {layer} ;\n")
        for box in boxes:
            out.write("      RECT %.3f %.3f %.3f %.3f ;\n" % box)

    # A reader whose technology has no OVERLAP layer drops what follows it,
    # so it stands last.
    out.write("    LAYER OVERLAP ;\n")
    for box in l_shape:
        out.write("      RECT %.3f %.3f %.3f %.3f ;\n" % box)
    out.write("  END\n")
    out.write(f"END {name}\n")
    out.write("END LIBRARY\n")
    out.close()
    counts = ", ".join(f"{layer} {len(boxes)}" for layer, boxes in obstructions.items())
    print(f"lef_outline: {len(pins)} pins, obstruction rectangles {counts}")


if __name__ == "__main__":
    main()
