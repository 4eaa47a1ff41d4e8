#!/usr/bin/env python3
import argparse
import re
import sys

ROW = re.compile(r"^(?P<label>.+?)\s+(?P<cells>[\d,]+)\s+(?P<flops>[\d,]+)\s+(?P<macros>\d+)$")
INSTANCES = re.compile(r"^(?P<unit>.+) \(x(?P<count>\d+)\)$")


def read_census(path):
    units = {}
    total = None
    with open(path) as census:
        lines = [line.rstrip() for line in census if line.strip()]
    if not lines or lines[0].split()[:1] != ["unit"]:
        sys.exit(f"unit_compare: {path} is not a unit census")
    for line in lines[1:]:
        match = ROW.match(line)
        if not match:
            break
        figures = [int(match.group(key).replace(",", "")) for key in ("cells", "flops", "macros")]
        label = match.group("label")
        if label == "total":
            total = figures
            break
        instances = INSTANCES.match(label)
        unit, count = (instances.group("unit"), int(instances.group("count"))) if instances else (label, 1)
        units[unit] = (count, *figures)
    if total is None:
        sys.exit(f"unit_compare: {path} has no total row")
    sums = [sum(row[index] for row in units.values()) for index in (1, 2, 3)]
    if sums != total:
        sys.exit(f"unit_compare: the units of {path} add up to {sums}, its total row says {total}")
    return units, total


def named_file(text):
    name, separator, path = text.partition("=")
    if not separator or not name or not path:
        raise argparse.ArgumentTypeError(f"expected NAME=FILE, got {text}")
    return name, path


def number(value):
    return "--" if value is None else f"{value:,}"


def difference(before, after):
    if before is None or after is None:
        return "--"
    return f"{after - before:+,}" if after != before else "0"


def main():
    parser = argparse.ArgumentParser(description="Cells and flops per unit of two unit censuses, side by side.")
    parser.add_argument("--before", type=named_file, required=True, help="release name and census, as 4.1=FILE")
    parser.add_argument("--after", type=named_file, required=True, help="release name and census, as 5.0=FILE")
    parser.add_argument("--commit", required=True, help="commit of the earlier release")
    arguments = parser.parse_args()

    before_name, before_path = arguments.before
    after_name, after_path = arguments.after
    before, before_total = read_census(before_path)
    after, after_total = read_census(after_path)

    order = sorted(after, key=lambda unit: -after[unit][1])
    order += sorted((unit for unit in before if unit not in after), key=lambda unit: -before[unit][1])
    rows = []
    for unit in order:
        old = before.get(unit)
        new = after.get(unit)
        count = (new or old)[0]
        label = f"``{unit}``" if re.fullmatch(r"\w+", unit) else unit
        if count > 1:
            label += f" (x{count})"
        old_cells, old_flops = (old[1], old[2]) if old else (None, None)
        new_cells, new_flops = (new[1], new[2]) if new else (None, None)
        rows.append([label, number(old_cells), number(new_cells), difference(old_cells, new_cells),
                     number(old_flops), number(new_flops), difference(old_flops, new_flops)])
    rows.append(["total", number(before_total[0]), number(after_total[0]), difference(before_total[0], after_total[0]),
                 number(before_total[1]), number(after_total[1]), difference(before_total[1], after_total[1])])

    header = ["Unit", f"Cells {before_name}", f"Cells {after_name}", "Difference",
              f"Flops {before_name}", f"Flops {after_name}", "Difference"]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    title = f"Cells by unit, releases {before_name} and {after_name}"
    print(title)
    print("=" * len(title))
    print()
    print("Both netlists are synthesized with the unit borders kept and with the same")
    print(f"script, the current one. Release {before_name} is taken from commit {arguments.commit}.")
    print("Wrappers count in the unit that holds them, and macros are not counted as")
    print(f"cells ({before_total[2]} in release {before_name}, {after_total[2]} in release {after_name}).")
    print("A unit whose RTL is the same in both releases can still move by a few")
    print("percent, because synthesis draws the cells anew when any part of the text")
    print("changes.")
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)


if __name__ == "__main__":
    main()
