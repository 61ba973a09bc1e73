#!/usr/bin/env python3
import argparse
import bisect
import glob
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--start-def", required=True, help="DEF of the floorplan, whose utilization is held to the target")
parser.add_argument("--lef", action="append", default=[], help="LEF file (default: the ASAP7 platform's)")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
parser.add_argument("--settings", action="append", default=[], help="flow file that sets the routing layers")
parser.add_argument("--chains", help="chain list of the stitch step, compared with the traced chains")
parser.add_argument("--utilization", type=float, default=53.0, help="target utilization of the L in percent")
parser.add_argument("--utilization-tolerance", type=float, default=1.0)
parser.add_argument("--notch-quarter", action="store_true",
                    help="hold the notch to the north-east quarter: inner corner at the die's middle, within one site "
                         "across and one row up or down")
parser.add_argument("--halo", type=float, default=2.0, help="keep-out around each macro in um")
parser.add_argument("--channel", type=float, default=18.0, help="least channel in front of a macro pin edge in um")
parser.add_argument("--macros", type=int, default=16)
parser.add_argument("--scan-chains", type=int, default=16)
parser.add_argument("--balance", type=float, default=2.0, help="largest spread of chain lengths in percent of the mean")
parser.add_argument("--top-layer", default="M7")
parser.add_argument("--patch-settings", action="append", default=[],
                    help="flow file that routes a metal-only patch under held masks: it may stop below the top layer")
parser.add_argument("--edge-tolerance", type=float, default=0.5, help="distance in um within which a pin counts as on an edge")
args = parser.parse_args()


class Unreadable(Exception):
    pass


results = []
failures = []


