# GDS of the top with the partitions merged in

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", default="mullano_pnc")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--blocks", nargs="+", required=True)
    args = parser.parse_args()

    # Take the layer map and reader settings from the platform's technology, and name every
    # LEF and GDS by its absolute path, because the reader counts paths from the DEF's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False

    # Take each cell's and each partition's layout from its GDS, by the LEF's FOREIGN name
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    lefdef.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_path, options)
    print(f"gds: {args.def_path} read with {len(args.gds)} layouts, {layout.cells()} cells", flush=True)

    # Check the top cell, that every partition came with its layout, and that only the
    # memories inside the partitions are left without shapes
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds: top cells {tops}, expected {args.top} alone")
    top = layout.cell(args.top)
    children = {layout.cell(index).name: layout.cell(index) for index in top.each_child_cell()}
    for block in args.blocks:
        if block not in children:
            sys.exit(f"gds: no partition {block} under {args.top}")
        shapes = sum(children[block].shapes(layer).size() for layer in layout.layer_indexes())
        if shapes == 0 and children[block].child_cells() == 0:
            sys.exit(f"gds: partition {block} has no layout")
        print(f"gds: {block} with {children[block].child_cells()} child cells", flush=True)
    empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
    print(f"gds: cells without shapes: {' '.join(empty) or 'none'}", flush=True)
    unexpected = [name for name in empty if not name.startswith("fakeram_")]
    if unexpected:
        sys.exit(f"gds: no layout for {' '.join(unexpected)}")

    layout.write(args.out)
    print(f"gds: {args.out} written", flush=True)


if __name__ == "__main__":
    main()
