#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# A bad layout for the mask comparison: one standard cell moved by a site,
# or two cells of different kinds swapped in place.
SITE = 0.054


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["move", "swap"])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="dmu")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"damage: no cell {args.top} in {args.input}")

    found = {}
    for instance in top.each_inst():
        name = instance.cell.name
        for prefix in ("NAND2x1_", "NOR2x1_"):
            if name.startswith(prefix) and prefix not in found:
                found[prefix] = instance
    if len(found) < 2:
        sys.exit("damage: the layout has no NAND2x1 and NOR2x1 to damage")

    nand, nor = found["NAND2x1_"], found["NOR2x1_"]
    if args.case == "move":
        nand.transform(db.Trans(int(round(SITE / layout.dbu)), 0))
        print(f"damage: {nand.cell.name} moved by {SITE} um")
    else:
        nand_cell, nor_cell = nand.cell_index, nor.cell_index
        nand.cell_index = nor_cell
        nor.cell_index = nand_cell
        print(f"damage: {layout.cell(nand_cell).name} and {layout.cell(nor_cell).name} swapped in place")
    layout.write(args.output)


if __name__ == "__main__":
    main()
