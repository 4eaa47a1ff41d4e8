#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_cells import DELAY_MASTER, HOLD_AREA_LIMIT, HOLD_NAME, STANDARD, read_census

CLASSES = [("core_to_half", "core to half"), ("macro_pins", "macro pins"), ("scan_stitches", "scan stitches")]
STITCH_KINDS = [("head", "chain head"), ("latch_in", "into latch"), ("latch_out", "out of latch")]
HOLD_LINE = re.compile(r"HOLD (\w+) endpoints (\d+) violations (\d+) worst (\S+) cells (\d+) area (\S+) at (\S+)$")
STITCH_LINE = re.compile(r"STITCH (\w+) (\S+) from (\S+) slack (\S+)$")


def signoff_hold(path):
    """Hold slack in ps of each endpoint and startpoint in a sign-off
    sta.tsv, whose slack lines give seconds in ns."""
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 7 and fields[:3] == ["slack", "min", "hold"]:
            slacks[fields[5], fields[6]] = 1000 * float(fields[4])
    if not slacks:
        raise ValueError(f"{path}: no hold slack lines")
    return slacks


def print_stitches(stitches, reference):
    if not stitches:
        return
    rows = [row for kind, _ in STITCH_KINDS for row in stitches.get(kind, [])]
    end_width = max(len(endpoint) for endpoint, _, _ in rows)
    start_width = max(len(startpoint) for _, startpoint, _ in rows)
    header = f"  {'stitch':<13} {'endpoint':<{end_width}} {'startpoint':<{start_width}} {'slack ps':>9}"
    if reference is not None:
        header += f" {'sign-off':>9} {'difference':>10}"
    print("watched scan stitches at FF in shift:")
    print(header)
    for kind, label in STITCH_KINDS:
        for endpoint, startpoint, slack in stitches.get(kind, []):
            text = f"  {label:<13} {endpoint:<{end_width}} {startpoint:<{start_width}} {slack:>9.1f}"
            if reference is not None:
                other = reference.get((endpoint, startpoint))
                text += f" {other:>9.1f} {slack - other:>+10.1f}" if other is not None else f" {'-':>9} {'-':>10}"
            print(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--census", required=True)
    parser.add_argument("--signoff-tsv", help="sign-off's sta.tsv of shift at FF, to print beside the stitches")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    problems = []
    rows = {}
    stitches = {}
    for log in args.logs:
        for line in Path(log).read_text().splitlines():
            if line.startswith("HOLD "):
                match = HOLD_LINE.match(line)
                if not match:
                    problems.append(f"{log}: unparsed line: {line}")
                    continue
                rows[match[1]] = (int(match[2]), int(match[3]), match[4], int(match[5]), float(match[6]), match[7])
            elif line.startswith("STITCH "):
                match = STITCH_LINE.match(line)
                if not match:
                    problems.append(f"{log}: unparsed line: {line}")
                    continue
                stitches.setdefault(match[1], []).append((match[2], match[3], float(match[4])))

    standard_area = 0.0
    hold_cells = []
    try:
        census = read_census(args.census)
        standard = [cell for cell in census if cell[3] in STANDARD]
        standard_area = sum(area for _, _, area, _ in standard)
        hold_cells = [cell for cell in standard if HOLD_NAME.match(cell[0]) or DELAY_MASTER.match(cell[1])]
    except (OSError, ValueError) as error:
        problems.append(str(error))

    reference = None
    if args.signoff_tsv:
        try:
            reference = signoff_hold(args.signoff_tsv)
        except (OSError, ValueError) as error:
            problems.append(f"sign-off hold: {error}")

    print(f"{'class':<14} {'endpoints':>9} {'violating':>9} {'worst FF hold ps':>16} "
          f"{'hold cells':>10} {'area um2':>9} {'share':>7}")
    for key, label in CLASSES:
        if key not in rows:
            problems.append(f"{label}: no measurement")
            print(f"{label:<14} {'-':>9} {'-':>9} {'-':>16} {'-':>10} {'-':>9} {'-':>7}")
            continue
        endpoints, violations, worst, cells, area, worst_pin = rows[key]
        if endpoints == 0 or worst == "none":
            problems.append(f"{label}: no paths found")
            worst_text = "-"
        else:
            worst_text = f"{float(worst):.1f}"
            if float(worst) < 0:
                problems.append(f"{label}: worst FF hold slack {float(worst):.1f} ps at {worst_pin}, "
                                f"{violations} endpoints violate")
        share = f"{100 * area / standard_area:.2f}%" if standard_area else "-"
        print(f"{label:<14} {endpoints:>9} {violations:>9} {worst_text:>16} {cells:>10} {area:>9.2f} {share:>7}")

    # The classes count the hold cells on their worst paths, and the bar
    # counts every hold buffer and delay cell of the layout.
    if standard_area:
        hold_area = sum(area for _, _, area, _ in hold_cells)
        share = hold_area / standard_area
        verdict = "under" if share < HOLD_AREA_LIMIT else "not under"
        print(f"{'all hold cells':<14} {'':>9} {'':>9} {'':>16} {len(hold_cells):>10} {hold_area:>9.2f} "
              f"{100 * share:>6.2f}%")
        print(f"hold buffers and delay cells take {100 * share:.2f}% of {standard_area:.2f} um2 of standard cells, "
              f"{verdict} the {100 * HOLD_AREA_LIMIT:.0f}% bar")
        if share >= HOLD_AREA_LIMIT:
            problems.append(f"hold buffers and delay cells: {100 * share:.2f}% of standard-cell area")

    print_stitches(stitches, reference)
    if "scan_stitches" in rows and not stitches:
        problems.append("scan stitches: no watched stitch printed")
    for kind, label in STITCH_KINDS:
        for endpoint, startpoint, slack in stitches.get(kind, []):
            if slack < 0:
                problems.append(f"{label} {startpoint} to {endpoint}: {slack:.1f} ps")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"HOLD TABLE FAIL: {len(problems)} problems in {len(CLASSES)} classes")
        return 1
    print(f"HOLD TABLE PASS: FF hold met in {len(CLASSES)} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
