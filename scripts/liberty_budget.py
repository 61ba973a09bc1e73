#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

FLOP = "SDFHx1_ASAP7_75t_L"
MACROS = {"fakeram7_64x256": ["clk"], "fakeregfile_64x64": ["rclk", "wclk"]}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class ParseError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.args[:1] == [name])]


# LIBERTY READER
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"\\\s*\n", " ", text)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_group(tokens, position, group):
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            if group.kind == "file":
                raise ParseError("unmatched '}'")
            return position + 1
        if word == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            if position + 2 >= len(tokens):
                raise ParseError(f"attribute {word} has no value")
            group.attributes[word] = unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            try:
                end = tokens.index(")", position + 2)
            except ValueError:
                raise ParseError(f"{word} ( is not closed") from None
            args = [unquote(token) for token in tokens[position + 2 : end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                child = Group(word, args)
                position = parse_group(tokens, position + 1, child)
                group.groups.append(child)
            else:
                group.attributes[word] = args
        else:
            raise ParseError(f"unexpected '{word}' in {group.kind} {' '.join(group.args)}")
    if group.kind != "file":
        raise ParseError(f"{group.kind} {' '.join(group.args)} is not closed")
    return position


def read_liberty(path):
    tokens = TOKEN.findall(read_text(path))
    top = Group("file", [])
    try:
        parse_group(tokens, 0, top)
    except ParseError as error:
        raise ParseError(f"{path}: {error}") from None
    libraries = top.children("library")
    if len(libraries) != 1 or len(top.groups) != 1 or top.attributes:
        raise ParseError(f"{path}: expected exactly one library group")
    library = libraries[0]
    library.path = path
    library.time_scale = unit_scale(library.attributes.get("time_unit", ""), {"1ps": 1.0, "1ns": 1000.0})
    load_unit = library.attributes.get("capacitive_load_unit", [])
    library.load_scale = unit_scale("".join(load_unit), {"1ff": 1.0, "1pf": 1000.0})
    library.templates = {
        group.args[0]: group for group in library.groups if group.kind in ("lu_table_template", "power_lut_template")
    }
    return library


def unit_scale(unit, scales):
    key = unit.replace(" ", "").replace(",", "").lower()
    if key not in scales:
        raise ParseError(f"unit '{unit}' is not one of {sorted(scales)}")
    return scales[key]


# TABLE LOOKUP
def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table(library, group):
    template = library.templates.get(group.args[0]) if group.args else None
    axes = []
    for index in ("index_1", "index_2"):
        points = group.attributes.get(index) or (template.attributes.get(index) if template else None)
        if points is None:
            break
        variable = template.attributes.get(index.replace("index", "variable")) if template else None
        if variable is None:
            raise ParseError(f"table {group.kind} has no variable for {index}")
        axes.append((variable, numbers(" ".join(points))))
    rows = [numbers(row) for row in group.attributes.get("values", [])]
    if not rows:
        raise ParseError(f"table {group.kind} has no values")
    if len(axes) == 1 and len(rows) == 1:
        rows = [[value] for value in rows[0]]
    if not axes:
        raise ParseError(f"table {group.kind} has no index")
    if len(rows) != len(axes[0][1]) or any(len(row) != (len(axes[1][1]) if len(axes) > 1 else 1) for row in rows):
        raise ParseError(f"table {group.kind} does not match its index")
    return axes, rows


def interpolate(points, value):
    if not points[0] <= value <= points[-1]:
        raise ParseError(f"{value:g} lies outside the table's index {points[0]:g} to {points[-1]:g}")
    if len(points) == 1:
        return 0, 0, 0.0
    for low in range(len(points) - 1):
        if value <= points[low + 1]:
            break
    return low, low + 1, (value - points[low]) / (points[low + 1] - points[low])


def lookup(library, group, **where):
    axes, rows = table(library, group)
    scaled = {}
    for variable, _ in axes:
        if variable not in where:
            raise ParseError(f"table {group.kind} needs {variable}")
        value = where[variable]
        scaled[variable] = value / (library.load_scale if "capacitance" in variable else library.time_scale)
    first, second = axes[0], axes[1] if len(axes) > 1 else (None, [0.0])
    low_1, high_1, share_1 = interpolate(first[1], scaled[first[0]])
    low_2, high_2, share_2 = interpolate(second[1], scaled[second[0]]) if second[0] else (0, 0, 0.0)

    def at(row, column):
        return rows[row][column]

    lower = at(low_1, low_2) + (at(low_1, high_2) - at(low_1, low_2)) * share_2
    upper = at(high_1, low_2) + (at(high_1, high_2) - at(high_1, low_2)) * share_2
    return (lower + (upper - lower) * share_1) * library.time_scale


def table_range(library, group):
    _, rows = table(library, group)
    values = [value for row in rows for value in row]
    return min(values) * library.time_scale, max(values) * library.time_scale


# ARCS
def find_cell(libraries, name):
    for library in libraries:
        cells = library.children("cell", name)
        if cells:
            return library, cells[0]
    raise ParseError(f"cell {name} is in none of the libraries")


def pin_of(cell, name):
    for kind in ("pin", "bus"):
        found = cell.children(kind, name)
        if found:
            return found[0]
    raise ParseError(f"cell {cell.args[0]} has no pin {name}")


def arcs(pin, timing_type, related):
    found = [
        group
        for group in pin.children("timing")
        if group.attributes.get("timing_type") == timing_type
        and group.attributes.get("related_pin") == related
        and "when" not in group.attributes
    ]
    if not found:
        raise ParseError(f"pin {pin.args[0]} has no unconditional {timing_type} arc from {related}")
    return found


def tables(arc, kinds):
    found = [group for group in arc.groups if group.kind in kinds]
    if not found:
        raise ParseError(f"arc has none of {kinds}")
    return found


def clock_to_output(library, cell, output, clock, clock_slew, load):
    worst = None
    for arc in arcs(pin_of(cell, output), "rising_edge", clock):
        for group in tables(arc, ("cell_rise", "cell_fall")):
            value = lookup(library, group, input_net_transition=clock_slew, total_output_net_capacitance=load)
            worst = value if worst is None else max(worst, value)
    return worst


def check(library, cell, pin, timing_type, clock, data_slew, clock_slew):
    worst = None
    for arc in arcs(pin_of(cell, pin), timing_type, clock):
        for group in tables(arc, ("rise_constraint", "fall_constraint")):
            value = lookup(library, group, constrained_pin_transition=data_slew, related_pin_transition=clock_slew)
            worst = value if worst is None else max(worst, value)
    return worst


def arc_range(library, cell, timing_type, kinds):
    low, high = None, None
    for pin in cell.groups:
        if pin.kind not in ("pin", "bus"):
            continue
        for arc in pin.children("timing"):
            if arc.attributes.get("timing_type") != timing_type:
                continue
            for group in tables(arc, kinds):
                first, last = table_range(library, group)
                low = first if low is None else min(low, first)
                high = last if high is None else max(high, last)
    if low is None:
        raise ParseError(f"cell {cell.args[0]} has no {timing_type} arc")
    return low, high


# DEFAULT LIBRARIES
def kit_libraries():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ParseError("give --lib, or set FLOW_HOME to find the kit's Liberty")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    # Where the kit ships two dates of a library, the platform reads the older one.
    found = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib*")))
    if not found:
        raise ParseError(f"no SEQ LVT SS library in {folder}")
    return [found[0]] + [os.path.join(folder, f"{name}.lib") for name in MACROS]


def span(values):
    low, high = min(values), max(values)
    return f"{low:.1f}" if round(low, 1) == round(high, 1) else f"{low:.1f} to {high:.1f}"


def main():
    parser = argparse.ArgumentParser(description="clk_mc stage budgets from the kit's Liberty tables")
    parser.add_argument("--lib", action="append", help="Liberty file (.lib or .lib.gz); repeat for each")
    parser.add_argument("--flop", default=FLOP, help="register cell")
    parser.add_argument("--period", type=float, nargs="+", default=[833.0, 909.0], help="clk_mc periods (ps)")
    parser.add_argument("--uncertainty", type=float, nargs=3, default=[27.0, 55.0, 110.0],
                        help="setup uncertainty of clk_mc, clk_dfi and clk_cfg (ps)")
    parser.add_argument("--port-delay", type=float, nargs=3, default=[410.0, 730.0, 2000.0],
                        help="outside delay of the host, scheduler and register ports (ps)")
    parser.add_argument("--tree-ocv", type=float, default=20.0, help="OCV on the unshared clock tree (ps)")
    parser.add_argument("--derate", type=float, default=1.05, help="late derate of the standard cells")
    parser.add_argument("--macro-derate", type=float, default=1.10, help="late derate of macro delays and checks")
    parser.add_argument("--clock-slew", type=float, nargs="+", default=[40.0, 74.0], help="clock pin slews (ps)")
    parser.add_argument("--data-slew", type=float, nargs="+", default=[20.0, 40.0, 80.0], help="D pin slews (ps)")
    parser.add_argument("--budget-data-slew", type=float, default=40.0, help="D pin slew of the budgets' setup (ps)")
    parser.add_argument("--load", type=float, nargs=2, default=[2.88, 5.76], help="lightest and heaviest QN load (fF)")
    args = parser.parse_args()

    try:
        paths = args.lib or kit_libraries()
        libraries = [read_liberty(path) for path in paths]
        flop_library, flop = find_cell(libraries, args.flop)

        # REGISTER
        clock_to_qn = {
            (slew, load): clock_to_output(flop_library, flop, "QN", "CLK", slew, load)
            for slew in args.clock_slew
            for load in args.load
        }
        setup = {
            (data, clock): check(flop_library, flop, "D", "setup_rising", "CLK", data, clock)
            for data in set(args.data_slew + [args.budget_data_slew])
            for clock in args.clock_slew
        }
        hold = {
            (data, clock): check(flop_library, flop, "D", "hold_rising", "CLK", data, clock)
            for data in args.data_slew
            for clock in args.clock_slew
        }

        # MACROS
        macros = {}
        for name, clocks in MACROS.items():
            library, cell = find_cell(libraries, name)
            periods = []
            for clock in clocks:
                period = pin_of(cell, clock).attributes.get("min_period")
                if period is None:
                    raise ParseError(f"{name}/{clock} has no min_period")
                periods.append(float(period) * library.time_scale)
            macros[name] = {
                "clock to output": arc_range(library, cell, "rising_edge", ("cell_rise", "cell_fall")),
                "setup": arc_range(library, cell, "setup_rising", ("rise_constraint", "fall_constraint")),
                "hold": arc_range(library, cell, "hold_rising", ("rise_constraint", "fall_constraint")),
                "min period": (min(periods), max(periods)),
            }
    except (OSError, ValueError, ParseError) as error:
        print(f"liberty_budget: {error}", file=sys.stderr)
        return 2

    print(f"Register {args.flop} from {os.path.basename(flop_library.path)}")
    print(f"CLK to QN (ps), worse of rise and fall, table value and x{args.derate:g}")
    print(f"{'CLK slew':>10}" + "".join(f"{f'{load:g} fF':>9}{f'x{args.derate:g}':>9}" for load in args.load))
    for slew in args.clock_slew:
        cells = "".join(f"{value:>9.1f}{value * args.derate:>9.1f}" for value in (clock_to_qn[(slew, load)] for load in args.load))
        print(f"{slew:>10g}{cells}")
    for title, values in (("Setup", setup), ("Hold", hold)):
        print(f"{title} of D against CLK (ps), unconditional arc, worse of rise and fall")
        print(f"{'D slew':>10}" + "".join(f"{f'CLK {clock:g}':>12}" for clock in args.clock_slew))
        for data in args.data_slew:
            print(f"{data:>10g}" + "".join(f"{values[(data, clock)]:>12.1f}" for clock in args.clock_slew))

    print(f"Macros (ps), table value and x{args.macro_derate:g}")
    for name, figures in macros.items():
        for label, (low, high) in figures.items():
            derated = "" if label == "min period" else f"  x{args.macro_derate:g}: {span([low * args.macro_derate, high * args.macro_derate])}"
            print(f"  {name:<20} {label:<16} {span([low, high])}{derated}")

    # BUDGETS
    sram_out = macros["fakeram7_64x256"]["clock to output"][1] * args.macro_derate
    sram_setup = macros["fakeram7_64x256"]["setup"][1] * args.macro_derate
    host, scheduler, register = args.port_delay
    mc, dfi, cfg = args.uncertainty
    ocv = args.tree_ocv
    first_slew = args.clock_slew[0]
    print(f"Budgets (ps): tree OCV {ocv:g}, register setup at D slew {args.budget_data_slew:g}")
    print(f"{'line':<40}" + "".join(f"{f'{period:g}':>16}" for period in args.period))
    for slew in args.clock_slew:
        launch = [clock_to_qn[(slew, load)] * args.derate for load in args.load]
        capture = setup[(args.budget_data_slew, slew)]
        figures = [[period - mc - ocv - value - capture for value in launch] for period in args.period]
        print(f"{f'register to register, CLK slew {slew:g}':<40}" + "".join(f"{span(values):>16}" for values in figures))
    launch = [clock_to_qn[(first_slew, load)] * args.derate for load in args.load]
    capture = setup[(args.budget_data_slew, first_slew)]
    rows = [
        ("SRAM output to register", lambda period: [period - sram_out - mc - ocv - capture]),
        ("register to SRAM input", lambda period: [period - mc - ocv - value - sram_setup for value in launch]),
        ("host port share", lambda period: [period - host - mc]),
        ("scheduler port share", lambda period: [2 * period - scheduler - dfi]),
        ("register port share", lambda period: [4 * period - register - cfg]),
    ]
    for label, figure in rows:
        print(f"{label:<40}" + "".join(f"{span(figure(period)):>16}" for period in args.period))
    return 0


if __name__ == "__main__":
    sys.exit(main())
