#!/usr/bin/env python3
"""Replace the NETS entries of listed nets in one DEF with those of another."""

import argparse
import sys


def net_entries(path):
    """Yields (name, text) for each entry of the NETS section, and the lines
    around the section as (None, text)."""
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                yield None, line
                if stripped.startswith("NETS ") and stripped.endswith(";"):
                    inside = True
                continue
            if stripped == "END NETS":
                if entry:
                    raise SystemExit(f"{path}: NETS entry without its end: {entry[0].strip()}")
                inside = False
                yield None, line
                continue
            if not entry and not stripped.startswith("- "):
                raise SystemExit(f"{path}: unexpected line in NETS: {stripped}")
            entry.append(line)
            if stripped.endswith(";"):
                name = entry[0].split()[1]
                yield name, "".join(entry)
                entry = []
    if inside:
        raise SystemExit(f"{path}: NETS section does not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF whose other nets are kept")
    parser.add_argument("--routed", required=True, help="DEF that holds the listed nets' wires")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    routed = {}
    for name, text in net_entries(args.routed):
        if name in wanted:
            routed[name] = text
    missing = wanted - routed.keys()
    if missing:
        raise SystemExit(f"{args.routed}: {len(missing)} listed nets missing, such as {sorted(missing)[0]}")

    replaced = 0
    with open(args.out, "w") as out:
        for name, text in net_entries(args.base):
            if name in routed:
                out.write(routed[name])
                replaced += 1
            else:
                out.write(text)
    if replaced != len(wanted):
        raise SystemExit(f"{args.base}: {replaced} of {len(wanted)} listed nets found")
    print(f"def_splice: {replaced} nets taken from {args.routed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