def check(name, misses, note=""):
    results.append(name)
    if misses:
        print(f"MISS  {name}: {len(misses)} misses")
        for line in misses[:8]:
            print(f"        {line}")
        if len(misses) > 8:
            print(f"        ... {len(misses) - 8} more")
        failures.append(name)
    else:
        print(f"ok    {name}" + (f": {note}" if note else ""))


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF
def read_lef(path, masters, layers, sites):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read LEF {path}: {error}")
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        if re.search(r"\bTYPE\s+ROUTING\b", match.group(2)) and match.group(1) not in layers:
            layers.append(match.group(1))
    for match in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        body = match.group(2)
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"\bCLASS\s+([A-Z]+)(\s+[A-Z]+)?\s*;", body)
        if not size or not kind:
            raise Unreadable(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
        pins = []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
            rects = [tuple(map(float, rect.groups())) for rect in
                     re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
            pins.append({"name": pin.group(1), "direction": direction.group(1) if direction else "",
                         "use": use.group(1) if use else "SIGNAL", "rects": rects})
        masters[match.group(1)] = {"width": float(size.group(1)), "height": float(size.group(2)),
                                   "class": kind.group(1), "subclass": (kind.group(2) or "").strip(),
                                   "pins": pins}


# DEF
def tokens_of(path):
    try:
        with open(path) as handle:
            return handle.read().split()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")


def statements(tokens, start, end_word):
    current = []
    position = start
    while position < len(tokens):
        token = tokens[position]
        if token == "END" and position + 1 < len(tokens) and tokens[position + 1] == end_word:
            return position + 2
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
        position += 1
    raise Unreadable(f"section {end_word} has no END")


def points(words):
    found = []
    position = 0
    while position < len(words):
        if words[position] == "(":
            found.append((words[position + 1], words[position + 2]))
            position += 4
        else:
            position += 1
    return found


def read_def(path):
    tokens = tokens_of(path)
    design = {"units": None, "die": None, "components": {}, "pins": {}, "rows": [], "blockages": [],
              "nets": {}, "wire_layers": defaultdict(int)}
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "UNITS" and tokens[position + 1:position + 3] == ["DISTANCE", "MICRONS"]:
            design["units"] = float(tokens[position + 3])
            position += 4
        elif word == "DIEAREA":
            end = tokens.index(";", position)
            design["die"] = [(float(x), float(y)) for x, y in points(tokens[position + 1:end])]
            position = end + 1
        elif word == "ROW":
            end = tokens.index(";", position)
            words = tokens[position:end]
            row = {"name": words[1], "site": words[2], "x": float(words[3]), "y": float(words[4]),
                   "count": int(words[7]) if len(words) > 7 and words[6] == "DO" else 1,
                   "step": float(words[11]) if len(words) > 11 and words[10] == "STEP" else 0.0}
            design["rows"].append(row)
            position = end + 1
        elif word in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and tokens[position - 1] != "END" \
                and position + 2 < len(tokens) and tokens[position + 2] == ";":
            section = word
            start = tokens.index(";", position) + 1
            generator = statements(tokens, start, section)
            while True:
                try:
                    words = next(generator)
                except StopIteration as stop:
                    position = stop.value
                    break
                if section == "COMPONENTS":
                    read_component(words, design)
                elif section == "PINS":
                    read_pin(words, design)
                elif section == "BLOCKAGES":
                    read_blockage(words, design)
                else:
                    read_net(words, design)
        else:
            position += 1
    for needed in ("units", "die"):
        if design[needed] is None:
            raise Unreadable(f"DEF {path} has no {needed.upper()}")
    if not design["components"] or not design["pins"]:
        raise Unreadable(f"DEF {path} has no COMPONENTS or no PINS")
    return design


def read_component(words, design):
    if words[0] != "-":
        raise Unreadable(f"component statement {' '.join(words[:4])}")
    component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": "N"}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            component["status"] = word
            component["x"] = float(words[index + 2])
            component["y"] = float(words[index + 3])
            component["orient"] = words[index + 5]
    design["components"][plain(words[1])] = component


def read_pin(words, design):
    pin = {"net": None, "direction": "", "ports": [], "use": "SIGNAL"}
    layer = None
    rect = None
    for index, word in enumerate(words):
        if words[index - 1] != "+":
            continue
        if word == "NET":
            pin["net"] = plain(words[index + 1])
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            corners = points(words[index + 2:index + 12])
            rect = [float(value) for corner in corners[:2] for value in corner]
        elif word in ("PLACED", "FIXED", "COVER") and layer is not None:
            origin = (float(words[index + 2]), float(words[index + 3]))
            pin["ports"].append({"layer": layer, "rect": transform_rect(rect, origin, words[index + 5])})
            layer = None
    design["pins"][plain(words[1])] = pin


def transform_rect(rect, origin, orient):
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orient not in turn:
        raise Unreadable(f"pin orientation {orient}")
    first = turn[orient](rect[0], rect[1])
    second = turn[orient](rect[2], rect[3])
    return (origin[0] + min(first[0], second[0]), origin[1] + min(first[1], second[1]),
            origin[0] + max(first[0], second[0]), origin[1] + max(first[1], second[1]))


def read_blockage(words, design):
    kind = words[1]
    layer = words[2] if kind == "LAYER" else None
    soft = "SOFT" in words or "PARTIAL" in words
    for index, word in enumerate(words):
        if word == "RECT":
            corners = points(words[index + 1:index + 9])
            design["blockages"].append({"kind": kind, "layer": layer, "soft": soft,
                                        "rect": tuple(float(value) for corner in corners[:2] for value in corner)})
        elif word == "POLYGON":
            corners = points(words[index + 1:])
            xs = [float(x) for x, _ in corners]
            ys = [float(y) for _, y in corners]
            design["blockages"].append({"kind": kind, "layer": layer, "soft": soft,
                                        "rect": (min(xs), min(ys), max(xs), max(ys))})


def read_net(words, design):
    name = plain(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((plain(words[index + 1]), words[index + 2]))
        index += 4
    use = "SIGNAL"
    for position in range(index, len(words) - 1):
        if words[position] == "USE" and words[position - 1] == "+":
            use = words[position + 1]
        elif words[position] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            design["wire_layers"][words[position + 1]] += 1
    design["nets"][name] = {"connections": connections, "use": use}


# GEOMETRY
def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["width"] * units, master["height"] * units
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def um(value):
    return value / units


def find_notch(die, blockages):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    bounds = (min(xs), min(ys), max(xs), max(ys))
    if len(die) == 6:
        inner = [corner for corner in die if bounds[0] < corner[0] < bounds[2] and bounds[1] < corner[1] < bounds[3]]
        if len(inner) != 1:
            return bounds, None, "the die polygon is not an L"
        x0, y0 = inner[0]
        if (bounds[2], bounds[3]) in die:
            return bounds, None, "the die polygon keeps its north-east corner"
        return bounds, (x0, y0, bounds[2], bounds[3]), "outline"
    if len(die) > 2:
        return bounds, None, f"the die polygon has {len(die)} corners"
    corner_blocks = [block["rect"] for block in blockages if block["kind"] == "PLACEMENT" and not block["soft"]
                     and block["rect"][2] >= bounds[2] and block["rect"][3] >= bounds[3]]
    if not corner_blocks:
        return bounds, None, "no hard placement blockage at the north-east corner"
    return bounds, (min(block[0] for block in corner_blocks), min(block[1] for block in corner_blocks),
                    bounds[2], bounds[3]), "blockage"


def row_box(row, sites):
    site = sites.get(row["site"])
    if site is None:
        raise Unreadable(f"row {row['name']} has unknown site {row['site']}")
    return (row["x"], row["y"], row["x"] + max(row["count"] * row["step"], site[0] * units), row["y"] + site[1] * units)


def l_utilization(design, row_boxes, boxes, macros, fillers, notch):
    core = [min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes)]
    for name in macros:
        core = [min(core[0], boxes[name][0]), min(core[1], boxes[name][1]),
                max(core[2], boxes[name][2]), max(core[3], boxes[name][3])]
    cut = (max(core[0], notch[0]), max(core[1], notch[1]), core[2], core[3])
    l_area = (core[2] - core[0]) * (core[3] - core[1]) - max(0, cut[2] - cut[0]) * max(0, cut[3] - cut[1])
    cell_area = sum((box[2] - box[0]) * (box[3] - box[1]) for name, box in boxes.items() if name not in fillers)
    macro_area = sum((boxes[name][2] - boxes[name][0]) * (boxes[name][3] - boxes[name][1]) for name in macros)
    return 100 * cell_area / l_area, cell_area, macro_area, l_area, core


def kept_out_area(core, notch, macro_boxes, halo):
    # Union of the macros grown by their halo, inside the L.
    grown = [(max(box[0] - halo, core[0]), max(box[1] - halo, core[1]), min(box[2] + halo, core[2]),
              min(box[3] + halo, core[3])) for box in macro_boxes]
    xs = sorted({x for box in grown for x in (box[0], box[2])})
    ys = sorted({y for box in grown for y in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (low + high) / 2)
            in_notch = middle[0] > notch[0] and middle[1] > notch[1]
            if not in_notch and any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in grown):
                area += (right - left) * (high - low)
    return area


def main():
    global units
    masters = {}
    layers = []
    sites = {}
    lef_files = args.lef or sorted(glob.glob(os.path.join(args.platform, "lef", "asap7_tech_*.lef"))) + \
        sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))) + \
        sorted(glob.glob(os.path.join(args.platform, "lef", "fake*.lef")))
    if not lef_files:
        raise Unreadable(f"no LEF files under {args.platform}")
    for path in lef_files:
        read_lef(path, masters, layers, sites)
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]
    unknown = sorted({component["master"] for component in components.values() if component["master"] not in masters})
    if unknown:
        raise Unreadable(f"masters without LEF: {', '.join(unknown[:6])}")
    unplaced = [name for name, component in components.items() if component["x"] is None]
    if unplaced:
        raise Unreadable(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    if not design["rows"]:
        raise Unreadable("DEF has no ROW")
    boxes = {name: box_of(component, masters) for name, component in components.items()}
    macros = {name: component for name, component in components.items()
              if masters[component["master"]]["class"] == "BLOCK"}
    taps = {name for name, component in components.items()
            if masters[component["master"]]["subclass"] == "WELLTAP"}
    fillers = {name for name, component in components.items()
               if masters[component["master"]]["subclass"] == "SPACER" or component["master"].startswith("FILLER")}

    # OUTLINE AND NOTCH
    bounds, notch, source = find_notch(design["die"], design["blockages"])
    if notch is None:
        raise Unreadable(f"no notch: {source}")
    misses = []
    width, height = bounds[2] - bounds[0], bounds[3] - bounds[1]
    share_x = (notch[2] - notch[0]) / width
    share_y = (notch[3] - notch[1]) / height
    if not (0.4 <= share_x <= 0.6 and 0.4 <= share_y <= 0.6):
        misses.append(f"notch takes {100 * share_x:.0f}% of the width and {100 * share_y:.0f}% of the height")
    note = ""
    if args.notch_quarter:
        # The inner corner lies on the site and row grid nearest the die's
        # middle, so it may stand off the middle by half a site across and half
        # a row up or down; a whole site or row is allowed.
        row_sites = {row["site"] for row in design["rows"]}
        if len(row_sites) != 1 or next(iter(row_sites)) not in sites:
            raise Unreadable(f"rows of sites {sorted(row_sites)}: cannot take the site and row grid")
        site_w, site_h = sites[next(iter(row_sites))]
        middle_x, middle_y = (bounds[0] + bounds[2]) / 2, (bounds[1] + bounds[3]) / 2
        off_x, off_y = um(notch[0] - middle_x), um(notch[1] - middle_y)
        if abs(off_x) > site_w + 1e-6 or abs(off_y) > site_h + 1e-6:
            misses.append(f"inner corner at ({um(notch[0]):.3f}, {um(notch[1]):.3f}) um stands {off_x:+.3f}, "
                          f"{off_y:+.3f} um off the die's middle ({um(middle_x):.3f}, {um(middle_y):.3f}), more than "
                          f"a site ({site_w}) or a row ({site_h})")
        note = f", inner corner {off_x:+.3f}, {off_y:+.3f} um off the middle"
    check("notch is the north-east quarter", misses,
          f"{um(notch[2] - notch[0]):.1f} x {um(notch[3] - notch[1]):.1f} um from the {source}, bounding box "
          f"{um(width):.1f} x {um(height):.1f} um" + note)

    # UTILIZATION OF THE L
    # The target holds at the floorplan, before the tree and any repair. The
    # utilization of the DEF under check is reported beside it.
    row_boxes = [row_box(row, sites) for row in design["rows"]]
    utilization, cell_area, macro_area, l_area, core = l_utilization(design, row_boxes, boxes, macros, fillers, notch)
    start = read_def(args.start_def)
    if not start["rows"]:
        raise Unreadable(f"{args.start_def} has no ROW")
    start_unknown = sorted({c["master"] for c in start["components"].values() if c["master"] not in masters})
    if start_unknown:
        raise Unreadable(f"{args.start_def}: masters without LEF: {', '.join(start_unknown[:6])}")
    # Cells are not placed yet at the floorplan, so each counts at its master's
    # size. Macros must stand where the floorplan put them.
    start_macros = {name for name, component in start["components"].items()
                    if masters[component["master"]]["class"] == "BLOCK"}
    unplaced = [name for name in start_macros if start["components"][name]["x"] is None]
    if unplaced:
        raise Unreadable(f"{args.start_def}: macro {unplaced[0]} is not placed")
    start_boxes = {}
    for name, component in start["components"].items():
        if component["x"] is None:
            master = masters[component["master"]]
            start_boxes[name] = (0, 0, master["width"] * units, master["height"] * units)
        else:
            start_boxes[name] = box_of(component, masters)
    start_fillers = {name for name, component in start["components"].items()
                     if masters[component["master"]]["subclass"] == "SPACER" or component["master"].startswith("FILLER")}
    start_utilization, start_cells, start_macro_area, start_l_area, _ = l_utilization(
        start, [row_box(row, sites) for row in start["rows"]], start_boxes, start_macros, start_fillers, notch)
    misses = []
    if abs(start_utilization - args.utilization) > args.utilization_tolerance:
        misses.append(f"{start_utilization:.1f}% of the L at the floorplan, target {args.utilization:g} "
                      f"+- {args.utilization_tolerance:g}%")
    # Standard cells over the L less the macros and their halos.
    free_area = start_l_area - kept_out_area(core, notch, [boxes[name] for name in macros], args.halo * units)
    start_density = 100 * (start_cells - start_macro_area) / free_area
    density = 100 * (cell_area - macro_area) / free_area
    check("utilization of the L", misses,
          f"{start_utilization:.1f}% at the floorplan ({um(um(start_cells)):.0f} um2 of cells and macros, macros "
          f"{um(um(start_macro_area)):.0f} um2, L {um(um(start_l_area)):.0f} um2); {utilization:.1f}% in this DEF "
          f"({um(um(cell_area)):.0f} um2, bounding box {100 * cell_area / (width * height):.1f}%); standard cells "
          f"{start_density:.1f}% at the floorplan and {density:.1f}% in this DEF of the {um(um(free_area)):.0f} um2 "
          f"outside the macros and their halos")

    # NOTCH EMPTY
    misses = [f"{name} ({components[name]['master']})" for name in components if overlap(boxes[name], notch)]
    misses += [f"row {row['name']}" for row, box in zip(design["rows"], row_boxes) if overlap(box, notch)]
    if len(design["die"]) == 2:
        covered = [block for block in design["blockages"] if block["kind"] == "PLACEMENT" and not block["soft"]
                   and block["rect"][0] <= notch[0] and block["rect"][1] <= notch[1]
                   and block["rect"][2] >= notch[2] and block["rect"][3] >= notch[3]]
        if not covered:
            misses.append("no hard placement blockage covers the notch")
        for layer in layers:
            if not any(block["kind"] == "LAYER" and block["layer"] == layer and block["rect"][0] <= notch[0]
                       and block["rect"][1] <= notch[1] and block["rect"][2] >= notch[2]
                       and block["rect"][3] >= notch[3] for block in design["blockages"]):
                misses.append(f"no routing blockage on {layer} covers the notch")
    check("notch empty", misses, "no cells, no rows" +
          (", placement and routing blockages on every layer" if len(design["die"]) == 2 else ", outside the die polygon"))

    # MACROS
    misses = []
    if len(macros) != args.macros:
        misses.append(f"{len(macros)} macros, expected {args.macros}")
    for name, component in sorted(macros.items()):
        if component["orient"] not in ("N", "FN"):
            misses.append(f"{name} is {component['orient']}, only R0 (N) and MY (FN) allowed")
        if component["status"] not in ("FIXED", "PLACED"):
            misses.append(f"{name} is {component['status']}")
        box = boxes[name]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3] or overlap(box, notch):
            misses.append(f"{name} lies outside the L")
    macro_names = sorted(macros)
    for index, first in enumerate(macro_names):
        for second in macro_names[index + 1:]:
            if overlap(boxes[first], boxes[second]):
                misses.append(f"{first} overlaps {second}")
    orientations = defaultdict(int)
    for component in macros.values():
        orientations[component["orient"]] += 1
    check("macros placed in R0 or MY", misses, ", ".join(f"{count} {orient}" for orient, count in sorted(orientations.items())))

    misses = []
    halo = args.halo * units
    keep_outs = [(name, grow(boxes[name], halo)) for name in macro_names]
    for name, box in boxes.items():
        if name in macros:
            continue
        for macro, keep_out in keep_outs:
            if overlap(box, keep_out):
                misses.append(f"{name} ({components[name]['master']}) within {args.halo} um of {macro}")
    for row, box in zip(design["rows"], row_boxes):
        for macro in macro_names:
            if overlap(box, boxes[macro]):
                misses.append(f"row {row['name']} runs under {macro}")
    check(f"macro keep-out of {args.halo} um", misses)

    # PIN EDGE CHANNELS
    misses = []
    narrowest = None
    for name in macro_names:
        master = masters[components[name]["master"]]
        sides = defaultdict(int)
        for pin in master["pins"]:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for rect in pin["rects"]:
                distances = {"west": rect[0], "east": master["width"] - rect[2],
                             "south": rect[1], "north": master["height"] - rect[3]}
                sides[min(distances, key=distances.get)] += 1
        if not sides:
            misses.append(f"{name} has no signal pins in its LEF")
            continue
        side = max(sides, key=sides.get)
        flipped = {"FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"},
                   "S": {"west": "east", "east": "west", "south": "north", "north": "south"}}
        side = flipped.get(components[name]["orient"], {}).get(side, side)
        box = boxes[name]
        if side == "west":
            limit = core[0]
            blockers = [boxes[other][2] for other in macro_names if other != name and boxes[other][2] <= box[0]
                        and boxes[other][1] < box[3] and box[1] < boxes[other][3]]
            gap = box[0] - max([limit] + blockers)
        elif side == "east":
            limit = notch[0] if box[3] > notch[1] else core[2]
            blockers = [boxes[other][0] for other in macro_names if other != name and boxes[other][0] >= box[2]
                        and boxes[other][1] < box[3] and box[1] < boxes[other][3]]
            gap = min([limit] + blockers) - box[2]
        elif side == "south":
            limit = core[1]
            blockers = [boxes[other][3] for other in macro_names if other != name and boxes[other][3] <= box[1]
                        and boxes[other][0] < box[2] and box[0] < boxes[other][2]]
            gap = box[1] - max([limit] + blockers)
        else:
            limit = notch[1] if box[2] > notch[0] else core[3]
            blockers = [boxes[other][1] for other in macro_names if other != name and boxes[other][1] >= box[3]
                        and boxes[other][0] < box[2] and box[0] < boxes[other][2]]
            gap = min([limit] + blockers) - box[3]
        narrowest = gap if narrowest is None else min(narrowest, gap)
        if gap < args.channel * units:
            misses.append(f"{name}: {um(gap):.1f} um in front of its {side} pin edge")
    check(f"channels of {args.channel} um in front of pin edges", misses,
          f"narrowest {um(narrowest):.1f} um" if narrowest is not None else "")

    # TAPS IN EVERY ROW
    # ASAP7 rows share their wells in pairs, so a tap in the row above or
    # below within the same span serves a row too.
    tap_x = defaultdict(list)
    for name in taps:
        tap_x[components[name]["y"]].append(components[name]["x"])
    for values in tap_x.values():
        values.sort()
    row_height = {row["y"]: box[3] - box[1] for row, box in zip(design["rows"], row_boxes)}
    misses = []
    for row, box in zip(design["rows"], row_boxes):
        pitch = row_height[row["y"]]
        tapped = False
        for y in (row["y"], row["y"] - pitch, row["y"] + pitch):
            values = tap_x.get(y, [])
            index = bisect.bisect_left(values, box[0])
            if index < len(values) and values[index] < box[2]:
                tapped = True
        if not tapped:
            misses.append(f"row {row['name']} ({um(box[2] - box[0]):.1f} um at y {um(box[1]):.2f}) has no tap")
    check("a tap in every row", misses, f"{len(design['rows'])} rows, {len(taps)} taps")

    # PIN SIDES
    tolerance = args.edge_tolerance * units
    misses = []
    sides_seen = defaultdict(int)
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name.startswith("host_"):
            wanted = "west"
        elif name.startswith("sch_"):
            wanted = "notch"
        elif re.match(r"(reg_|clk_|rst_|test_|scan_|div_sync$)", name):
            wanted = "south"
        else:
            misses.append(f"{name} has no side in the plan")
            continue
        if not pin["ports"]:
            misses.append(f"{name} is not placed")
            continue
        for port in pin["ports"]:
            rect = port["rect"]
            on_west = abs(rect[0] - bounds[0]) <= tolerance
            on_south = abs(rect[1] - bounds[1]) <= tolerance
            on_notch = (abs(rect[2] - notch[0]) <= tolerance and rect[1] >= notch[1] - tolerance) or \
                       (abs(rect[3] - notch[1]) <= tolerance and rect[0] >= notch[0] - tolerance)
            inside = rect[0] >= bounds[0] - tolerance and rect[1] >= bounds[1] - tolerance and \
                rect[2] <= bounds[2] + tolerance and rect[3] <= bounds[3] + tolerance and \
                not overlap(grow(rect, -tolerance), notch)
            placed_on = {"west": on_west, "south": on_south, "notch": on_notch}
            if not inside:
                misses.append(f"{name} at ({um(rect[0]):.2f}, {um(rect[1]):.2f}) lies outside the L")
            elif not placed_on[wanted]:
                misses.append(f"{name} at ({um(rect[0]):.2f}, {um(rect[1]):.2f}) is not on the {wanted} edge")
            else:
                sides_seen[wanted] += 1
            if port["layer"] in layers and layers.index(port["layer"]) > layers.index(args.top_layer):
                misses.append(f"{name} is on {port['layer']}, above {args.top_layer}")
    check("pin sides", misses, ", ".join(f"{count} {side}" for side, count in sorted(sides_seen.items())))

    # ROUTING LAYERS
    misses = []
    if args.top_layer not in layers:
        raise Unreadable(f"layer {args.top_layer} is not in the LEF")
    top = layers.index(args.top_layer)
    for layer, count in design["wire_layers"].items():
        if layer in layers and layers.index(layer) > top:
            misses.append(f"{count} signal wires on {layer}")
    settings = args.settings or sorted(glob.glob(os.path.join(ROOT, "flow", "*.tcl")) +
                                       glob.glob(os.path.join(ROOT, "tools", "*.mk")) +
                                       glob.glob(os.path.join(ROOT, "tools", "*.tcl")))
    found = []
    for path in settings:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"cannot read settings {path}: {error}")
        for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+\{?\s*(\w+)\s*-\s*(\w+)", text):
            found.append((os.path.relpath(path, ROOT), match.group(1), match.group(2)))
        for match in re.finditer(r"\b(MIN|MAX)_ROUTING_LAYER\b\)?\s*(?:\?=|:=|=|\s)\s*([A-Za-z]+\d+)\b", text):
            low, high = (match.group(2), None) if match.group(1) == "MIN" else (None, match.group(2))
            found.append((os.path.relpath(path, ROOT), low, high))
    if not found:
        misses.append("no flow file sets the signal routing layers")
    for path, low, high in found:
        for layer in (low, high):
            if layer is not None and layer not in layers:
                misses.append(f"{path} names unknown layer {layer}")
        patch = path in [os.path.relpath(os.path.abspath(name), ROOT) for name in args.patch_settings]
        if high is not None and high in layers and layers.index(high) > top:
            misses.append(f"{path} routes signals up to {high}, above the plan's {args.top_layer}")
        elif high is not None and high in layers and high != args.top_layer and not patch:
            misses.append(f"{path} routes signals up to {high}, the plan says {args.top_layer}")
        if low is not None and low in layers and layers.index(low) > top:
            misses.append(f"{path} starts signals at {low}")
    check(f"signal routing on M1 to {args.top_layer}", misses,
          "; ".join(f"{path}: {low or '-'}..{high or '-'}" for path, low, high in found) +
          (f"; wires on {', '.join(sorted(design['wire_layers']))}" if design["wire_layers"] else "; no wires yet"))

    check_chains(design, masters, components)


# SCAN CHAINS
def check_chains(design, masters, components):
    pin_net = {}
    for net_name, net in design["nets"].items():
        for connection in net["connections"]:
            pin_net[connection] = net_name
    direction = {}
    for master_name, master in masters.items():
        for pin in master["pins"]:
            direction[(master_name, pin["name"])] = pin["direction"]

    def driver(net_name):
        for instance, pin in design["nets"][net_name]["connections"]:
            if instance != "PIN" and direction.get((components[instance]["master"], pin)) == "OUTPUT":
                return instance, pin
            if instance == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                return instance, pin
        return None

    def is_buffer(master_name):
        return re.match(r"(BUF|HB|INV|CKINV)", master_name) is not None

    # A timing repair can rebuffer a scan net through a long run of inverters and buffers: nine from the last flop
    # of chain 13 to its port in 3.1's placement (run r28).
    def followers(net_name, depth=0):
        found = []
        for instance, pin in design["nets"][net_name]["connections"]:
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master_name = components[instance]["master"]
            if master_name.startswith("SDFH") and pin == "SI":
                found.append(("flop", instance))
            elif master_name.startswith("DLL") and pin == "D":
                found.append(("lockup", instance))
            elif is_buffer(master_name) and pin == "A" and depth < 32:
                output = pin_net.get((instance, "Y"))
                if output:
                    found += followers(output, depth + 1)
        return found

    domain_cache = {}

    def domain(instance):
        net_name = pin_net.get((instance, "CLK"))
        start = net_name
        inversions = 0
        root = "too deep"
        for _ in range(64):
            if net_name is None:
                return "unclocked"
            if net_name in domain_cache:
                root, inversions = domain_cache[net_name], 0
                break
            source = driver(net_name)
            if source is None:
                return "undriven"
            name, pin = source
            if name == "PIN":
                root = pin
                break
            found = [clock for mux, clock in (("u_root_mux", "clk_mc"), ("u_dfi_gate", "clk_dfi"),
                                              ("u_cfg_gate", "clk_cfg")) if re.search(rf"(^|[./]){mux}[./]", name)]
            if found:
                root = found[0]
                break
            master_name = components[name]["master"]
            if master_name.startswith("ICG"):
                net_name = pin_net.get((name, "CLK"))
            elif is_buffer(master_name):
                inversions += master_name.startswith(("INV", "CKINV"))
                net_name = pin_net.get((name, "A"))
            else:
                return f"from {name}"
        if inversions % 2:
            root = "inverted " + root
        domain_cache[start] = root
        return root

    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    misses = []
    chains = []
    visited = set()
    for index in range(args.scan_chains):
        port = f"scan_in[{index}]"
        if port not in design["pins"] or not design["pins"][port]["net"]:
            misses.append(f"{port} is missing or unconnected")
            chains.append([])
            continue
        net_name = design["pins"][port]["net"]
        members = []
        lockups = []
        while True:
            if net_name not in design["nets"]:
                misses.append(f"chain {index}: net {net_name} is not in the DEF")
                break
            nexts = followers(net_name)
            if len(nexts) != 1:
                misses.append(f"chain {index}: net {net_name} after {members[-1] if members else port} "
                              f"leads to {len(nexts)} scan inputs")
                break
            kind, name = nexts[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    misses.append(f"chain {index} ends on {name}")
                break
            if name in visited:
                misses.append(f"chain {index} meets {name} a second time")
                break
            visited.add(name)
            if kind == "flop":
                members.append(name)
                net_name = pin_net.get((name, "QN"))
            else:
                lockups.append((len(members), name))
                net_name = pin_net.get((name, "Q"))
            if net_name is None:
                misses.append(f"chain {index}: {name} drives nothing")
                break
        chains.append({"members": members, "lockups": lockups})
    # Spare flops are on no chain: their inputs are tied low.
    spares = sorted(name for name in flops - visited if re.match(r"spare_(\d+_\d+|gap_\d+)_flop_\d+$", name))
    left_out = sorted(flops - visited - set(spares))
    if left_out:
        misses.append(f"{len(left_out)} scan flops on no chain, such as {left_out[0]}")
    lengths = [len(chain["members"]) for chain in chains if chain]
    mean = sum(lengths) / len(lengths) if lengths else 0
    spread = 100 * (max(lengths) - min(lengths)) / mean if mean else 100
    if spread > args.balance:
        misses.append(f"lengths {min(lengths)} to {max(lengths)}, spread {spread:.2f}% of the mean")
    check(f"{args.scan_chains} scan chains within {args.balance}%", misses,
          f"{len(flops) - len(spares)} flops, {min(lengths)} to {max(lengths)} a chain, spread {spread:.2f}%"
          + (f"; {len(spares)} spare flops on no chain" if spares else "") if lengths else "")

    # CHAIN RULES
    misses = []
    lockup_count = 0
    sync_first = {}
    groups = defaultdict(list)
    for name in flops:
        match = re.match(r"^(.*?(^|[./])u_sync[A-Za-z0-9_]*)[./]", name)
        if match:
            groups[match.group(1)].append(name)
    for key, members in groups.items():
        for name in members:
            net_name = pin_net.get((name, "D"))
            source = driver(net_name) if net_name else None
            while source and source[0] != "PIN" and is_buffer(components[source[0]]["master"]):
                net_name = pin_net.get((source[0], "A"))
                source = driver(net_name) if net_name else None
            if not source or source[0] not in members:
                sync_first[name] = key
    for index, chain in enumerate(chains):
        if not chain or not chain["members"]:
            continue
        if chain["members"][-1] in sync_first:
            misses.append(f"chain {index} ends on the first stage of {sync_first[chain['members'][-1]]}")
        lockup_at = {position: name for position, name in chain["lockups"]}
        lockup_count += len(lockup_at)
        for position in range(1, len(chain["members"])):
            before = domain(chain["members"][position - 1])
            after = domain(chain["members"][position])
            for value, flop in ((before, chain["members"][position - 1]), (after, chain["members"][position])):
                if not value.startswith("clk_"):
                    misses.append(f"clock of {flop} traced to no root ({value})")
            if before != after and position not in lockup_at:
                misses.append(f"chain {index}: {before} to {after} at position {position} without a lockup latch")
            if position in lockup_at:
                # After the clock tree the latch and the flop before it may hang on different leaves, so the
                # latch is held to the flop's clock domain rather than to its net.
                if domain(lockup_at[position]) != before:
                    misses.append(f"chain {index}: {lockup_at[position]} is not clocked with the flop before it")
    if args.chains:
        listed = read_chain_list(args.chains)
        if len(listed) != len(chains):
            misses.append(f"chain list holds {len(listed)} chains")
        for index, (names, chain) in enumerate(zip(listed, chains)):
            if chain and names != chain["members"]:
                first = next((position for position, (a, b) in enumerate(zip(names, chain["members"])) if a != b),
                             min(len(names), len(chain["members"])))
                misses.append(f"chain {index} differs from the chain list at position {first}")
    check("lockups at clock changes, no chain ends on a synchronizer's first stage", misses,
          f"{lockup_count} lockups, {len(groups)} synchronizers" + (", order as in the chain list" if args.chains else ""))


def read_chain_list(path):
    chains = []
    try:
        for line in open(path):
            words = line.split()
            if words and words[0] == "chain":
                chains.append([])
            elif words and words[0] == "flop" and chains:
                chains[-1].append(words[1])
    except OSError as error:
        raise Unreadable(f"cannot read chain list {path}: {error}")
    return chains


units = 1000.0
try:
    main()
except Unreadable as error:
    print(f"floorplan: cannot check: {error}")
    sys.exit(2)
except (ValueError, IndexError, KeyError) as error:
    print(f"floorplan: cannot check: unreadable input ({type(error).__name__}: {error})")
    sys.exit(2)
print(f"floorplan: {len(results) - len(failures)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
