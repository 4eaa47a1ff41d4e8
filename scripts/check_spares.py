#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

import numpy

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
    dump = {"core": None, "spares": {}, "inputs": [], "outputs": [], "loads": defaultdict(list), "nets": {},
            "cells": []}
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
            elif fields[0] == "input" and len(fields) == 8:
                name, pin, net, driver, driver_master, x, y = fields[1:]
                place = None if x == "-" else (float(x), float(y))
                dump["inputs"].append((name, pin, net, driver, driver_master, place))
            elif fields[0] == "output" and len(fields) == 6:
                dump["outputs"].append((fields[1], fields[2], fields[3], int(fields[4]), int(fields[5])))
            elif fields[0] == "load" and len(fields) == 7:
                name, net, load, pin, x, y = fields[1:]
                dump["loads"][(name, net)].append((load, pin, float(x), float(y)))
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


def nearest(cells, points):
    """For every cell, the distance along the axes to the nearest point,
    taken in blocks of cells to bound the memory."""
    distance = numpy.full(len(cells), numpy.inf)
    if not len(points):
        return distance
    for start in range(0, len(cells), 8192):
        block = cells[start:start + 8192]
        table = numpy.abs(block[:, 0:1] - points[None, :, 0]) + numpy.abs(block[:, 1:2] - points[None, :, 1])
        distance[start:start + 8192] = table.min(axis=1)
    return distance


