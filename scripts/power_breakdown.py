#!/usr/bin/env python3
import argparse
import functools
import gzip
import json
import re
import sys
from collections import defaultdict

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")
BIT_INDEX = re.compile(r"\[\d+\]$")
CLASSES = ["macros, assumed", "macros, clock pins", "macros, other pins", "clock tree buffers", "clock gates",
           "register clock pins", "registers otherwise", "logic", "leakage"]
EVERY_CYCLE = 0.99
CLASS_TOLERANCE_MW = 0.001


class BreakdownError(Exception):
    pass


# TABLE FROM THE TIMER
def read_table(path):
    table = {"input": {}, "library": [], "clock": {}, "gate": {}, "sink": [], "instance": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "input":
                    table["input"][fields[1]] = fields[2]
                elif kind == "library":
                    table["library"].append(fields[1])
                elif kind == "clock":
                    table["clock"][fields[1]] = 2.0 / (float(fields[2]) * 1e-12)
                elif kind == "gate":
                    name, cell, parent, clk, gclk = fields[1:6]
                    table["gate"][name] = {"cell": cell, "parent": parent, "clk": float(clk), "gclk": float(gclk)}
                elif kind == "sink":
                    pin, instance, cell, port, density, rise, fall, clocks, gate, duties = fields[1:11]
                    table["sink"].append({
                        "pin": pin, "instance": instance, "cell": cell, "port": port, "density": float(density),
                        "slews": (float(rise), float(fall)), "clocks": clocks.split(",") if clocks else [],
                        "gate": gate, "duties": dict(item.split("=") for item in duties.split(",") if item)})
                elif kind == "instance":
                    name, cell, role, internal, switching, leakage, output = fields[1:8]
                    table["instance"][name] = {
                        "cell": cell, "role": role, "internal": float(internal) * 1e3,
                        "switching": float(switching) * 1e3, "leakage": float(leakage) * 1e3,
                        "output": float(output) if output else None}
                else:
                    raise ValueError(f"unknown record {kind}")
            except (ValueError, IndexError) as error:
                raise BreakdownError(f"{path} line {number}: {error}")
    for kind in ("library", "clock", "sink", "instance"):
        if not table[kind]:
            raise BreakdownError(f"{path} has no {kind} record")
    return table


# LIBERTY
def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.replace("\\\n", " ")


def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position], position
    raise BreakdownError("unbalanced braces")


def subgroups(text, kind, name=None):
    pattern = re.compile(rf"\b{kind}\s*\(\s*{re.escape(name) if name else r'[^)]*'}\s*\)\s*\{{")
    bodies = []
    position = 0
    while match := pattern.search(text, position):
        body, position = group_body(text, match.start())
        bodies.append(body)
    return bodies


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " ").replace(",", " "))]


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def top_level(body):
    # Attributes of this group only, without those of the groups nested in it.
    return re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\}", "", body)))


class Table1D:
    def __init__(self, body, where):
        index = re.search(r"index_1\s*\(([^)]*)\)", body)
        values = numbers(re.search(r"values\s*\(([^)]*)\)", body).group(1))
        if index is None:
            if len(values) != 1:
                raise BreakdownError(f"{where}: a table without index_1 that is not scalar")
            self.index, self.values = [0.0], values
        else:
            self.index = numbers(index.group(1))
            self.values = values
        if re.search(r"index_2\s*\(", body) or len(self.index) != len(self.values):
            raise BreakdownError(f"{where}: not a one-dimensional table")

    def at(self, x):
        if len(self.index) == 1:
            return self.values[0]
        # Linear interpolation, extended past the ends by the outer segments as the timer does.
        segment = 0
        while segment < len(self.index) - 2 and x > self.index[segment + 1]:
            segment += 1
        x0, x1 = self.index[segment], self.index[segment + 1]
        y0, y1 = self.values[segment], self.values[segment + 1]
        return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class PinEnergy:
    """Internal energy of an input pin per transition, in J, from its internal_power groups."""

    def __init__(self, library, cell, pin):
        text = library["text"]
        cells = subgroups(text, "cell", cell)
        if len(cells) != 1:
            raise BreakdownError(f"{library['path']}: {len(cells)} cells named {cell}")
        pins = subgroups(cells[0], "pin", pin)
        if len(pins) != 1:
            raise BreakdownError(f"{library['path']}: cell {cell} has {len(pins)} pins named {pin}")
        self.groups = []
        for body in subgroups(pins[0], "internal_power"):
            tables = {}
            for edge in ("rise_power", "fall_power"):
                found = subgroups(body, edge)
                if len(found) != 1:
                    raise BreakdownError(f"{library['path']}: {cell}/{pin} internal power without one {edge}")
                tables[edge] = Table1D(found[0], f"{cell}/{pin} {edge}")
            self.groups.append((attribute(top_level(body), "when"), tables))
        if not self.groups:
            raise BreakdownError(f"{library['path']}: {cell}/{pin} has no internal power")
        self.energy_unit = library["energy_unit"]
        self.time_unit = library["time_unit"]

    def energy(self, slews_ps, duties):
        rise, fall = (slew * 1e-12 / self.time_unit for slew in slews_ps)
        total = 0.0
        for when, tables in self.groups:
            weight = probability(when, duties) if when else 1.0
            total += weight * (tables["rise_power"].at(rise) + tables["fall_power"].at(fall)) / 2
        return total * self.energy_unit


