#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
TIE_KIND = re.compile(r"^tie(\w+)$")


def read_settings(path):
    """The values of the Tcl settings file, with braced values spanning
    lines kept whole."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[match[1]] = text[start + 1:end]
        else:
            settings[match[1]] = re.match(r"[^\s;]+", text[start:])[0]
    return settings


def read_plan(settings):
    try:
        reach = float(settings["spare_reach"])
        margin = float(settings["spare_margin"])
        spread = float(settings["spare_spread"])
        words = settings["spare_mix"].split()
        tie_words = settings["spare_ties"].split()
    except KeyError as error:
        raise ValueError(f"no setting {error.args[0]}")
    if len(words) % 4 or len(tie_words) % 2 or not words:
        raise ValueError("spare_mix takes kind, cell, count and tie, and spare_ties a tie and its cell")
    mix = {}
    for kind, master, count, tie in zip(*[iter(words)] * 4):
        mix[kind] = (master, int(count), tie)
    ties = dict(zip(*[iter(tie_words)] * 2))
    for kind, (_, _, tie) in mix.items():
        if tie not in ties:
            raise ValueError(f"{kind} is tied to '{tie}', which has no tie cell")
    for tie in sorted({tie for _, _, tie in mix.values()}):
        mix[f"tie{tie}"] = (ties[tie], 1, tie)
    return reach, margin, spread, mix


def grid(width, height, reach):
    """Rows and columns of the cluster grid, as the placement derives them
    for the reach less its margin."""
    best = None
    for rows in range(1, 33):
        half_height = height / rows / 2
        if half_height >= reach:
            continue
        columns = math.ceil(width / (2 * (reach - half_height)))
        if best is None or rows * columns < best[0] * best[1]:
            best = (rows, columns)
    return best


def read_dump(path):
    dump = {"core": None, "spares": {}, "inputs": [], "outputs": [], "nets": {}, "cells": []}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "core" and len(fields) == 5:
                dump["core"] = tuple(float(value) for value in fields[1:])
            elif fields[0] == "spare" and len(fields) == 8:
                name, master, x, y, area, status, dont_touch = fields[1:]
                dump["spares"][name] = (master, float(x), float(y), float(area), status, dont_touch == "1")
            elif fields[0] == "input" and len(fields) == 6:
                dump["inputs"].append(tuple(fields[1:]))
            elif fields[0] == "output" and len(fields) == 5:
                dump["outputs"].append((fields[1], fields[2], fields[3], int(fields[4])))
            elif fields[0] == "net" and len(fields) == 4:
                dump["nets"][fields[1]] = (fields[2] == "1", int(fields[3]))
            elif fields[0] == "cell" and len(fields) == 5:
                dump["cells"].append((fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if dump["core"] is None:
        raise ValueError(f"{path}: no core line")
    if not dump["cells"]:
        raise ValueError(f"{path}: no standard cells")
    return dump


def check(dump, reach, margin, spread, mix, free_flops, global_placement):
    problems = []
    x0, y0, x1, y1 = dump["core"]
    rows, columns = grid(x1 - x0, y1 - y0, reach - margin)
    planned = rows * columns

    # CLUSTERS AND KINDS
    clusters = defaultdict(dict)
    for name, spare in dump["spares"].items():
        match = SPARE_NAME.match(name)
        if not match or match[2] not in mix:
            problems.append(f"{name}: not a name of the plan")
            continue
        clusters[int(match[1])].setdefault(match[2], []).append((name, *spare))
    for cluster in sorted(set(range(planned)) | set(clusters)):
        if cluster >= planned:
            problems.append(f"cluster {cluster}: beyond the {planned} of the grid")
            continue
        for kind, (master, count, _) in mix.items():
            found = clusters.get(cluster, {}).get(kind, [])
            if len(found) != count:
                problems.append(f"cluster {cluster}: {len(found)} {kind}, planned {count}")
            for name, found_master, *_ in found:
                if found_master != master:
                    problems.append(f"{name} is {found_master}, planned {master}")

    # TIES AND OPEN OUTPUTS
    tie_of_net = {}
    for name, _, net, _ in dump["outputs"]:
        match = SPARE_NAME.match(name)
        if match and TIE_KIND.match(match[2]):
            tie_of_net[net] = (name, TIE_KIND.match(match[2])[1])
    tied = defaultdict(int)
    for name, pin, net, driver, driver_master in dump["inputs"]:
        match = SPARE_NAME.match(name)
        if not match or match[2] not in mix:
            continue
        if net == "-" or driver == "-":
            problems.append(f"{name}/{pin} is left floating")
            continue
        want = mix[match[2]][2]
        tie = tie_of_net.get(net)
        if tie is None or not tie[0].startswith(f"spare_c{match[1]}_"):
            problems.append(f"{name}/{pin} is driven by {driver} ({driver_master}), not a tie cell of its cluster")
        elif tie[1] != want:
            problems.append(f"{name}/{pin} is tied {tie[1]}, planned {want}")
        tied[net] += 1
    for name, pin, net, loads in dump["outputs"]:
        match = SPARE_NAME.match(name)
        if not match or match[2] not in mix:
            continue
        if TIE_KIND.match(match[2]):
            if loads != tied.get(net, 0):
                problems.append(f"{name}/{pin} drives {loads} pins, {tied.get(net, 0)} of them spare inputs")
        elif net != "-" and loads:
            problems.append(f"{name}/{pin} drives {loads} pins on {net}")

    # PROTECTION
    for name, (master, _, _, _, status, dont_touch) in dump["spares"].items():
        if status not in ("PLACED", "FIXED", "LOCKED", "FIRM"):
            problems.append(f"{name} is not placed ({status})")
        flop = SPARE_NAME.match(name) and SPARE_NAME.match(name)[2] == "flop"
        if not dont_touch and not (flop and free_flops):
            problems.append(f"{name} may be touched by repair")
    for net, (dont_touch, _) in dump["nets"].items():
        if not dont_touch:
            problems.append(f"tie net {net} may be touched by repair")

    # LOCATION
    middles = {}
    spreads = {}
    for cluster, kinds in clusters.items():
        members = [member for found in kinds.values() for member in found]
        middle_x = sum(member[2] for member in members) / len(members)
        middle_y = sum(member[3] for member in members) / len(members)
        middles[cluster] = (middle_x, middle_y)
        spreads[cluster] = max(abs(member[2] - middle_x) + abs(member[3] - middle_y) for member in members)
        if spreads[cluster] > spread:
            problems.append(f"cluster {cluster}: a cell lies {spreads[cluster]:.2f} um from its middle, "
                            f"limit {spread} um")
        for name, _, x, y, *_ in members:
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                problems.append(f"{name} lies outside the core")

    # REACH
    worst = (0.0, None)
    points = list(middles.values())
    for name, x, y, _ in dump["cells"]:
        distance = min(abs(x - px) + abs(y - py) for px, py in points) if points else math.inf
        if distance > worst[0]:
            worst = (distance, name, x, y)
    if worst[0] > reach and not global_placement:
        problems.append(f"{worst[1]} at ({worst[2]:.1f}, {worst[3]:.1f}) lies {worst[0]:.2f} um from the nearest "
                        f"cluster, reach {reach} um")

    # TABLES
    cell_area = sum(cell[3] for cell in dump["cells"]) + sum(spare[3] for spare in dump["spares"].values())
    print(f"{'kind':<7} {'cell':<22} {'planned':>7} {'found':>6} {'area um2':>9}  {'x um':>13}  {'y um':>11}")
    total_count = 0
    total_area = 0.0
    for kind, (master, count, _) in mix.items():
        found = [member for kinds in clusters.values() for member in kinds.get(kind, [])]
        area = sum(member[4] for member in found)
        total_count += len(found)
        total_area += area
        xs = [member[2] for member in found] or [0.0]
        ys = [member[3] for member in found] or [0.0]
        print(f"{kind:<7} {master:<22} {count * planned:>7} {len(found):>6} {area:>9.2f}  "
              f"{min(xs):>6.1f}-{max(xs):<6.1f}  {min(ys):>5.1f}-{max(ys):<5.1f}")
    per_cluster = sum(count for _, count, _ in mix.values())
    print(f"{'total':<7} {'':<22} {per_cluster * planned:>7} {total_count:>6} {total_area:>9.2f}")
    print()
    print(f"{'cluster':>7} {'grid':>7} {'x um':>7} {'y um':>6} {'cells':>5} {'area um2':>8} {'spread um':>9}")
    for cluster in sorted(set(range(planned)) | set(clusters)):
        place = f"{cluster // columns},{cluster % columns}" if cluster < planned else "-"
        if cluster not in clusters:
            print(f"{cluster:>7} {place:>7} {'-':>7} {'-':>6} {0:>5} {0:>8.2f} {'-':>9}")
            continue
        members = [member for found in clusters[cluster].values() for member in found]
        print(f"{cluster:>7} {place:>7} {middles[cluster][0]:>7.1f} {middles[cluster][1]:>6.1f} {len(members):>5} "
              f"{sum(member[4] for member in members):>8.2f} {spreads[cluster]:>9.2f}")
    print()
    print(f"grid {rows} x {columns} for a reach of {reach} um less {margin} um; {len(clusters)} clusters found, {planned} planned")
    print(f"spare cells {total_count} in {total_area:.1f} um2, {100 * total_area / cell_area:.2f}% of "
          f"{cell_area:.1f} um2 of standard cells")
    if worst[1]:
        print(f"farthest standard cell {worst[1]} at ({worst[2]:.1f}, {worst[3]:.1f}), {worst[0]:.2f} um from "
              f"the nearest cluster")
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  ... and {len(problems) - 40} more")
    if problems:
        print(f"SPARES FAIL: {len(problems)} problems")
        return 1
    reach_text = (f"reach not judged before detailed placement" if global_placement
                  else f"every standard cell within {worst[0]:.2f} um of a cluster")
    print(f"SPARES PASS: {total_count} cells in {len(clusters)} clusters, {total_area:.1f} um2, {reach_text}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--free-flops", action="store_true",
                        help="the layout is from before the clock tree, whose builder must be free to touch the flops")
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells stand where global placement put them, some off the rows, so the reach "
                             "is printed and not judged")
    args = parser.parse_args()
    try:
        reach, margin, spread, mix = read_plan(read_settings(args.settings))
        dump = read_dump(args.dump)
    except (OSError, ValueError) as error:
        print(f"SPARES FAIL: {error}")
        return 1
    return check(dump, reach, margin, spread, mix, args.free_flops, args.global_placement)


if __name__ == "__main__":
    sys.exit(main())
