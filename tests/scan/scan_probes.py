#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Probe list of the scan chains for the shift testbench.")
parser.add_argument("--chains", required=True, help="chain list written by the stitch step")
parser.add_argument("--output", required=True)
parser.add_argument("--instance", default="dut")
args = parser.parse_args()

chains = []
declared = None
try:
    with open(args.chains) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chains" and len(words) == 4:
                declared = (int(words[1]), int(words[3]))
            elif words[0] == "chain" and len(words) == 6:
                chains.append({"index": int(words[1]), "input": words[2], "output": words[3],
                               "length": int(words[4]), "lockups": int(words[5]), "flops": []})
            elif words[0] == "flop" and len(words) == 3 and chains:
                chains[-1]["flops"].append(words[1])
            elif words[0] == "lockup" and len(words) == 3 and chains:
                pass
            else:
                sys.exit(f"scan_probes: {args.chains}:{number}: cannot read '{line.strip()}'")
except (OSError, ValueError) as error:
    sys.exit(f"scan_probes: {error}")

if declared is None or declared[0] != len(chains):
    sys.exit(f"scan_probes: {args.chains} declares {declared} but holds {len(chains)} chains")
for position, chain in enumerate(chains):
    if chain["index"] != position or chain["length"] != len(chain["flops"]):
        sys.exit(f"scan_probes: chain {chain['index']} lists {len(chain['flops'])} flops for {chain['length']}")
    if chain["input"] != f"scan_in[{position}]" or chain["output"] != f"scan_out[{position}]":
        sys.exit(f"scan_probes: chain {position} runs {chain['input']} to {chain['output']}")
total = sum(chain["length"] for chain in chains)
if total != declared[1]:
    sys.exit(f"scan_probes: {total} flops listed, {declared[1]} declared")


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"{args.instance}.{name}"
    return f"{args.instance}.\\{name} "


lines = [
    f"localparam int CHAINS = {len(chains)};",
    f"localparam int TOTAL = {total};",
    "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
]
offsets = []
offset = 0
for chain in chains:
    offsets.append(offset)
    offset += chain["length"]
lines.append("localparam int OFFSET [CHAINS] = '{" + ", ".join(map(str, offsets)) + "};")
lines.append("wire [TOTAL-1:0] probe;")
lines.append("string probe_name [TOTAL];")
index = 0
for chain in chains:
    for name in chain["flops"]:
        lines.append(f"assign probe[{index}] = {reference(name)}.QN;")
        index += 1
lines.append("initial begin")
index = 0
for chain in chains:
    for name in chain["flops"]:
        escaped = name.replace("\\", "\\\\").replace('"', '\\"')
        lines.append(f'  probe_name[{index}] = "{escaped}";')
        index += 1
lines.append("end")
with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"scan_probes: {len(chains)} chains, {total} flops -> {args.output}")
