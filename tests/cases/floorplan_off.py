import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a DEF with its notch moved or a share of its cells left out.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--notch-shift", type=float, default=0.0, metavar="UM",
                    help="move the inner corner of the notch's blockages this far east and north")
parser.add_argument("--drop-cells", type=float, default=0.0, metavar="FRACTION",
                    help="leave out this share of the cells that have no fixed place")
args = parser.parse_args()

if not 0 <= args.drop_cells < 1:
    sys.exit("floorplan_off: --drop-cells takes a fraction from 0 to below 1")
if args.notch_shift == 0 and args.drop_cells == 0:
    sys.exit("floorplan_off: nothing to change")

try:
    lines = open(args.def_file).read().splitlines(keepends=True)
except OSError as error:
    sys.exit(f"floorplan_off: cannot read {args.def_file}: {error}")

# SECTIONS
# Each statement of COMPONENTS and BLOCKAGES is kept as the lines that hold it.
units = None
die = None
sections = {}
section = None
statement = []
for index, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if section is None:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
        elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS") and words[-1] == ";":
            section = words[0]
            sections[section] = {"head": index, "statements": []}
        continue
    if words[:2] == ["END", section]:
        section = None
        continue
    statement.append(index)
    if words[-1] == ";":
        sections[section]["statements"].append(statement)
        statement = []

if units is None or die is None:
    sys.exit(f"floorplan_off: {args.def_file} has no UNITS or DIEAREA")


def text_of(statement):
    return "".join(lines[index] for index in statement)


def replace(statement, text):
    lines[statement[0]] = text
    for index in statement[1:]:
        lines[index] = ""


# NOTCH
if args.notch_shift:
    if len(die) != 2:
        sys.exit(f"floorplan_off: the die has {len(die)} corners; only a notch made of blockages can be moved")
    east, north = max(x for x, _ in die), max(y for _, y in die)
    shift = round(args.notch_shift * units)
    moved = []
    for statement in sections.get("BLOCKAGES", {"statements": []})["statements"]:
        text = text_of(statement)
        match = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            continue
        x1, y1, x2, y2 = (int(value) for value in match.groups())
        if x2 < east or y2 < north:
            continue
        corner = f"RECT ( {x1 + shift} {y1 + shift} ) ( {x2} {y2} )"
        replace(statement, text[:match.start()] + corner + text[match.end():])
        moved.append((text.split()[1], x1, y1))
    if not any(kind == "PLACEMENT" for kind, _, _ in moved):
        sys.exit(f"floorplan_off: {args.def_file} has no placement blockage at the north-east corner")
    corners = sorted({(x, y) for _, x, y in moved})
    print(f"floorplan_off: {len(moved)} blockages at the north-east corner moved from "
          + ", ".join(f"({x / units:.3f}, {y / units:.3f})" for x, y in corners)
          + f" by {args.notch_shift:g} um east and north")

# CELLS
# Every cell without a fixed place is counted in file order, and one is left out each time the running share
# passes a whole cell, so the same cells go on every run. Macros and taps are fixed and stay.
if args.drop_cells:
    if "COMPONENTS" not in sections:
        sys.exit(f"floorplan_off: {args.def_file} has no COMPONENTS")
    movable = []
    for statement in sections["COMPONENTS"]["statements"]:
        words = text_of(statement).split()
        if words[0] != "-":
            sys.exit(f"floorplan_off: unreadable component: {' '.join(words[:6])}")
        if "FIXED" not in words and "COVER" not in words:
            movable.append((words[1], statement))
    dropped = set()
    for count, (name, statement) in enumerate(movable):
        if int((count + 1) * args.drop_cells) > int(count * args.drop_cells):
            dropped.add(name)
            replace(statement, "")
    if not dropped:
        sys.exit("floorplan_off: no cell to leave out")
    head = sections["COMPONENTS"]["head"]
    total = len(sections["COMPONENTS"]["statements"]) - len(dropped)
    lines[head] = re.sub(r"COMPONENTS\s+\d+", f"COMPONENTS {total}", lines[head])

    # The nets lose their connections to the cells left out. Only the connections ahead of a net's first option
    # are read, so that the points of a routed wire are left alone.
    connection = re.compile(r"\s*\(\s*(\S+)\s+\S+\s*\)")
    for statement in sections.get("NETS", {"statements": []})["statements"]:
        for index in statement:
            line = lines[index]
            option = re.search(r"(^|\s)\+\s", line)
            end = option.start() if option else len(line)
            lines[index] = connection.sub(lambda match: "" if match.group(1) in dropped else match.group(0),
                                          line[:end]) + line[end:]
            if option:
                break
    print(f"floorplan_off: {len(dropped)} of {len(movable)} cells without a fixed place left out "
          f"({100 * len(dropped) / len(movable):.1f}%), {total} components left")

with open(args.out, "w") as handle:
    handle.writelines(lines)
print(f"floorplan_off: wrote {args.out}")
