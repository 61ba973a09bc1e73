#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy of the scanned netlist with one chain broken on purpose.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=100)
parser.add_argument("--mode", choices=["swap", "skip"], default="swap",
                    help="swap two neighbours (length and parity stay) or bypass one flop")
args = parser.parse_args()

flops = []
current = -1
with open(args.chains) as handle:
    for line in handle:
        words = line.split()
        if words and words[0] == "chain":
            current = int(words[1])
        elif words and words[0] == "flop" and current == args.chain:
            flops.append(words[1])
if args.position + 2 >= len(flops) or args.position < 0:
    sys.exit(f"break_chain: chain {args.chain} has {len(flops)} flops, position {args.position} is out of reach")

text = open(args.netlist).read()


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance(name):
    pattern = re.compile(r"^\s*\w+\s+" + re.escape(verilog_name(name)) + r"\s*\((.*?)\);", re.S | re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"break_chain: {name} not found in {args.netlist}")
    return match


def pin(match, name):
    found = re.search(r"\." + name + r"\(([^()]*)\)", match.group(1))
    if not found:
        sys.exit(f"break_chain: no pin {name} on {match.group(0)[:60]}")
    return found.group(1).strip()


def rewire(name, pin_name, net):
    global text
    match = instance(name)
    body = re.sub(r"(\." + pin_name + r"\()[^()]*(\))", lambda m: m.group(1) + net + m.group(2), match.group(1), count=1)
    text = text[:match.start(1)] + body + text[match.end(1):]


first, second, third = flops[args.position:args.position + 3]
first_in = pin(instance(first), "SI")
first_out = pin(instance(first), "QN")
second_out = pin(instance(second), "QN")
if pin(instance(second), "SI") != first_out or pin(instance(third), "SI") != second_out:
    sys.exit("break_chain: a lockup latch or buffer stands between the chosen flops; pick another position")

if args.mode == "skip":
    rewire(third, "SI", first_out)
    print(f"break_chain: chain {args.chain} bypasses {second}")
else:
    rewire(first, "SI", second_out)
    rewire(second, "SI", first_in)
    rewire(third, "SI", first_out)
    print(f"break_chain: chain {args.chain} runs {second} before {first}")
with open(args.output, "w") as handle:
    handle.write(text)
