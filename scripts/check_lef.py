#!/usr/bin/env python3
"""Hold the hand-off LEF of lpc to its outline, pin edges and obstructions."""

import argparse
import fnmatch
import re
import sys

# Required edge of each port, first match wins.
EDGES = [
    ("host_*", {"west"}),
    ("sch_*", {"notch_west", "notch_south"}),
    ("*", {"south"}),
]
COVER_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
COVER_SHARE = 0.95

# Statements that stand on a line of their own without a semicolon.
OPENERS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}


class Unreadable(Exception):
    pass


def statements(path):
    """The file as statements, each a list of words, with line numbers."""
    result = []
    words, start = [], None
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0]
        tokens = re.findall(r'"[^"]*"|[^\s;]+|;', line)
        if not words and ";" not in tokens and tokens[:1] and tokens[0] in OPENERS:
            result.append((number, tokens))
            continue
        for token in tokens:
            if start is None:
                start = number
            if token == ";":
                result.append((start, words))
                words, start = [], None
            else:
                words.append(token)
    if words:
        raise Unreadable(f"{path}: unfinished statement at line {start}")
    return result


def read_lef(path):
    macro = {"pins": {}, "duplicates": [], "obstructions": [], "size": None, "class": None, "name": None}
    items = iter(statements(path))
    for number, words in items:
        if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE"):
            continue
        if words == ["UNITS"] or words == ["END", "UNITS"]:
            continue
        if words == ["END", "LIBRARY"]:
            break
        if words[0] == "MACRO":
            macro["name"] = words[1]
            read_macro(items, macro)
            continue
        raise Unreadable(f"{path}:{number}: unread statement {' '.join(words)}")
    if macro["name"] is None:
        raise Unreadable(f"{path}: no MACRO")
    return macro


def rect(number, words):
    if len(words) != 5:
        raise Unreadable(f"line {number}: RECT needs four numbers")
    return tuple(float(value) for value in words[1:])


def read_macro(items, macro):
    for number, words in items:
        keyword = words[0]
        if keyword in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            continue
        if keyword == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise Unreadable(f"line {number}: SIZE W BY H expected")
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": [], "line": number}
            read_pin(items, words[1], pin)
            if words[1] in macro["pins"]:
                macro["duplicates"].append(words[1])
            macro["pins"][words[1]] = pin
        elif words == ["OBS"]:
            layer = None
            for number, words in items:
                if words == ["END"]:
                    break
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    macro["obstructions"].append((layer, rect(number, words)))
                else:
                    raise Unreadable(f"line {number}: unread obstruction statement {' '.join(words)}")
        elif words == ["END", macro["name"]]:
            return
        else:
            raise Unreadable(f"line {number}: unread macro statement {' '.join(words)}")
    raise Unreadable(f"MACRO {macro['name']} has no END")


def read_pin(items, name, pin):
    layer = None
    for number, words in items:
        keyword = words[0]
        if keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL"):
            continue
        elif words == ["PORT"] or words == ["END"]:
            continue
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            pin["shapes"].append((layer, rect(number, words)))
        elif words == ["END", name]:
            return
        else:
            raise Unreadable(f"line {number}: unread pin statement {' '.join(words)}")
    raise Unreadable(f"PIN {name} has no END")


def netlist_ports(path, module):
    """Bit names and directions of the module's ports."""
    ports = {}
    inside = False
    for line in open(path):
        if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
            inside = True
        elif inside and re.match(r"\s*(wire|endmodule)\b", line) or inside and re.match(r"\s*\w+\s+\S+\s*\(", line):
            break
        if not inside:
            continue
        match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", line)
        if match:
            direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[match.group(1)]
            name = match.group(5)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unreadable(f"{path}: no ports of module {module}")
    return ports


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, reach = 0.0, None
        for bottom, top in spans:
            if reach is None or bottom > reach:
                covered += top - bottom
                reach = top
            elif top > reach:
                covered += top - reach
                reach = top
        area += covered * (right - left)
    return area


def find_notch(size, boxes, misses):
    """The notch as the box less the OVERLAP rectangles, if that is one north-east rectangle."""
    width, height = size
    if len(boxes) < 2:
        misses.append(f"OVERLAP has {len(boxes)} rectangle(s), the L needs two or more")
        return None
    for box in boxes:
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            misses.append(f"OVERLAP rectangle {box} reaches outside the box")
    xs = sorted({0.0, width} | {x for box in boxes for x in (box[0], box[2])})
    ys = sorted({0.0, height} | {y for box in boxes for y in (box[1], box[3])})
    empty = [(left, bottom, right, top)
             for left, right in zip(xs, xs[1:]) for bottom, top in zip(ys, ys[1:])
             if not any(box[0] <= left and box[2] >= right and box[1] <= bottom and box[3] >= top for box in boxes)]
    if not empty:
        misses.append("OVERLAP covers the whole box, so there is no notch")
        return None
    notch = (min(box[0] for box in empty), min(box[1] for box in empty), width, height)
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in empty)
    if max(box[2] for box in empty) != width or max(box[3] for box in empty) != height or \
            abs(area - (width - notch[0]) * (height - notch[1])) > 1e-6:
        misses.append("the box less the OVERLAP rectangles is not one rectangle at the north-east corner")
        return None
    return notch


