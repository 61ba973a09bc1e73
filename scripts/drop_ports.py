#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with some ports turned into inner wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="port to take off the top module")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"drop_ports: {args.netlist}: {error.strerror}", file=sys.stderr)
        return 2

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        print(f"drop_ports: {args.netlist}: no module {args.top}", file=sys.stderr)
        return 2
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in args.port]
    missing = [port for port in args.port if port not in ports]
    if missing:
        print(f"drop_ports: {args.netlist}: {args.top} has no port {' '.join(missing)}", file=sys.stderr)
        return 2
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    for port in args.port:
        declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3)}{port};", body)
        if count != 1:
            print(f"drop_ports: {args.netlist}: {count} declarations of {port}", file=sys.stderr)
            return 2

    new_header = f"module {args.top} ({', '.join(kept)});"
    result = text[:header.start()] + new_header + body + text[body_end:]
    with open(args.output, "w") as handle:
        handle.write(result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
