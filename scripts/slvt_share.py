#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}


class ParseError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def def_masters(path):
    with open_text(path) as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ParseError("no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ParseError(f"unparsed component: {' '.join(words[:6])}")
        masters.append(words[2])
    if len(masters) != declared:
        raise ParseError(f"COMPONENTS says {declared}, found {len(masters)}")
    return Counter(masters)


def verilog_modules(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for body in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name = body.group(1)
        statements = body.group(2).split(";")
        cells = Counter()
        for statement in statements[1:]:
            words = statement.split()
            if not words or words[0] in DECLARATIONS:
                continue
            match = re.match(r"\s*([\w$]+)\s*(#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
            if not match:
                raise ParseError(f"unparsed statement in {name}: {' '.join(words[:6])}")
            cells[match.group(1)] += 1
        modules[name] = cells
    if not modules:
        raise ParseError("no module")
    return modules


def flatten(modules, top):
    total = Counter()
    for master, count in modules[top].items():
        if master in modules:
            for leaf, leaf_count in flatten(modules, master).items():
                total[leaf] += leaf_count * count
        else:
            total[master] += count
    return total


def netlist_masters(path, top):
    modules = verilog_modules(path)
    if top is None:
        used = {master for cells in modules.values() for master in cells}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise ParseError(f"cannot tell the top module among {sorted(roots)}; give --top")
        top = roots[0]
    if top not in modules:
        raise ParseError(f"no module {top}")
    return flatten(modules, top)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard-cell instances")
    parser.add_argument("design", help="netlist (.v) or DEF (.def), optionally gzipped")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    parser.add_argument("--max", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        if re.search(r"\.def(\.gz)?$", args.design):
            masters = def_masters(args.design)
        else:
            masters = netlist_masters(args.design, args.top)
    except (OSError, ParseError) as error:
        print(f"slvt_share: {args.design}: {error}", file=sys.stderr)
        return 2

    by_vt = Counter()
    macros = 0
    physical = 0
    for master, count in masters.items():
        if MACRO.match(master):
            macros += count
            continue
        vt = VT_SUFFIX.search(master)
        if not vt:
            print(f"slvt_share: {args.design}: cell {master} is neither a kit cell nor a macro", file=sys.stderr)
            return 2
        if PHYSICAL.match(master):
            physical += count
            continue
        by_vt[VT_NAMES[vt.group(1)]] += count

    logic = sum(by_vt.values())
    if logic == 0:
        print(f"slvt_share: {args.design}: no standard-cell instances", file=sys.stderr)
        return 2

    share = 100.0 * by_vt["SLVT"] / logic
    print(f"{'Vt':<6} {'instances':>10} {'share':>8}")
    for vt in ("SLVT", "LVT", "RVT", "SRAM"):
        print(f"{vt:<6} {by_vt[vt]:>10} {100.0 * by_vt[vt] / logic:>7.2f}%")
    print(f"{'total':<6} {logic:>10}")
    print(f"left out: {macros} macros, {physical} tap, fill and decap cells")
    verdict = "PASS" if share <= args.max else "FAIL"
    print(f"{verdict} slvt_share {share:.2f}% (at most {args.max:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
