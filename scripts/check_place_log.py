#!/usr/bin/env python3
import argparse
import re
import sys

# Messages of the timer when a constraint names nothing.
UNMATCHED = {
    "STA-0138", "STA-0349", "STA-0351", "STA-0354", "STA-0361", "STA-0363", "STA-0366",
    "STA-0374", "STA-0453", "STA-0471", "STA-0472", "STA-0473", "STA-7606", "STA-9730", "STA-9736",
}
MESSAGE = re.compile(r"^\[(INFO|WARNING|ERROR|CRITICAL)\s+([A-Z]+-\d+)\]\s*(.*)")
SECTIONS = ["sdc", "check_setup", "macros", "supply", "end"]
MACRO = re.compile(r"^MACRO (\S+) (\S+) (\S+) (\S+) inside=([01]) on_grid=([01]) overlaps=(\d+)$")
MACRO_STATUS = {"FIRM", "LOCKED", "COVER"}


def scan_messages(path, lines, faults):
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        message = MESSAGE.match(line)
        if message:
            level, code, text = message.groups()
            if code in UNMATCHED:
                faults.append(f"{where}: constraint matches nothing: {code} {text}")
            elif level not in ("INFO", "WARNING"):
                faults.append(f"{where}: {level} {code} {text}")


def check_report(path, lines, faults):
    section = None
    seen = []
    endpoints = None
    macros = 0
    supply = None
    grids = 0
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        header = re.match(r"^== (\S+)", line)
        if header:
            section = header.group(1)
            if section not in SECTIONS:
                faults.append(f"{where}: unknown section {section}")
            seen.append(section)
            continue
        if section == "check_setup":
            count = re.match(r"^ENDPOINTS unconstrained=(\d+) bounded=(\d+)$", line)
            if count:
                endpoints = int(count.group(1))
            elif line.startswith("UNCONSTRAINED "):
                faults.append(f"{where}: unconstrained endpoint {line.split()[1]}")
            elif not line.startswith("BOUNDED ") and not MESSAGE.match(line):
                faults.append(f"{where}: unparsed line in check_setup: {line}")
        elif section == "macros":
            macro = MACRO.match(line)
            if not macro:
                faults.append(f"{where}: unparsed line in macros: {line}")
                continue
            macros += 1
            name, master, status, orient, inside, on_grid, overlaps = macro.groups()
            if status not in MACRO_STATUS:
                faults.append(f"{where}: macro {name} is {status}, not fixed")
            if inside != "1":
                faults.append(f"{where}: macro {name} lies outside the die")
            if on_grid != "1":
                faults.append(f"{where}: macro {name} is off the manufacturing grid")
            if overlaps != "0":
                faults.append(f"{where}: macro {name} overlaps {overlaps} other macros")
        elif section == "supply":
            if line.startswith("UNCONNECTED "):
                continue
            count = re.match(r"^SUPPLY unconnected=(\d+)$", line)
            grid = re.match(r"^GRID (\S+) (connected|failed: .*)$", line)
            if count:
                supply = int(count.group(1))
                if supply:
                    faults.append(f"{where}: {supply} supply pins are not on a supply net")
            elif grid:
                grids += 1
                if grid.group(2) != "connected":
                    faults.append(f"{where}: supply net {grid.group(1)} {grid.group(2)}")
            elif not MESSAGE.match(line):
                faults.append(f"{where}: unparsed line in supply: {line}")
        elif section == "end" and line.strip():
            faults.append(f"{where}: text after the end: {line}")
    if seen != SECTIONS:
        faults.append(f"{path}: sections {seen}, expected {SECTIONS}")
    if endpoints is None:
        faults.append(f"{path}: no count of unconstrained endpoints")
    if macros == 0:
        faults.append(f"{path}: no macro is listed")
    if supply is None or grids == 0:
        faults.append(f"{path}: no supply result")
    return macros


def main():
    parser = argparse.ArgumentParser(description="Faults in the logs and reports of the flow up to global placement")
    parser.add_argument("--report", action="append", default=[], help="a report of place_report.tcl")
    parser.add_argument("--macros", type=int, help="number of macros that the design holds")
    parser.add_argument("logs", nargs="*", help="logs of the flow's steps")
    args = parser.parse_args()
    if not args.report:
        parser.error("give at least one --report")

    faults = []
    for path in args.report + args.logs:
        try:
            with open(path, errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            faults.append(f"{path}: {error.strerror}")
            continue
        if not lines:
            faults.append(f"{path}: empty")
            continue
        scan_messages(path, lines, faults)
        if path in args.report:
            macros = check_report(path, lines, faults)
            if args.macros is not None and macros != args.macros:
                faults.append(f"{path}: {macros} macros listed, the design holds {args.macros}")

    for fault in faults:
        print(f"FAULT {fault}")
    checked = len(args.report) + len(args.logs)
    if faults:
        print(f"FAIL check_place_log: {len(faults)} faults in {checked} files")
        return 1
    print(f"PASS check_place_log: {checked} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
