#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_BLOCKED = {"M1", "M2", "M3", "M4"}
MAP_BIN = 4


class Unreadable(Exception):
    pass


def read_rows(path, minimum):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    rows = [line.split("\t") for line in lines if line]
    for row in rows:
        if len(row) < minimum:
            raise Unreadable(f"{path}: line with {len(row)} fields: {row}")
    return rows


def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    report = text.split("Final congestion report:", 1)
    if len(report) != 2:
        raise Unreadable(f"{path}: no final congestion report")
    layers = {}
    total = None
    for line in report[1].splitlines()[2:]:
        match = re.match(r"^(M\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
        if not match:
            if line.strip() == "" or set(line.strip()) <= set("-"):
                if total is not None:
                    break
                continue
            raise Unreadable(f"{path}: unparsed line in the congestion report: {line!r}")
        figures = (int(match.group(2)), int(match.group(3)), float(match.group(4)), int(match.group(7)))
        if match.group(1) == "Total":
            total = figures
        else:
            layers[match.group(1)] = figures
    if total is None:
        raise Unreadable(f"{path}: the congestion report has no Total line")
    length = re.search(r"GRT-0018\] Total wirelength: (\d+) um", text)
    wns = re.search(r"route_trial: setup_wns_ps (-?[\d.]+)", text)
    tns = re.search(r"route_trial: setup_tns_ps (-?[\d.]+)", text)
    if not (length and wns and tns):
        raise Unreadable(f"{path}: no wire length or slack line")
    return layers, total, int(length.group(1)), float(wns.group(1)), float(tns.group(1))


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def colour(share):
    # dark blue at 0, green at 0.5, yellow at 0.8, red at 1 and above
    if share >= 1.0:
        return (230, 0, 0)
    if share < 0.5:
        level = share / 0.5
        return (0, int(60 + 140 * level), int(160 - 100 * level))
    if share < 0.8:
        level = (share - 0.5) / 0.3
        return (int(230 * level), 200, 0)
    level = (share - 0.8) / 0.2
    return (230 + int(25 * level), int(200 - 150 * level), 0)


def main():
    parser = argparse.ArgumentParser(description="Judges a floorplan trial at global route")
    parser.add_argument("--dir", required=True, help="folder of geometry.tsv, macro_nets.tsv and guides.tsv")
    parser.add_argument("--log", required=True, help="log of scripts/route_trial.tcl")
    parser.add_argument("--name", required=True)
    parser.add_argument("--map", required=True, help="PNG to write")
    parser.add_argument("--output", required=True)
    parser.add_argument("--line-unit", default="u_cwb", help="unit whose nets must not cross the line")
    args = parser.parse_args()

    layers_gr, total_gr, wirelength, wns, tns = read_log(args.log)

    die = notch = dbu = None
    macros = {}
    layers = {}
    for row in read_rows(f"{args.dir}/geometry.tsv", 2):
        if row[0] == "die":
            die = tuple(int(value) for value in row[1:5])
        elif row[0] == "dbu":
            dbu = int(row[1])
        elif row[0] == "notch":
            notch = tuple(int(value) for value in row[1:5])
        elif row[0] == "macro":
            macros[row[1]] = tuple(int(value) for value in row[2:6])
        elif row[0] == "layer":
            layers[row[1]] = (row[2], int(row[3]))
        else:
            raise Unreadable(f"geometry.tsv: unknown line {row}")
    if die is None or notch is None or dbu is None or not macros:
        raise Unreadable("geometry.tsv: no die, notch, units or macros")
    line_x, line_top = notch[0], notch[1]

    unit_nets = defaultdict(set)
    for unit, _, net in read_rows(f"{args.dir}/macro_nets.tsv", 3):
        unit_nets[unit].add(net)
    if args.line_unit not in unit_nets:
        raise Unreadable(f"macro_nets.tsv: no nets of {args.line_unit}")

    guides = defaultdict(list)
    sizes = Counter()
    for name, layer, *box in read_rows(f"{args.dir}/guides.tsv", 6):
        box = tuple(int(value) for value in box)
        guides[name].append((layer, box))
        sizes[(box[2] - box[0], box[3] - box[1])] += 1
    if not guides:
        raise Unreadable("guides.tsv has no guides")
    (cell_w, cell_h), _ = sizes.most_common(1)[0]

    # NETS ACROSS THE LINE
    # A net crosses where it has guides wholly west and wholly east of the
    # routing cell column that holds the line, below the notch. The layer it
    # crosses on is that of its guide over the line.
    column_left = die[0] + (line_x - die[0]) // cell_w * cell_w
    column_right = column_left + cell_w
    crossing = Counter()
    crossing_unit = Counter()
    crossers = 0
    unit_crossers = []
    for name, boxes in guides.items():
        below = [(layer, box) for layer, box in boxes if box[3] <= line_top]
        west = any(box[2] <= column_left for _, box in below)
        east = any(box[0] >= column_right for _, box in below)
        if not (west and east):
            continue
        crossers += 1
        over = sorted({layer for layer, box in below if box[0] <= line_x < box[2]
                       and layers.get(layer, ("", 0))[0] == "HORIZONTAL"})
        key = "+".join(over) if over else "no horizontal guide over the line"
        crossing[key] += 1
        if name in unit_nets[args.line_unit]:
            crossing_unit[key] += 1
            unit_crossers.append(name)

    # Tracks across the line below the notch on each horizontal layer, with
    # M2 to M4 taken off where a macro stands on the line.
    covered = sum(min(box[3], line_top) - max(box[1], die[1]) for box in macros.values()
                  if box[0] <= line_x < box[2] and box[1] < line_top)
    tracks = {}
    for layer in SIGNAL_LAYERS:
        direction, pitch = layers[layer]
        if direction != "HORIZONTAL":
            continue
        span = line_top - die[1] - (covered if layer in MACRO_BLOCKED else 0)
        tracks[layer] = span // pitch

    # BUS LENGTHS
    bus = {}
    for unit, nets in sorted(unit_nets.items()):
        length = 0
        for name in nets:
            for layer, box in guides.get(name, []):
                if layer in SIGNAL_LAYERS:
                    direction = layers[layer][0]
                    length += (box[2] - box[0]) if direction == "HORIZONTAL" else (box[3] - box[1])
        bus[unit] = (len(nets), length / dbu)

    # CONGESTION MAP
    # Demand of the guides over the tracks of M2 to M7 in each bin. Power
    # straps are not taken off, so the figures are relative.
    # The map bins four by four routing cells, so that a bin is about 2.3 um.
    cell_w *= MAP_BIN
    cell_h *= MAP_BIN
    columns = (die[2] - die[0] + cell_w - 1) // cell_w
    lines = (die[3] - die[1] + cell_h - 1) // cell_h
    demand = defaultdict(float)
    for name, boxes in guides.items():
        for layer, box in boxes:
            if layer not in SIGNAL_LAYERS:
                continue
            # A guide counts in each bin in proportion to the share of its
            # length that lies there.
            direction = layers[layer][0]
            for column in range((box[0] - die[0]) // cell_w, (box[2] - 1 - die[0]) // cell_w + 1):
                for line in range((box[1] - die[1]) // cell_h, (box[3] - 1 - die[1]) // cell_h + 1):
                    left, right = max(box[0], die[0] + column * cell_w), min(box[2], die[0] + (column + 1) * cell_w)
                    low, high = max(box[1], die[1] + line * cell_h), min(box[3], die[1] + (line + 1) * cell_h)
                    if direction == "HORIZONTAL":
                        demand[(line, column)] += (right - left) / cell_w
                    else:
                        demand[(line, column)] += (high - low) / cell_h
    # A bin's tracks count M2 to M4 only over the share of it that no macro
    # covers.
    covered_share = defaultdict(float)
    for box in macros.values():
        for column in range((box[0] - die[0]) // cell_w, (box[2] - 1 - die[0]) // cell_w + 1):
            for line in range((box[1] - die[1]) // cell_h, (box[3] - 1 - die[1]) // cell_h + 1):
                left, right = max(box[0], die[0] + column * cell_w), min(box[2], die[0] + (column + 1) * cell_w)
                low, high = max(box[1], die[1] + line * cell_h), min(box[3], die[1] + (line + 1) * cell_h)
                covered_share[(line, column)] += (right - left) * (high - low) / (cell_w * cell_h)
    capacity_open = sum((cell_h if layers[layer][0] == "HORIZONTAL" else cell_w) / layers[layer][1]
                        for layer in SIGNAL_LAYERS)
    capacity_macro = sum((cell_h if layers[layer][0] == "HORIZONTAL" else cell_w) / layers[layer][1]
                         for layer in SIGNAL_LAYERS if layer not in MACRO_BLOCKED)
    shares = []
    pixels = []
    scale = max(1, 1200 // max(columns, lines))
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            x = die[0] + column * cell_w
            y = die[1] + line * cell_h
            if x >= notch[0] and y >= notch[1]:
                rgb = (40, 40, 40)
            else:
                macro_share = min(1.0, covered_share[(line, column)])
                capacity = capacity_macro * macro_share + capacity_open * (1 - macro_share)
                share = demand[(line, column)] / capacity
                shares.append(share)
                rgb = colour(share)
                if macro_share > 0.5 and share < 0.5:
                    rgb = (rgb[0] // 2 + 60, rgb[1] // 2 + 60, rgb[2] // 2 + 80)
            row.extend(rgb * scale)
        pixels.extend([row] * scale)
    write_png(args.map, pixels, columns * scale, lines * scale)
    shares.sort()
    hot = sum(1 for share in shares if share >= 0.8)

    out = []
    out.append(f"route_trial {args.name}: global route of the clock tree's database, no repair")
    out.append(f"overflow {total_gr[3]} (" + ", ".join(f"{layer} {figures[3]}" for layer, figures in
                                                        sorted(layers_gr.items()) if layer != "M1") + ")")
    out.append("usage " + ", ".join(f"{layer} {figures[2]:.1f}%" for layer, figures in sorted(layers_gr.items())
                                    if layer != "M1") + f", total {total_gr[2]:.1f}%")
    out.append(f"wire length {wirelength} um")
    out.append(f"setup at SS on global routes, before repair: worst {wns:.1f} ps, total {tns:.1f} ps")
    out.append(f"line x = {line_x / dbu:.3f} um below y = {line_top / dbu:.3f} um: {crossers} nets cross, "
               f"{len(unit_crossers)} of them {args.line_unit}'s")
    if unit_crossers:
        out.append(f"  {args.line_unit}'s nets across: " + ", ".join(sorted(unit_crossers)[:8]) +
                   (f" and {len(unit_crossers) - 8} more" if len(unit_crossers) > 8 else ""))
    for key, count in crossing.most_common():
        out.append(f"  on {key}: {count}" + (f" ({crossing_unit[key]} of {args.line_unit})" if crossing_unit[key] else ""))
    out.append("  tracks across the line (M2 to M4 without the macro lengths, straps not taken off): " +
               ", ".join(f"{layer} {count}" for layer, count in tracks.items()))
    out.append("nets of each unit's macros and their guide length:")
    for unit, (count, length) in bus.items():
        out.append(f"  {unit:16s} {count:5d} nets {length:10.0f} um")
    out.append(f"congestion map: {len(shares)} bins of {cell_w / dbu:.2f} x {cell_h / dbu:.2f} um, "
               f"{hot} at 80% of their tracks or more, top 1% from {shares[int(0.99 * len(shares))]:.2f}, "
               f"most {shares[-1]:.2f}")
    text = "\n".join(out) + "\n"
    open(args.output, "w").write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"route_trial: {error}", file=sys.stderr)
        sys.exit(2)
