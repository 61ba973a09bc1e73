#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Cell models of every threshold flavour for the scan shift simulation.")
parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
parser.add_argument("--output", required=True)
parser.add_argument("--clock-to-q", default="0.02", help="output delay of registers and latches in ns")
args = parser.parse_args()

source = pathlib.Path(args.platform) / "verilog" / "stdcell"
files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v")) + [source / "empty.v"]
missing = [str(path) for path in files if not path.is_file()]
if len(files) < 6 or missing:
    sys.exit(f"cell_models: kit models missing in {source}: {missing}")

block = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)
primitives = {}
modules = {}
for path in files:
    for match in block.finditer(path.read_text()):
        kind, name = match.group(1), match.group(2)
        if kind == "primitive":
            primitives.setdefault(name, match.group(0))
        else:
            modules.setdefault(name, match.group(0))
if "SDFHx1_ASAP7_75t_R" not in modules or "DLLx1_ASAP7_75t_R" not in modules:
    sys.exit("cell_models: scan flop or latch model not found")

# The kit's models read delayed_* copies of their inputs that only the
# timing checks drive, so the checks are dropped and the copies assigned.
def simplify(text):
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", text)
    ports = {port.strip() for port in header.group(1).split(",")} if header else set()
    copies = sorted(set(re.findall(r"\bdelayed_(\w+)\b", text)) & ports)
    assigns = "".join(f"\tassign delayed_{port} = {port};\n" for port in copies)
    return re.sub(r"\bendmodule\s*$", assigns + "endmodule", text)

# Registers and latches get a small clock-to-output delay, because clock
# buffers and gates add delta cycles that would otherwise let data race
# through two stages in one edge.
def delay_outputs(text):
    if not re.search(r"\baltos_(dff|latch)", text):
        return text
    return re.sub(r"^(\s*)buf \((Q|QN), ", rf"\1buf #({args.clock_to_q}) (\2, ", text, flags=re.M)

out = ["`timescale 1ns/10ps"]
out += primitives.values()
for flavour in ("R", "L", "SL"):
    for name, text in modules.items():
        renamed = text.replace(name, re.sub(r"_R$", "_" + flavour, name), 1)
        out.append(delay_outputs(simplify(renamed)))
pathlib.Path(args.output).write_text("\n\n".join(out) + "\n")
print(f"cell_models: {len(modules)} cells in 3 flavours, {len(primitives)} primitives -> {args.output}")