def span(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def check(dump, reach, margin, spread, mix, free_flops, global_placement, base, used_table):
    problems = []
    x0, y0, x1, y1 = dump["core"]
    rows, columns = grid(x1 - x0, y1 - y0, reach - margin)
    planned = rows * columns

    # CLUSTERS AND KINDS
    clusters = defaultdict(dict)
    kind_of = {}
    cluster_of = {}
    for name, spare in dump["spares"].items():
        match = SPARE_NAME.match(name)
        if not match or match[2] not in mix:
            problems.append(f"{name}: not a name of the plan")
            continue
        kind_of[name] = match[2]
        cluster_of[name] = int(match[1])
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

    # USE
    # A gate or flop is used when its output is on a net. A tie cell always
    # drives its tie net, and is used when that net also loads a pin other
    # than an input of a spare of its own cluster.
    tie_of_net = {}
    used = set()
    for name, pin, net, loads, drivers in dump["outputs"]:
        if name not in kind_of:
            continue
        tie = TIE_KIND.match(kind_of[name])
        if tie:
            tie_of_net[net] = (name, tie[1])
            for load, load_pin, *_ in dump["loads"][(name, net)]:
                if cluster_of.get(load) != cluster_of[name] or load_pin == "PORT":
                    used.add(name)
        elif net != "-":
            used.add(name)

    # TIES AND OUTPUTS
    # A free spare keeps every input on its cluster's tie cell at the planned
    # level. A used spare may keep inputs on either tie cell of its cluster,
    # and takes the others from functional nets.
    functional_inputs = defaultdict(list)
    for name, pin, net, driver, driver_master, place in dump["inputs"]:
        if name not in kind_of:
            continue
        if net == "-" or driver == "-":
            problems.append(f"{name}/{pin} is left floating" + (" on a used spare" if name in used else ""))
            continue
        tie = tie_of_net.get(net)
        own = tie is not None and cluster_of[tie[0]] == cluster_of[name]
        if name in used:
            if tie is not None and not own:
                problems.append(f"{name}/{pin} is tied by {tie[0]}, a tie cell of another cluster")
            elif tie is None:
                functional_inputs[name].append((pin, net, driver, driver_master, place))
            continue
        want = mix[kind_of[name]][2]
        if not own:
            problems.append(f"{name}/{pin} is driven by {driver} ({driver_master}), not a tie cell of its cluster")
        elif tie[1] != want:
            problems.append(f"{name}/{pin} is tied {tie[1]}, planned {want}")
    for name, pin, net, loads, drivers in dump["outputs"]:
        if name not in kind_of or net == "-":
            continue
        if drivers > 1:
            problems.append(f"{name}/{pin} is one of {drivers} drivers of {net}")
        if name in used and not loads:
            problems.append(f"{name}/{pin} drives no pin on {net}")

    # PROTECTION
    for name, (master, _, _, _, status, dont_touch) in dump["spares"].items():
        if status not in ("PLACED", "FIXED", "LOCKED", "FIRM"):
            problems.append(f"{name} is not placed ({status})")
        if not dont_touch and not (kind_of.get(name) == "flop" and free_flops):
            problems.append(f"{name} may be touched by repair")
    for net, (dont_touch, _) in dump["nets"].items():
        if not dont_touch:
            problems.append(f"tie net {net} may be touched by repair")

    # BASE LAYOUT
    # A metal-only change keeps every spare's cell and place.
    if base is not None:
        for name, (master, x, y, *_) in base["spares"].items():
            if name not in dump["spares"]:
                problems.append(f"{name} of the base layout is gone")
                continue
            now_master, now_x, now_y, *_ = dump["spares"][name]
            if now_master != master:
                problems.append(f"{name} was {master} in the base layout, now {now_master}")
            if span((x, y), (now_x, now_y)) > 0.001:
                problems.append(f"{name} moved from ({x:.3f}, {y:.3f}) in the base layout to "
                                f"({now_x:.3f}, {now_y:.3f})")
        for name in sorted(set(dump["spares"]) - set(base["spares"])):
            problems.append(f"{name} is not in the base layout")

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
    # The plan's rule is judged from the middles of the clusters. The reach to
    # the nearest free spare of each kind is only measured, because a change
    # that uses a spare lengthens it near the change.
    cell_names = [cell[0] for cell in dump["cells"]]
    cell_places = numpy.array([(cell[1], cell[2]) for cell in dump["cells"]])
    middle_distance = nearest(cell_places, numpy.array(list(middles.values())).reshape(-1, 2))
    far = int(middle_distance.argmax())
    worst = (float(middle_distance[far]), cell_names[far], *cell_places[far])
    if worst[0] > reach and not global_placement:
        problems.append(f"{worst[1]} at ({worst[2]:.1f}, {worst[3]:.1f}) lies {worst[0]:.2f} um from the nearest "
                        f"cluster, reach {reach} um")
    free_reach = {}
    for kind in mix:
        free = [spare for name, spare in dump["spares"].items() if kind_of.get(name) == kind and name not in used]
        distance = nearest(cell_places, numpy.array([(spare[1], spare[2]) for spare in free]).reshape(-1, 2))
        far = int(distance.argmax())
        free_reach[kind] = (len(free), float(distance[far]), cell_names[far], *cell_places[far],
                            int((distance > reach).sum()))

    # TABLES
    cell_area = sum(cell[3] for cell in dump["cells"]) + sum(spare[3] for spare in dump["spares"].values())
    print(f"{'kind':<7} {'cell':<22} {'planned':>7} {'found':>6} {'used':>5} {'free':>5} {'area um2':>9}  "
          f"{'x um':>13}  {'y um':>11}")
    total_count = 0
    total_area = 0.0
    for kind, (master, count, _) in mix.items():
        found = [member for kinds in clusters.values() for member in kinds.get(kind, [])]
        in_use = sum(member[0] in used for member in found)
        area = sum(member[4] for member in found)
        total_count += len(found)
        total_area += area
        xs = [member[2] for member in found] or [0.0]
        ys = [member[3] for member in found] or [0.0]
        print(f"{kind:<7} {master:<22} {count * planned:>7} {len(found):>6} {in_use:>5} {len(found) - in_use:>5} "
              f"{area:>9.2f}  {min(xs):>6.1f}-{max(xs):<6.1f}  {min(ys):>5.1f}-{max(ys):<5.1f}")
    per_cluster = sum(count for _, count, _ in mix.values())
    print(f"{'total':<7} {'':<22} {per_cluster * planned:>7} {total_count:>6} {len(used):>5} "
          f"{total_count - len(used):>5} {total_area:>9.2f}")
    print()
    print(f"{'cluster':>7} {'grid':>7} {'x um':>7} {'y um':>6} {'cells':>5} {'used':>4} {'free':>4} {'area um2':>8} "
          f"{'spread um':>9}  used kinds")
    for cluster in sorted(set(range(planned)) | set(clusters)):
        place = f"{cluster // columns},{cluster % columns}" if cluster < planned else "-"
        if cluster not in clusters:
            print(f"{cluster:>7} {place:>7} {'-':>7} {'-':>6} {0:>5} {0:>4} {0:>4} {0:>8.2f} {'-':>9}")
            continue
        members = [member for found in clusters[cluster].values() for member in found]
        in_use = sorted(member[0] for member in members if member[0] in used)
        kinds = " ".join(kind_of[name] for name in in_use)
        print(f"{cluster:>7} {place:>7} {middles[cluster][0]:>7.1f} {middles[cluster][1]:>6.1f} {len(members):>5} "
              f"{len(in_use):>4} {len(members) - len(in_use):>4} {sum(member[4] for member in members):>8.2f} "
              f"{spreads[cluster]:>9.2f}  {kinds}".rstrip())
    print()
    print(f"reach from {len(cell_names)} standard cells to the nearest free spare of each kind, in um")
    print(f"{'kind':<14} {'free':>4} {'worst':>6}  {'at x, y':>12}  {'beyond ' + f'{reach:g}':>9} {'share':>7}  cell")
    for kind, (count, distance, name, x, y, beyond) in free_reach.items():
        if not count:
            print(f"{kind:<14} {0:>4} {'-':>6}  {'-':>12}  {len(cell_names):>9} {100.0:>6.3f}%  none free")
            continue
        print(f"{kind:<14} {count:>4} {distance:>6.2f}  {f'{x:.1f}, {y:.1f}':>12}  {beyond:>9} "
              f"{100.0 * beyond / len(cell_names):>6.3f}%  {name}")
    beyond = int((middle_distance > reach).sum())
    print(f"{'cluster middle':<14} {len(middles):>4} {worst[0]:>6.2f}  {f'{worst[2]:.1f}, {worst[3]:.1f}':>12}  "
          f"{beyond:>9} {100.0 * beyond / len(cell_names):>6.3f}%  {worst[1]}")
    print()

    # USED SPARES
    rows_used = []
    for name in sorted(used):
        spare = dump["spares"][name]
        for output, pin, net, loads, _ in dump["outputs"]:
            if output != name or net == "-":
                continue
            far_load = max(dump["loads"][(name, net)], key=lambda load: span(spare[1:3], load[2:4]), default=None)
            if far_load:
                rows_used.append((name, pin, net, f"{far_load[0]}/{far_load[1]}", span(spare[1:3], far_load[2:4]),
                                  f"farthest of {loads} load{'s' if loads > 1 else ''}"))
            else:
                rows_used.append((name, pin, net, "-", None, "no load"))
        for pin, net, driver, _, place in functional_inputs[name]:
            rows_used.append((name, pin, net, driver, span(spare[1:3], place), "driver"))
        for input_name, pin, net, driver, *_ in dump["inputs"]:
            if input_name == name and net in tie_of_net and cluster_of[tie_of_net[net][0]] == cluster_of[name]:
                level = {"lo": "tie low", "hi": "tie high"}.get(tie_of_net[net][1], f"tie {tie_of_net[net][1]}")
                rows_used.append((name, pin, net, driver, None, level))
    if used:
        print(f"{'spare':<20} {'pin':<4} {'net':<28} {'um':>6}  other end")
        for name, pin, net, other, distance, role in rows_used:
            text = "-" if distance is None else f"{distance:.2f}"
            print(f"{name:<20} {pin:<4} {net:<28} {text:>6}  {other} ({role})")
        print()
    if used_table:
        write_used_table(used_table, rows_used, kind_of, cluster_of)

    print(f"grid {rows} x {columns} for a reach of {reach} um less {margin} um; {len(clusters)} clusters found, {planned} planned")
    print(f"spare cells {total_count} in {total_area:.1f} um2, {100 * total_area / cell_area:.2f}% of "
          f"{cell_area:.1f} um2 of standard cells, {len(used)} used and {total_count - len(used)} free")
    if base is not None:
        print(f"base layout: {len(base['spares'])} spare cells compared by cell and place")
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
    print(f"SPARES PASS: {total_count} cells in {len(clusters)} clusters, {len(used)} used and "
          f"{total_count - len(used)} free, {total_area:.1f} um2, {reach_text}")
    return 0


def write_used_table(path, rows, kind_of, cluster_of):
    """The used spares as a reStructuredText list table, one row a pin."""
    with open(path, "w") as table:
        table.write(".. Written by scripts/check_spares.py --used-table (make spares) from the layout's spare dump.\n\n")
        if not rows:
            table.write("No spare cell is used.\n")
            return
        table.write(".. list-table:: Spare cells used\n   :header-rows: 1\n\n")
        header = ("Spare", "Kind", "Cluster", "Pin", "Net", "Driver or farthest load", "Distance (um)")
        body = [(f"``{name}``", kind_of[name], str(cluster_of[name]), pin, f"``{net}``",
                 f"``{other}`` ({role})" if other != "-" else role, "" if distance is None else f"{distance:.2f}")
                for name, pin, net, other, distance, role in rows]
        for row in [header] + body:
            lines = [f"{'   * -' if column == 0 else '     -'} {cell}".rstrip() for column, cell in enumerate(row)]
            table.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--base", help="dump of the layout whose base layers a metal-only change keeps; every spare "
                                       "must keep its cell and place")
    parser.add_argument("--used-table", help="reStructuredText table of the used spares, a row for each pin")
    parser.add_argument("--free-flops", action="store_true",
                        help="the layout is from before the clock tree, whose builder must be free to touch the flops")
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells stand where global placement put them, some off the rows, so the reach "
                             "is printed and not judged")
    args = parser.parse_args()
    try:
        reach, margin, spread, mix = read_plan(read_settings(args.settings))
        dump = read_dump(args.dump)
        base = read_dump(args.base) if args.base else None
    except (OSError, ValueError) as error:
        print(f"SPARES FAIL: {error}")
        return 1
    return check(dump, reach, margin, spread, mix, args.free_flops, args.global_placement, base, args.used_table)


if __name__ == "__main__":
    sys.exit(main())
