#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

import klayout.db as db

# Layers from the first metal up, by the names of the platform's layer
# properties. Every other layer, and any layer that the properties do not
# name, is taken as a base layer.
METAL_NAME = re.compile(r"^(M[1-9]|V[1-9]|Pad)$")


def layer_names(properties):
    names = {}
    text = open(properties).read()
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)[^<]*</name>", text):
        names[(int(match[1]), int(match[2]))] = match[3]
    if not names:
        raise ValueError(f"no layer names in {properties}")
    return names


def read(path, top_name):
    if not os.path.isfile(path):
        raise ValueError(f"no stream file {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path} has no cell {top_name}")
    return layout, top


def subtree_layers(layout, cell, memo):
    """The layers that a cell or anything below it draws on."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    layers = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        layers |= subtree_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = layers
    return layers


def compare(base_path, new_path, top_name):
    base, base_top = read(base_path, top_name)
    new, new_top = read(new_path, top_name)
    if abs(base.dbu - new.dbu) > 1e-12:
        raise ValueError(f"the database units differ: {base.dbu} and {new.dbu} um")
    differing = defaultdict(list)
    layers = set()
    for layout in (base, new):
        layers |= {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}

    # The cells are matched by name and compared shape by shape and place by
    # place. A placed cell that only one layout has changes every layer that
    # it draws on.
    diff = db.LayoutDiff()
    where = {"cell": top_name, "layer": None}
    memo = {"base": {}, "new": {}}

    def begin_cell(base_cell, new_cell):
        where["cell"] = (base_cell or new_cell).name

    def begin_layer(info, base_index, new_index):
        where["layer"] = (info.layer, info.datatype)

    def shapes(side):
        def record(shape, property_id):
            differing[where["layer"]].append(f"{where['cell']} has {shape} only in the {side} layout")
        return record

    def placed(side, layout):
        def record(array, property_id):
            child = layout.cell(array.cell_index)
            for layer in subtree_layers(layout, child, memo[side]):
                differing[layer].append(f"{where['cell']} places {child.name} at {array.trans.to_dtype(layout.dbu)} um only in the {side} layout")
        return record

    def cell_only(side, layout):
        def record(cell):
            for layer in subtree_layers(layout, cell, memo[side]):
                differing[layer].append(f"cell {cell.name} is only in the {side} layout")
        return record

    def layer_only(side):
        def record(info):
            differing[(info.layer, info.datatype)].append(f"{where['cell']} draws this layer only in the {side} layout")
        return record

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", shapes("base"))
        setattr(diff, f"on_{kind}_in_b_only", shapes("new"))
    diff.on_instance_in_a_only = placed("base", base)
    diff.on_instance_in_b_only = placed("new", new)
    diff.on_cell_in_a_only = cell_only("base", base)
    diff.on_cell_in_b_only = cell_only("new", new)
    diff.on_layer_in_a_only = layer_only("base")
    diff.on_layer_in_b_only = layer_only("new")

    diff.compare(base_top, new_top, db.LayoutDiff.Verbose)
    return sorted(layers | set(differing)), differing


def main():
    parser = argparse.ArgumentParser(description="Compare two stream files layer by layer for a metal-only change.")
    parser.add_argument("--base", required=True, help="the released layout")
    parser.add_argument("--new", required=True, help="the changed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--properties", required=True, help="the platform's KLayout layer properties")
    parser.add_argument("--base-name", default="the base")
    args = parser.parse_args()

    try:
        names = layer_names(args.properties)
        layers, differing = compare(args.base, args.new, args.top)
    except (ValueError, RuntimeError) as error:
        sys.exit(f"MASKS FAIL: {error}")

    base_faults = 0
    print(f"{'layer':<10} {'name':<10} {'kind':<6} result")
    for layer in layers:
        name = names.get(layer, "unnamed")
        kind = "metal" if METAL_NAME.match(name) else "base"
        result = "differs" if layer in differing else "equal"
        print(f"{layer[0]:>4}/{layer[1]:<5} {name:<10} {kind:<6} {result}")
        if layer in differing and kind == "base":
            base_faults += 1
            for reason in differing[layer][:5]:
                print(f"  {reason}")
            if len(differing[layer]) > 5:
                print(f"  and {len(differing[layer]) - 5} more")
    changed = sorted({names.get(layer, f"{layer[0]}/{layer[1]}") for layer in differing})
    print(f"masks: layers that differ from {args.base_name}: {', '.join(changed) if changed else 'none'}")
    if base_faults:
        sys.exit(f"MASKS FAIL: {base_faults} layers below the first metal differ from {args.base_name}")
    print(f"MASKS PASS: every layer below the first metal equals {args.base_name}'s")


if __name__ == "__main__":
    main()