@functools.cache
def when_tokens(expression):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[()!*&+|']", expression)


def clock_pins(library, cell):
    cells = subgroups(library["text"], "cell", cell)
    if len(cells) != 1:
        raise BreakdownError(f"{library['path']}: {len(cells)} cells named {cell}")
    return {match.group(1) for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", cells[0])
            if attribute(top_level(group_body(cells[0], match.start())[0]), "clock") == "true"}


def probability(expression, duties):
    # The chance that a when condition holds, with pins taken as independent, as the timer weighs them.
    tokens = when_tokens(expression)
    position = 0

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = 1.0 - factor()
        elif token == "(":
            value = disjunction()
            position += 1
        elif token in duties:
            value = float(duties[token])
        else:
            raise BreakdownError(f"when condition {expression}: no duty for {token}")
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = 1.0 - value
        return value

    def conjunction():
        nonlocal position
        value = factor()
        while position < len(tokens) and tokens[position] in ("*", "&"):
            position += 1
            value *= factor()
        return value

    def disjunction():
        nonlocal position
        value = conjunction()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            other = conjunction()
            value = value + other - value * other
        return value

    return disjunction()


UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def read_libraries(paths, cells):
    """Libraries that hold the given cells, with their units."""
    libraries = {}
    for path in paths:
        text = liberty_text(path)
        present = sorted(set(cells) & set(re.findall(r"\bcell\s*\(\s*\"?([^\s)\"]+)\"?\s*\)", text)))
        if not present:
            continue
        time = re.search(r"time_unit\s*:\s*\"1(\w?)s\"", text)
        voltage = re.search(r"voltage_unit\s*:\s*\"1(\w?)V\"", text)
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w?)f\s*\)", text)
        if not (time and voltage and capacitance):
            raise BreakdownError(f"{path}: units not found")
        library = {"path": path, "text": text, "time_unit": UNIT_SCALE[time.group(1)],
                   "energy_unit": UNIT_SCALE[capacitance.group(1)] * UNIT_SCALE[voltage.group(1)] ** 2}
        for cell in present:
            if cell in libraries:
                raise BreakdownError(f"cell {cell} is in {libraries[cell]['path']} and {path}")
            libraries[cell] = library
    missing = sorted(set(cells) - set(libraries))
    if missing:
        raise BreakdownError(f"no library has the cells {', '.join(missing)}")
    return libraries


# BREAKDOWN
def clock_rate(table, sink):
    if len(sink["clocks"]) != 1 or sink["clocks"][0] not in table["clock"]:
        raise BreakdownError(f"{sink['pin']} has clocks {sink['clocks'] or 'none'}, not one")
    return table["clock"][sink["clocks"][0]]


def register_group(name):
    return BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", name))