def on_edge(box, edge, size, notch, tolerance):
    width, height = size
    x0, y0, x1, y1 = box
    if edge == "west":
        return x0 <= tolerance and y0 >= 0 and y1 <= height
    if edge == "south":
        return y0 <= tolerance and x0 >= 0 and x1 <= width
    if edge == "notch_west":
        return notch[0] - tolerance <= x1 <= notch[0] and y0 >= notch[1] and y1 <= height
    if edge == "notch_south":
        return notch[1] - tolerance <= y1 <= notch[1] and x0 >= notch[0] and x1 <= width
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--netlist", required=True, help="Verilog whose module gives the port list")
    parser.add_argument("--module", default="lpc")
    parser.add_argument("--outline", help="die and notch written by make views, to compare with")
    parser.add_argument("--tolerance", type=float, default=0.5, help="um from a pin's shape to its edge")
    args = parser.parse_args()

    try:
        macro = read_lef(args.lef)
        ports = netlist_ports(args.netlist, args.module)
    except (Unreadable, ValueError, OSError) as error:
        print(f"check_lef: cannot read: {error}")
        sys.exit(2)

    checks = []

    def check(name, misses):
        checks.append((name, misses))
        print(f"{'PASS' if not misses else 'FAIL'} {name}")
        for miss in misses[:20]:
            print(f"    {miss}")
        if len(misses) > 20:
            print(f"    and {len(misses) - 20} more")

    misses = []
    if macro["name"] != args.module:
        misses.append(f"MACRO is {macro['name']}, not {args.module}")
    if macro["class"] != "BLOCK":
        misses.append(f"CLASS is {macro['class']}, not BLOCK")
    if macro["size"] is None:
        print("check_lef: cannot read: no SIZE")
        sys.exit(2)
    overlap_boxes = [box for layer, box in macro["obstructions"] if layer == "OVERLAP"]
    notch = find_notch(macro["size"], overlap_boxes, misses)
    if args.outline and notch:
        outline = {}
        for line in open(args.outline):
            words = line.split()
            outline[words[0]] = (float(words[1]), float(words[2]))
        if outline.get("die") != macro["size"]:
            misses.append(f"SIZE {macro['size']} differs from the die {outline.get('die')}")
        if outline.get("notch") != notch[:2]:
            misses.append(f"notch corner {notch[:2]} differs from the layout's {outline.get('notch')}")
    check("outline", misses)
    if notch is None:
        print(f"lef: {sum(not m for _, m in checks)} passed, {sum(bool(m) for _, m in checks)} failed")
        sys.exit(1)
    width, height = macro["size"]
    print(f"    box {width} x {height} um, notch {width - notch[0]:.3f} x {height - notch[1]:.3f} um "
          f"from ({notch[0]}, {notch[1]})")

    box = (0.0, 0.0, width, height)
    shapes = [(f"pin {name}", layer, shape) for name, pin in macro["pins"].items() for layer, shape in pin["shapes"]]
    shapes += [("obstruction", layer, shape) for layer, shape in macro["obstructions"] if layer != "OVERLAP"]
    check("nothing in the notch", [f"{owner} on {layer} {shape}" for owner, layer, shape in shapes
                                   if overlap(shape, notch) > 0])
    check("nothing outside the box", [f"{owner} on {layer} {shape}" for owner, layer, shape in shapes
                                      if overlap(shape, box) < (shape[2] - shape[0]) * (shape[3] - shape[1])])

    misses = [f"port {name} has no pin" for name in sorted(ports) if name not in macro["pins"]]
    misses += [f"pin {name} appears {1 + macro['duplicates'].count(name)} times" for name in sorted(set(macro["duplicates"]))]
    misses += [f"pin {name} is no port of the netlist" for name, pin in sorted(macro["pins"].items())
               if name not in ports and pin["use"] not in ("POWER", "GROUND")]
    misses += [f"pin {name} is {pin['direction']}, the port {ports[name]}" for name, pin in sorted(macro["pins"].items())
               if name in ports and pin["direction"] != ports[name]]
    check(f"every port once ({len(ports)} ports)", misses)

    misses = []
    for name in sorted(ports):
        pin = macro["pins"].get(name)
        if pin is None:
            continue
        edges = next(edges for pattern, edges in EDGES if fnmatch.fnmatchcase(name, pattern))
        if not pin["shapes"]:
            misses.append(f"pin {name} has no shape")
        for layer, shape in pin["shapes"]:
            if not any(on_edge(shape, edge, macro["size"], notch, args.tolerance) for edge in edges):
                misses.append(f"pin {name} on {layer} {shape} is not on the {' or '.join(sorted(edges))} edge")
    check(f"pins on their edges (within {args.tolerance} um)", misses)

    misses = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None:
            misses.append(f"no supply pin {name}")
        elif pin["use"] != use or not pin["shapes"]:
            misses.append(f"supply pin {name} has USE {pin['use']} and {len(pin['shapes'])} shapes")
    check("supply pins", misses)

    l_shape = [(0.0, 0.0, width, notch[1]), (0.0, notch[1], notch[0], height)]
    l_area = width * height - (width - notch[0]) * (height - notch[1])
    misses = []
    for layer in COVER_LAYERS:
        boxes = [shape for owner, shape_layer, shape in shapes if shape_layer == layer and owner == "obstruction"]
        inside = [(max(b[0], part[0]), max(b[1], part[1]), min(b[2], part[2]), min(b[3], part[3]))
                  for b in boxes for part in l_shape if overlap(b, part) > 0]
        share = union_area(inside) / l_area
        print(f"    {layer} obstruction covers {100 * share:.2f}% of the L")
        if share < COVER_SHARE:
            misses.append(f"{layer} obstruction covers {100 * share:.2f}% of the L, under {100 * COVER_SHARE:.0f}%")
    check("obstructions over the L", misses)

    failed = sum(bool(misses) for _, misses in checks)
    print(f"lef: {len(checks) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
