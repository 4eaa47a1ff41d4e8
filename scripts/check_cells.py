#!/usr/bin/env python3
import argparse
import re
import sys

HOLD_AREA_LIMIT = 0.10        # hold buffers and delay cells, share of standard-cell area (below)
SLVT_LIMIT = 0.32             # SLVT cells, share of standard cells (at most)
HOLD_NAME = re.compile(r"^hold\d*")
DELAY_MASTER = re.compile(r"^(HB\d+xp\d+|DLY)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
STANDARD = ("cell", "spare")  # kinds that count as standard cells


def read_census(path):
    cells = []
    for number, line in enumerate(open(path), 1):
        fields = line.rsplit(None, 3)
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
        name, master, area, kind = fields
        if kind not in STANDARD + ("macro", "tap", "fill"):
            raise ValueError(f"{path}:{number}: unknown kind {kind}")
        cells.append((name, master, float(area), kind))
    if not cells:
        raise ValueError(f"{path}: no instances")
    return cells


def hold_area(cells):
    standard = [cell for cell in cells if cell[3] in STANDARD]
    total = sum(area for _, _, area, _ in standard)
    named = [cell for cell in standard if HOLD_NAME.match(cell[0]) and not DELAY_MASTER.match(cell[1])]
    delay = [cell for cell in standard if DELAY_MASTER.match(cell[1])]
    named_area = sum(area for _, _, area, _ in named)
    delay_area = sum(area for _, _, area, _ in delay)
    share = (named_area + delay_area) / total
    print(f"{'group':<28} {'cells':>7} {'area um2':>10} {'share':>7}")
    print(f"{'hold repair buffers':<28} {len(named):>7} {named_area:>10.2f} {100 * named_area / total:>6.2f}%")
    print(f"{'delay cells':<28} {len(delay):>7} {delay_area:>10.2f} {100 * delay_area / total:>6.2f}%")
    spares = [cell for cell in standard if cell[3] == "spare"]
    spare_area = sum(area for _, _, area, _ in spares)
    print(f"{'spare cells':<28} {len(spares):>7} {spare_area:>10.2f} {100 * spare_area / total:>6.2f}%")
    print(f"{'standard cells':<28} {len(standard):>7} {total:>10.2f} {100.0:>6.2f}%")
    if share < HOLD_AREA_LIMIT:
        print(f"HOLD AREA PASS: {100 * share:.2f}% of standard-cell area, limit under {100 * HOLD_AREA_LIMIT:.0f}%")
        return 0
    print(f"HOLD AREA FAIL: {100 * share:.2f}% of standard-cell area, limit under {100 * HOLD_AREA_LIMIT:.0f}%")
    return 1


def slvt_share(cells):
    standard = [cell for cell in cells if cell[3] in STANDARD]
    counts = {"R": 0, "L": 0, "SL": 0}
    spares = dict(counts)
    for name, master, _, kind in standard:
        match = FLAVOR.search(master)
        if not match:
            raise ValueError(f"{name}: master {master} has no threshold flavor")
        counts[match[1]] += 1
        if kind == "spare":
            spares[match[1]] += 1
    print(f"{'flavor':<8} {'cells':>7} {'share':>7} {'spares':>7}")
    for flavor, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{label:<8} {counts[flavor]:>7} {100 * counts[flavor] / len(standard):>6.2f}% {spares[flavor]:>7}")
    share = counts["SL"] / len(standard)
    if share <= SLVT_LIMIT:
        print(f"SLVT PASS: {100 * share:.2f}% of {len(standard)} cells, limit {100 * SLVT_LIMIT:.0f}%")
        return 0
    print(f"SLVT FAIL: {100 * share:.2f}% of {len(standard)} cells, limit {100 * SLVT_LIMIT:.0f}%")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--census", required=True)
    parser.add_argument("--check", required=True, choices=["hold-area", "slvt"])
    args = parser.parse_args()
    try:
        cells = read_census(args.census)
        if args.check == "hold-area":
            return hold_area(cells)
        return slvt_share(cells)
    except (OSError, ValueError) as error:
        label = "HOLD AREA" if args.check == "hold-area" else "SLVT"
        print(f"{label} FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
