import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS with one box of the top cell moved on one layer.")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="lpc")
parser.add_argument("--layer", required=True, metavar="L/D")
parser.add_argument("--dx", type=float, default=0.036, help="move in um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
layer, datatype = (int(value) for value in args.layer.split("/"))
shapes = top.shapes(layout.layer(layer, datatype))

# The lowest, leftmost box of the top cell is taken, so each run moves the same one.
boxes = [shape for shape in shapes.each() if shape.is_box()]
if not boxes:
    sys.exit(f"gds_move_shape: {args.gds} has no box on {args.layer} in {args.top}")
shape = min(boxes, key=lambda item: (item.box.left, item.box.bottom, item.box.right, item.box.top))
before = shape.dbox
shape.transform(db.DTrans(db.DVector(args.dx, 0)))

layout.write(args.out)
print(f"gds_move_shape: wrote {args.out} with the box {before} on {args.layer} moved by {args.dx} um to {shape.dbox}")
