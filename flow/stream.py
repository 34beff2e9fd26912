# GDS stream of a routed partition

import glob
import os
import sys

import klayout.db as db


def main():
    def_path, gds_path, top = sys.argv[1:4]
    platform = os.environ["PLATFORM_DIR"]

    # Take the layer map and reader settings from the platform's technology
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # Name every LEF by its full path, because the technology's paths count from
    # the DEF's folder and a missed via LEF drops the vias with only a warning
    lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
        [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] + \
        [os.path.join(platform, "lef", f"{memory}.lef") for memory in ("fakeram_256x128", "fakeram_256x64")]
    lefdef.read_lef_with_def = False

    # Take each cell's layout from the kit's GDS, by the LEF's FOREIGN name
    cell_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    lefdef.macro_layout_files = cell_files
    lefdef.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(def_path, options)
    print(f"stream: {def_path} read, {layout.cells()} cells, kit cells from {len(cell_files)} files", flush=True)

    # Check the top cell and the cells that have no layout
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"stream: no top cell {top} in {def_path}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        sys.exit(f"stream: top cells {tops}, expected {top} alone")
    empty = sorted({layout.cell(index).name for index in top_cell.each_child_cell()
                    if layout.cell(index).is_empty()})
    print(f"stream: cells without shapes: {' '.join(empty) or 'none'}", flush=True)
    unexpected = [name for name in empty if not name.startswith("fakeram_")]
    if unexpected:
        sys.exit(f"stream: no layout for {' '.join(unexpected)}")

    layout.write(gds_path)
    print(f"stream: {gds_path} written", flush=True)


if __name__ == "__main__":
    main()
