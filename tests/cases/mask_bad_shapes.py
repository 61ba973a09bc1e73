import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS with one extra shape on Active and one on M3.")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="lpc")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)

# Both shapes sit in the notch, where no cell or route lies, so each one
# changes its layer's merged geometry.
extra = {(11, 0): db.DBox(200.0, 200.0, 200.5, 200.1),
         (30, 0): db.DBox(210.0, 210.0, 210.024, 212.0)}
for (layer, datatype), box in extra.items():
    top.shapes(layout.layer(layer, datatype)).insert(box)

layout.write(args.out)
print(f"mask_bad_shapes: wrote {args.out} with shapes on 11/0 (Active) and 30/0 (M3)")
