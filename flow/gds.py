import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cells' GDS into one stream file.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    args = parser.parse_args()

    platform = os.environ["PLATFORM_DIR"]

    # READER OPTIONS
    # The layer map is the platform's. Its LEF paths are relative to the DEF's
    # folder, so every LEF is given here with its full path, or the vias of
    # the signal routes would be lost.
    technology = db.Technology()
    technology.load(f"{platform}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + sorted(
        glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
    ) + [f"{platform}/lef/{name}.lef" for name in ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The cells' abstract views from the LEF make way for their layouts, which
    # stay instances in the stream.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for stream in sorted(glob.glob(f"{platform}/gds/asap7sc7p5t_28_*_220121a.gds")):
        layout.read(stream)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # CHECKS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    faults = 0
    for cell in merged.each_cell():
        if cell.name != args.top and cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout and stays an empty cell")
            else:
                print(f"gds: {cell.name} has no layout")
                faults += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is placed nowhere")
            faults += 1
    if faults:
        sys.exit(f"gds: {faults} fault(s), nothing written")

    merged.write(args.output)
    print(f"gds: wrote {args.output} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
