#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

BIN_UM = 5.0


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    design = {"components": [], "rows": [], "notch": None}
    section = None
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((words[2], float(words[3]), float(words[4]), words[5],
                                       int(words[7]), int(words[9]), float(words[11])))
            elif words[0] in ("COMPONENTS", "BLOCKAGES") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "BLOCKAGES"):
                section = None
            elif section == "COMPONENTS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                      pending)
                    if match:
                        name, master, _, x, y, orient = match.groups()
                        design["components"].append((name, master, float(x), float(y), orient))
                    pending = ""
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["notch"] = numbers[-4:]
    return design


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
    # white at 0, yellow at 0.5, red at 1 and above
    share = max(0.0, min(1.0, share))
    if share < 0.5:
        return (255, 255, int(255 * (1 - 2 * share)))
    return (255, int(255 * (2 - 2 * share)), 0)


def main():
    parser = argparse.ArgumentParser(description="Utilization by region and unit, and a density map, of a placed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--map", help="density map as PNG")
    parser.add_argument("--max-bin", type=float, default=0.0,
                        help="fail if a bin's cell density exceeds this share")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    design = read_def(arguments.def_path)
    if not design["components"] or "die" not in design:
        sys.exit("density: no placed components or die area in the DEF")
    if design["notch"] is None:
        sys.exit("density: the DEF has no placement blockage for the notch")
    dbu = design["dbu"]
    die = [value / dbu for value in design["die"]]
    notch_x, notch_y = design["notch"][0] / dbu, design["notch"][1] / dbu

    def region_of(x, y):
        if x < notch_x and y >= notch_y:
            return "north-west"
        if x < notch_x:
            return "south-west"
        if y < notch_y:
            return "south-east"
        return "notch"

    regions = ["north-west", "south-west", "south-east"]
    row_area = dict.fromkeys(regions, 0.0)
    for site, x, y, _, count, _, step in design["rows"]:
        height = sizes[site][1]
        left, right, bottom = x / dbu, (x + count * step) / dbu, y / dbu
        if bottom >= notch_y:
            row_area["north-west"] += (right - left) * height
        else:
            row_area["south-west"] += max(0.0, min(right, notch_x) - left) * height
            row_area["south-east"] += max(0.0, right - max(left, notch_x)) * height

    cell_area = dict.fromkeys(regions, 0.0)
    macro_area = dict.fromkeys(regions, 0.0)
    unit_area = {}
    columns = int((die[2] - die[0]) / BIN_UM + 0.999)
    lines = int((die[3] - die[1]) / BIN_UM + 0.999)
    bins = [[0.0] * columns for _ in range(lines)]
    macro_bins = set()
    missing = set()
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        left, bottom = x / dbu, y / dbu
        region = region_of(left + width / 2, bottom + height / 2)
        if master.startswith("fake"):
            macro_area[region] = macro_area.get(region, 0.0) + width * height
            for line in range(int(bottom / BIN_UM), int((bottom + height) / BIN_UM)):
                for column in range(int(left / BIN_UM), int((left + width) / BIN_UM)):
                    macro_bins.add((line, column))
            continue
        area = width * height
        cell_area[region] = cell_area.get(region, 0.0) + area
        unit = name.split(".")[0] if "." in name else "top"
        if master.startswith("TAPCELL"):
            unit = "taps"
        unit_area.setdefault(unit, dict.fromkeys(regions + ["notch"], 0.0))[region] += area
        line = min(lines - 1, int((bottom + height / 2) / BIN_UM))
        column = min(columns - 1, int((left + width / 2) / BIN_UM))
        bins[line][column] += area
    if missing:
        sys.exit("density: no LEF size for " + ", ".join(sorted(missing)))
    if cell_area.get("notch", 0.0) > 0:
        sys.exit(f"density: {cell_area['notch']:.1f} um2 of cells lie in the notch")

    print(f"{'region':<12} {'rows_um2':>10} {'cells_um2':>10} {'macros_um2':>10} {'row_use_%':>9}")
    for region in regions:
        use = 100.0 * cell_area[region] / row_area[region] if row_area[region] else 0.0
        print(f"{region:<12} {row_area[region]:>10.1f} {cell_area[region]:>10.1f} "
              f"{macro_area[region]:>10.1f} {use:>9.1f}")
    total_rows = sum(row_area[r] for r in regions)
    total_cells = sum(cell_area[r] for r in regions)
    print(f"{'all':<12} {total_rows:>10.1f} {total_cells:>10.1f} "
          f"{sum(macro_area[r] for r in regions):>10.1f} {100.0 * total_cells / total_rows:>9.1f}")
    print()
    print(f"{'unit':<18} " + " ".join(f"{r:>11}" for r in regions) + f" {'total_um2':>10}")
    for unit in sorted(unit_area, key=lambda u: -sum(unit_area[u].values())):
        shares = unit_area[unit]
        print(f"{unit:<18} " + " ".join(f"{shares[r]:>11.1f}" for r in regions)
              + f" {sum(shares.values()):>10.1f}")

    bin_area = BIN_UM * BIN_UM
    peak = max((bins[line][column] / bin_area, line, column)
               for line in range(lines) for column in range(columns))
    print()
    print(f"densest {BIN_UM:.0f} um bin: {100 * peak[0]:.1f}% at "
          f"({peak[2] * BIN_UM:.0f}, {peak[1] * BIN_UM:.0f}) um")

    if arguments.map:
        scale = 8
        pixels = []
        for line in reversed(range(lines)):
            row = []
            for column in range(columns):
                centre_x = (column + 0.5) * BIN_UM
                centre_y = (line + 0.5) * BIN_UM
                if centre_x >= notch_x and centre_y >= notch_y:
                    rgb = (40, 40, 40)
                elif (line, column) in macro_bins:
                    rgb = (150, 170, 200)
                else:
                    rgb = colour(bins[line][column] / bin_area)
                row.extend(rgb * scale)
            pixels.extend([row] * scale)
        write_png(arguments.map, pixels, columns * scale, lines * scale)

    if arguments.max_bin and peak[0] > arguments.max_bin:
        sys.exit(f"density: a bin is {100 * peak[0]:.1f}% full, over {100 * arguments.max_bin:.1f}%")


if __name__ == "__main__":
    main()
