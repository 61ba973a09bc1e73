#!/usr/bin/env python3
import argparse
import re
import sys

POINTS_PER_STRAP = 5


class ParseError(Exception):
    pass


def read_def(path, layer):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not (units and die and section):
        raise ParseError("no UNITS, DIEAREA or SPECIALNETS")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    straps = {}
    for net in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        boxes = []
        for segment in re.finditer(r"(?:ROUTED|NEW) " + layer + r" (\d+)(.*?)(?=\n\s*(?:NEW|\+ USE|;)|$)", net, re.S):
            width = int(segment.group(1)) / scale
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment.group(2))
            if len(points) != 2:
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
            if x1 != x2:
                raise ParseError(f"{name}: {layer} segment at y {y1} is not vertical")
            boxes.append((x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2)))
        straps[name] = boxes
    return die_box, straps


def bump_points(boxes, centre_x, centre_y, pad, die_box):
    half = pad / 2
    left, bottom, right, top = centre_x - half, centre_y - half, centre_x + half, centre_y + half
    if left < die_box[0] or bottom < die_box[1] or right > die_box[2] or top > die_box[3]:
        return []
    points = []
    for x_min, y_min, x_max, y_max in boxes:
        strap_x = (x_min + x_max) / 2
        if not left <= strap_x <= right:
            continue
        low = max(bottom, y_min)
        high = min(top, y_max)
        # A pad that runs off the end of its strap would feed a piece of wire that is not there.
        if high - low < pad:
            return []
        step = (high - low) / (POINTS_PER_STRAP - 1)
        points.extend((strap_x, low + step * i) for i in range(POINTS_PER_STRAP))
    return points


def main():
    parser = argparse.ArgumentParser(description="Feed points of the bumps on the top straps, for signoff's [power]")
    parser.add_argument("def_file", help="a DEF with the power grid")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one supply, um")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump's pad, um")
    parser.add_argument("--origin", action="append", default=[], metavar="NET=X,Y",
                        help="centre of a supply's first bump, um")
    args = parser.parse_args()
    origins = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
    for item in args.origin:
        net, place = item.split("=")
        origins[net] = tuple(float(value) for value in place.split(","))

    try:
        die_box, straps = read_def(args.def_file, args.layer)
    except (OSError, ParseError) as error:
        print(f"bump_sources: {args.def_file}: {error}", file=sys.stderr)
        return 2

    for net, (origin_x, origin_y) in origins.items():
        boxes = straps.get(net, [])
        if not boxes:
            print(f"bump_sources: {args.def_file}: no {args.layer} straps on {net}", file=sys.stderr)
            return 2
        lines = []
        y = origin_y
        while y <= die_box[3]:
            x = origin_x
            while x <= die_box[2]:
                found = bump_points(boxes, x, y, args.pad, die_box)
                if found:
                    lines.append("  " + ", ".join(f'["{args.layer}", {px:.3f}, {py:.3f}]' for px, py in found) + ",")
                x += args.pitch
            y += args.pitch
        if not lines:
            print(f"bump_sources: {args.def_file}: no bump of {net} lands on its straps", file=sys.stderr)
            return 2
        print(f"sources.{net} = [")
        print("\n".join(lines))
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