def breakdown(table, macro_power):
    instances = table["instance"]
    sinks = table["sink"]
    energies = {}
    libraries = read_libraries(table["library"], sorted({sink["cell"] for sink in sinks} | set(macro_power)))
    for sink in sinks:
        key = (sink["cell"], sink["port"])
        if key not in energies:
            energies[key] = PinEnergy(libraries[sink["cell"]], *key)
        sink["rate"] = sink["density"] / clock_rate(table, sink)
        sink["mw"] = sink["density"] * energies[key].energy(sink["slews"], sink["duties"]) * 1e3
        sink["macro"] = sink["cell"] in macro_power
        if instances[sink["instance"]]["role"] != "register":
            raise BreakdownError(f"{sink['pin']} is a clock pin of a {instances[sink['instance']]['role']} cell")

    clock_part = defaultdict(float)
    reached = defaultdict(set)
    for sink in sinks:
        clock_part[sink["instance"]] += sink["mw"]
        reached[sink["instance"]].add(sink["port"])

    # Every clock pin of every macro must be a sink, or its power would pass for data pin power.
    for name, instance in instances.items():
        if instance["cell"] in macro_power:
            expected = clock_pins(libraries[instance["cell"]], instance["cell"])
            if reached[name] != expected:
                raise BreakdownError(f"{name}: clock pins reached {sorted(reached[name])}, "
                                     f"Liberty has {sorted(expected)}")

    classes = dict.fromkeys(CLASSES, 0.0)
    leakage = defaultdict(float)
    macros = defaultdict(lambda: defaultdict(float))
    for name, instance in instances.items():
        cell = instance["cell"]
        dynamic = instance["internal"] + instance["switching"]
        clock = clock_part.get(name, 0.0)
        if clock > instance["internal"] + CLASS_TOLERANCE_MW:
            raise BreakdownError(f"{name}: clock pins {clock:.4f} mW above its internal power "
                                 f"{instance['internal']:.4f} mW")
        if cell in macro_power:
            macro = macros[cell]
            macro["count"] += 1
            macro["clock"] += clock
            macro["other"] += dynamic - clock
            macro["leakage"] += instance["leakage"]
            classes["macros, assumed"] += macro_power[cell]
            classes["macros, clock pins"] += clock
            classes["macros, other pins"] += dynamic - clock
            leakage["macros"] += instance["leakage"]
            continue
        vt = VT_SUFFIX.search(cell)
        if not vt:
            raise BreakdownError(f"{name}: cell {cell} is neither a listed macro nor a standard cell")
        leakage[vt.group(1)] += instance["leakage"]
        if instance["role"] == "tree":
            classes["clock tree buffers"] += dynamic
        elif instance["role"] == "gate":
            classes["clock gates"] += dynamic
        elif instance["role"] == "register":
            classes["register clock pins"] += clock
            classes["registers otherwise"] += dynamic - clock
        else:
            classes["logic"] += dynamic
    classes["leakage"] = sum(leakage.values())
    missing = set(macro_power) - set(macros)
    if missing:
        raise BreakdownError(f"no instance of the macros {', '.join(sorted(missing))}")

    total = sum(instance["internal"] + instance["switching"] + instance["leakage"] for instance in instances.values())
    total += sum(macro_power[cell] * macro["count"] for cell, macro in macros.items())
    if abs(sum(classes.values()) - total) > CLASS_TOLERANCE_MW:
        raise BreakdownError(f"the classes add up to {sum(classes.values()):.4f} mW, not {total:.4f} mW")
    return {"classes": classes, "leakage": leakage, "macros": macros, "total": total}


