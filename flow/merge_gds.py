import argparse
import re
import sys

import klayout.db as db


def count_shapes(layout, top, layer_name, layer_map):
    layer, datatype = layer_map[layer_name]
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out with the kit's cell layouts.")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file names its LEF by a path from the DEF's folder. The
    # LEF files are given here by full path, or the vias would be lost.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Each cell of the DEF is an empty frame until its layout is read in.
    for gds in args.gds:
        layout.read(gds)

    used = set(top.called_cells())
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_cells() == 0:
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(empty)))

    # Signal wires need vias on every cut layer up to M7, and the grid on
    # those above.
    layer_map = {"V%d" % level: via for level, via in
                 zip(range(1, 9), [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)])}
    missing = [name for name in layer_map if count_shapes(layout, top, name, layer_map) == 0]
    if missing:
        sys.exit("merge_gds: no shapes on " + ", ".join(missing))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print("merge_gds: wrote %s, top cell %s, %d cells" % (args.out, top.name, len(used) + 1))


if __name__ == "__main__":
    main()
