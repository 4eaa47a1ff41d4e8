#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_abstract_pins import BUS_BIT, EDGES, LefError, edge_rows, read_abstract, text  # noqa: E402


def bit_of(name):
    match = BUS_BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def extends(group, place, name):
    bus, index = bit_of(name)
    last_place, last_name = group[-1]
    last_bus, last_index = bit_of(last_name)
    if index is None or last_index is None or bus != last_bus or abs(index - last_index) != 1:
        return False
    if len(group) == 1:
        return True
    before_place, before_name = group[-2]
    return index - last_index == last_index - bit_of(before_name)[1] and place - last_place == last_place - before_place


# Runs of one bus with the index stepping by one at a single pitch
def groups_of(row):
    groups = []
    for place, name in row:
        if groups and extends(groups[-1], place, name):
            groups[-1].append((place, name))
        else:
            groups.append([(place, name)])
    return groups


def label(group):
    if len(group) == 1:
        return group[0][1]
    bus, first = bit_of(group[0][1])
    return f"{bus}[{first}:{bit_of(group[-1][1])[1]}]"


def signed(value):
    return f"{float(value):+.3f}"


def shift_of(group, places):
    first, last = group[0], group[-1]
    if first[1] not in places or last[1] not in places:
        return "new"
    shifts = {first[0] - places[first[1]], last[0] - places[last[1]]}
    if len(shifts) == 1:
        return signed(shifts.pop())
    return f"{signed(first[0] - places[first[1]])} to {signed(last[0] - places[last[1]])}"


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a block abstract in reStructuredText.")
    parser.add_argument("abstract")
    parser.add_argument("--reference")
    parser.add_argument("--reference-name", default="the reference")
    args = parser.parse_args()

    try:
        abstract = read_abstract(args.abstract)
        reference = read_abstract(args.reference) if args.reference else None
    except LefError as error:
        print(f"pin_table: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    rows = edge_rows(abstract)
    placed = sum(len(rows[edge]) for edge in EDGES)
    signals = [pin for pin in abstract.pins.values() if pin.use not in ("POWER", "GROUND")]
    if placed != len(signals):
        print(f"pin_table: {len(signals) - placed} signal pins of {args.abstract} are not one shape on one die edge", file=sys.stderr)
        return 1
    reference_places = {}
    if reference:
        reference_rows = edge_rows(reference)
        reference_places = {edge: {name: place for place, name in reference_rows[edge]} for edge in EDGES}

    print(f".. Written by scripts/pin_table.py from {args.abstract}, not by hand.")
    print()
    area = abstract.width * abstract.height
    size = f"The die is {text(abstract.width)} x {text(abstract.height)} um ({float(area):,.1f} um2)"
    if reference:
        size += f", where {args.reference_name} has {text(reference.width)} x {text(reference.height)} um"
    print(size + ".")
    print("Positions are pin centres in um from the die's lower left corner, x on the north and south")
    print("edges and y on the west and east edges. A group is a single pin or a run of one bus at one pitch,")
    print("and groups are listed in order along the edge.")
    if reference:
        print(f"The shift is the move of the group's first and last pin against {args.reference_name}.")

    for edge in EDGES:
        columns = ["Group", "Pins", "Layer", "First", "Last", "Pitch"] + (["Shift"] if reference else [])
        lines = [columns]
        for group in groups_of(rows[edge]):
            pitch = text(group[1][0] - group[0][0]) if len(group) > 1 else ""
            cells = [f"``{label(group)}``", str(len(group)), abstract.pins[group[0][1]].shapes[0][0],
                     text(group[0][0]), text(group[-1][0]), pitch]
            if reference:
                cells.append(shift_of(group, reference_places[edge]))
            lines.append(cells)
        widths = [max(len(line[column]) for line in lines) for column in range(len(columns))]
        rule = "   " + "  ".join("=" * width for width in widths)
        print()
        print(f".. table:: {edge.capitalize()} edge, {len(rows[edge])} pins")
        print()
        print(rule)
        for number, line in enumerate(lines):
            print(("   " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths))).rstrip())
            if number == 0:
                print(rule)
        print(rule)

    supplies = [pin for pin in abstract.pins.values() if pin.use in ("POWER", "GROUND")]
    if supplies:
        print()
        described = [f"``{pin.name}`` on {', '.join(sorted({shape[0] for shape in pin.shapes}))} in {len(pin.shapes)} shapes"
                     for pin in supplies]
        print(f"The supply pins are {' and '.join(described)}.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