# REPORT
def format_table(header, rows):
    rows = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    return ["  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                      for column, (value, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def mw(value):
    return f"{value:.2f}"


def report(table, result, macro_power, signoff, low_q, group_rows):
    instances = table["instance"]
    sinks = table["sink"]
    classes = result["classes"]
    lines = ["Power breakdown at TT in mode func (mW)", ""]
    for name in ("ODB", "SPEF", "ACTIVITY", "SDC"):
        lines.append(f"{name.lower():<9} {table['input'].get(name, 'not given')}")
    lines += ["", "Power per instance is the timer's, with the typical parasitics and the activity file. Clock pin "
              "power is the pin's density times its Liberty internal energy, interpolated at the pin's own rise "
              "and fall slew and, where the table has states, weighed by the duties of the pins that the states "
              "name. Every figure rests on the macros' typical views.", ""]

    # MACROS
    macros = result["macros"]
    rows = [[cell, int(macro["count"]), f"{macro_power[cell]:.2f}", mw(macro_power[cell] * macro["count"]),
             mw(macro["clock"]), mw(macro["other"]), mw(macro["leakage"]),
             mw(macro["clock"] + macro["other"] + macro["leakage"])] for cell, macro in sorted(macros.items())]
    rows.append(["total", int(sum(macro["count"] for macro in macros.values())), "",
                 mw(classes["macros, assumed"]), mw(classes["macros, clock pins"]), mw(classes["macros, other pins"]),
                 mw(result["leakage"]["macros"]), mw(classes["macros, clock pins"] + classes["macros, other pins"]
                                                     + result["leakage"]["macros"])])
    lines += ["1. Macros", ""]
    lines += format_table(["cell", "count", "each", "assumed", "clock pins", "other pins", "leakage", "library"],
                          rows)
    macro_sinks = sorted((sink for sink in sinks if sink["macro"]), key=lambda sink: sink["pin"])
    rows = [[sink["pin"], sink["cell"], sink["clocks"][0], f"{sink['rate']:.3f}", mw(sink["mw"])]
            for sink in macro_sinks]
    lines += ["", f"Macro clock pins ({len(macro_sinks)}), edge rate as a share of the clock's:", ""]
    lines += format_table(["pin", "cell", "clock", "rate", "mW"], rows)

    # CLOCK TREE
    tree = [instance for instance in instances.values() if instance["role"] == "tree"]
    gates = [instance for instance in instances.values() if instance["role"] == "gate"]
    rows = [[label, len(group), mw(sum(item["internal"] for item in group)),
             mw(sum(item["switching"] for item in group)), mw(sum(item["internal"] + item["switching"] for item in group))]
            for label, group in (("buffers, inverters, muxes", tree), ("clock gates", gates))]
    lines += ["", "2. Clock tree (its leakage is counted under 4)", ""]
    lines += format_table(["cells", "count", "internal", "switching", "total"], rows)

    # REGISTER CLOCK PINS
    register_sinks = [sink for sink in sinks if not sink["macro"]]
    gated = [sink for sink in register_sinks if sink["gate"]]
    lines += ["", "3. Register clock pins", ""]
    rows = []
    for clock in table["clock"]:
        for label, group in (("behind a gate", [sink for sink in gated if sink["clocks"] == [clock]]),
                             ("no gate", [sink for sink in register_sinks
                                          if not sink["gate"] and sink["clocks"] == [clock]])):
            if group:
                rows.append([clock, label, len(group), mw(sum(sink["mw"] for sink in group))])
    rows.append(["total", f"{len(gated)} behind a gate ({100 * len(gated) / len(register_sinks):.1f}%)",
                 len(register_sinks), mw(classes["register clock pins"])])
    lines += format_table(["clock", "pins", "count", "mW"], rows)
    spare = sum(1 for instance in instances.values() if instance["role"] == "register") - \
        len({sink["instance"] for sink in sinks})
    if spare:
        lines.append(f"Registers whose clock pin no clock reaches (spare flops), not counted: {spare}")

    # OTHER CELLS AND LEAKAGE
    lines += ["", "4. Registers otherwise, logic and leakage", ""]
    rows = [["registers otherwise", mw(classes["registers otherwise"])], ["logic", mw(classes["logic"])]]
    lines += format_table(["class", "mW"], rows)
    leakage = result["leakage"]
    lines.append("")
    rows = [[label, mw(leakage[key])] for label, key in
            (("LVT (_L)", "L"), ("SLVT (_SL)", "SL"), ("RVT (_R)", "R"), ("macros", "macros"))]
    rows.append(["total", mw(classes["leakage"])])
    lines += format_table(["leakage", "mW"], rows)

    # CLOCK GATES
    behind = defaultdict(lambda: [0, 0])
    for sink in sinks:
        behind[sink["gate"]][1 if sink["macro"] else 0] += 1
    rows = []
    for name, gate in sorted(table["gate"].items()):
        instance = instances[name]
        rows.append([name, gate["cell"], behind[name][0], behind[name][1], f"{gate['gclk'] / gate['clk']:.3f}",
                     mw(instance["internal"] + instance["switching"])])
    lines += ["", f"5. Clock gates ({len(rows)}), enable duty as GCLK density over CLK density", ""]
    lines += format_table(["gate", "cell", "registers", "macros", "duty", "mW"], rows)

    # REGISTER GROUPS CLOCKED EVERY CYCLE
    groups = defaultdict(list)
    for sink in register_sinks:
        if sink["rate"] >= EVERY_CYCLE:
            groups[register_group(sink["instance"])].append(sink)
    summary = []
    for name, members in groups.items():
        outputs = []
        for sink in members:
            output = instances[sink["instance"]]["output"]
            if output is None:
                raise BreakdownError(f"{sink['instance']} has no output density")
            outputs.append(output / clock_rate(table, sink))
        summary.append([name, len(members), members[0]["clocks"][0], sum(sink["mw"] for sink in members),
                        sum(outputs) / len(outputs)])
    summary.sort(key=lambda row: -row[3])
    rows = [[name, bits, clock, mw(power), f"{q_rate:.3f}"] for name, bits, clock, power, q_rate in summary]
    lines += ["", f"6. Register groups clocked every cycle (edge rate at least {EVERY_CYCLE} of the clock's), "
              f"by clock pin power, top {group_rows}", ""]
    lines += format_table(["group", "bits", "clock", "mW", "Q rate"], rows[:group_rows])
    lines.append(f"All {len(summary)} groups: {sum(row[1] for row in summary)} bits, "
                 f"{mw(sum(row[3] for row in summary))} mW on their clock pins")
    candidates = [row for row in rows if row[1] >= 32 and float(row[4]) <= low_q]
    lines += ["", f"Groups of 32 bits or more with a Q rate of at most {low_q}: {len(candidates)}", ""]
    if candidates:
        lines += format_table(["group", "bits", "clock", "mW", "Q rate"], candidates)
        lines.append(f"total {mw(sum(float(row[3]) for row in candidates))} mW")

    # TOTAL
    rows = [[label, mw(value)] for label, value in classes.items()]
    lines += ["", "7. Total", ""]
    lines += format_table(["class", "mW"], rows)
    lines.append(" + ".join(mw(value) for value in classes.values()) + f" = {mw(sum(classes.values()))}")
    lines.append(f"{'total':<22}  {mw(result['total']):>7}  (instance power plus the macros' assumed power)")
    if signoff:
        macro_total = classes["macros, assumed"] + classes["macros, clock pins"] + classes["macros, other pins"] + \
            result["leakage"]["macros"]
        lines += ["", f"Sign-off report {signoff['path']}:"]
        for label, figure, ours in (("power_mw", "power_mw", result["total"]),
                                    ("macro_power_mw", "macro_power_mw", macro_total)):
            lines.append(f"{label:<16} sign-off {signoff['figures'][figure]:.2f}, breakdown {ours:.2f}, "
                         f"difference {ours - signoff['figures'][figure]:+.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a routed database from the timer's table.")
    parser.add_argument("table", help="table written by power_breakdown.tcl")
    parser.add_argument("--macro-power", nargs="+", required=True, metavar="CELL MW",
                        help="assumed power of each macro cell, in mW an instance")
    parser.add_argument("--signoff-report", help="sign-off's report.json of the same run")
    parser.add_argument("--max-difference", type=float, default=0.5,
                        help="largest difference from sign-off's power_mw that the breakdown accepts, in mW")
    parser.add_argument("--low-q", type=float, default=0.1, help="Q rate under which a wide group is listed")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed")
    parser.add_argument("--output", help="report file; standard output without it")
    args = parser.parse_args()

    try:
        if len(args.macro_power) % 2:
            raise BreakdownError("--macro-power takes pairs of a cell and its mW")
        macro_power = {cell: float(value) for cell, value in zip(args.macro_power[::2], args.macro_power[1::2])}
        table = read_table(args.table)
        signoff = None
        if args.signoff_report:
            with open(args.signoff_report) as handle:
                signoff = json.load(handle)
            signoff["path"] = args.signoff_report
            for figure in ("power_mw", "macro_power_mw"):
                if not isinstance(signoff.get("figures", {}).get(figure), (int, float)):
                    raise BreakdownError(f"{args.signoff_report} has no figures.{figure}")
        result = breakdown(table, macro_power)
        lines = report(table, result, macro_power, signoff, args.low_q, args.groups)
        if signoff and abs(result["total"] - signoff["figures"]["power_mw"]) > args.max_difference:
            raise BreakdownError(f"the total {result['total']:.2f} mW is more than {args.max_difference} mW from "
                                 f"sign-off's power_mw {signoff['figures']['power_mw']:.2f}")
    except (BreakdownError, OSError, json.JSONDecodeError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 2
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
