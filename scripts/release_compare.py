#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import sys
from collections import Counter
from pathlib import Path

# NAMES
OST_PIN = re.compile(r"^u_core\.u_ost\.\S*u_macro/")
CLOCK_PORT = "clk_core"
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
GATE_MASTER = re.compile(r"^ICG")
REGISTER_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
STANDARD_KINDS = ("cell", "spare")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
RAILS = ("VDD", "VSS")
HOLD_CLASSES = [("core_to_half", "func"), ("macro_pins", "func"), ("scan_stitches", "shift")]
POWER_UNITS = {"1pW": 1e-6, "1nW": 1e-3, "1uW": 1.0, "1mW": 1e3, "1W": 1e6}

# LOG LINES
CLOCK_LINE = re.compile(r"^CLOCK (\w+) (\w+) (\w+) sinks (\d+) insertion (\S+) earliest (\S+) mean (\S+) ")
HOLD_LINE = re.compile(r"^HOLD (\w+) endpoints (\d+) violations (\d+) worst (\S+) cells (\d+) area (\S+) at (\S+)$")
DATABASE_LINE = re.compile(r"^read (\S+\.odb)\b")
IR_LINES = {
    "supply": re.compile(r"^Supply voltage\s*:\s*(\S+) V$"),
    "drop": re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V$"),
    "percent": re.compile(r"^Percentage drop\s*:\s*(\S+) %$"),
}


class InputError(Exception):
    pass


def require(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    return path


def number(text, path, line=None):
    try:
        return float(text)
    except ValueError:
        where = f"{path}:{line}" if line else str(path)
        raise InputError(f"{where}: '{text}' is not a number")


# KIT VIEWS
def read_cell_pins(platform):
    """Output pins of every standard cell, from the kit's cell LEFs."""
    files = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*.lef")))
    if not files:
        raise InputError(f"{platform}/lef: no standard-cell LEF")
    outputs = {}
    for path in files:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                outputs.setdefault(master, set())
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
    return outputs


def read_macro_size(platform, master):
    path = require(os.path.join(platform, "lef", f"{master}.lef"))
    for line_number, line in enumerate(open(path), 1):
        match = re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            return number(match[1], path, line_number), number(match[2], path, line_number), path
    raise InputError(f"{path}: no SIZE line")


def read_macro_leakage(platform, master):
    path = require(os.path.join(platform, "lib", "NLDM", f"{master}.lib"))
    unit = leakage = None
    inside = False
    for line_number, line in enumerate(open(path), 1):
        match = re.match(r'^\s*leakage_power_unit\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            unit = match[1].strip()
        if re.match(rf"^\s*cell\s*\(\s*\"?{re.escape(master)}\"?\s*\)", line):
            inside = True
        match = re.match(r"^\s*cell_leakage_power\s*:\s*(\S+)\s*;", line)
        if match and inside:
            leakage = number(match[1], path, line_number)
            break
    if unit not in POWER_UNITS:
        raise InputError(f"{path}: leakage_power_unit '{unit}' not understood")
    if leakage is None:
        raise InputError(f"{path}: no cell_leakage_power for {master}")
    return leakage * POWER_UNITS[unit], path


# LAYOUT
def read_layout(path):
    require(path)
    digest = hashlib.sha256()
    components = {}
    nets = {}
    section = None
    net = None
    collecting = False
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            line = raw.decode(errors="replace")
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                section = None
                collecting = False
                continue
            if section == "components" and text.startswith("- "):
                words = text.split()
                if len(words) < 3:
                    raise InputError(f"{path}: component line not understood: {text}")
                components[words[1]] = words[2]
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    nets[net] = []
                    collecting = True
                    text = text[2 + len(net) + 1:]
                if collecting:
                    head = re.split(r"(?:^|\s)[+;]", text, maxsplit=1)
                    nets[net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]))
                    if len(head) > 1:
                        collecting = False
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    return {"sha256": digest.hexdigest(), "components": components, "nets": nets}


def clock_tree(layout, outputs, path):
    """Walks clk_core from its port through every combinational cell to the
    clock pins that end it (registers, latches, macros)."""
    components = layout["components"]
    pin_net = {}
    start = None
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin == CLOCK_PORT:
                    start = net
            else:
                pin_net[instance, pin] = net
    if start is None:
        raise InputError(f"{path}: no net on port {CLOCK_PORT}")
    counts = Counter()
    seen_nets = {start}
    seen_cells = set()
    waiting = [start]
    while waiting:
        net = waiting.pop()
        for instance, pin in layout["nets"][net]:
            if instance == "PIN":
                if pin != CLOCK_PORT:
                    counts["ports"] += 1
                continue
            master = components.get(instance)
            if master is None:
                raise InputError(f"{path}: net {net} reaches {instance}, which is no component")
            if master not in outputs:
                counts["macro pins"] += 1
                continue
            if pin in outputs[master]:
                continue
            if REGISTER_MASTER.match(master):
                counts["register pins"] += 1
                continue
            if GATE_MASTER.match(master) and pin != "CLK":
                counts["gate enables"] += 1
                continue
            if instance in seen_cells:
                continue
            seen_cells.add(instance)
            if BUFFER_MASTER.match(master):
                counts["buffers"] += 1
            elif INVERTER_MASTER.match(master):
                counts["inverters"] += 1
            elif GATE_MASTER.match(master):
                counts["clock gates"] += 1
            else:
                counts["other cells"] += 1
            for output in outputs[master]:
                next_net = pin_net.get((instance, output))
                if next_net and next_net not in seen_nets:
                    seen_nets.add(next_net)
                    waiting.append(next_net)
    counts["nets"] = len(seen_nets)
    return counts


# SIGN-OFF
def read_report(signoff):
    path = require(os.path.join(signoff, "report.json"))
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    for key in ("verdict", "figures", "inputs"):
        if key not in report:
            raise InputError(f"{path}: no '{key}'")
    return report, path


def recorded_layout(report, path, layout_path):
    """The layout's hash that the sign-off recorded, matched on the DEF's
    folder and name."""
    tail = Path(layout_path).parts[-2:]
    for name, digest in report["inputs"].items():
        if Path(name).parts[-2:] == tail:
            return digest
    raise InputError(f"{path}: no input {'/'.join(tail)}")


def figure(report, path, key):
    if key not in report["figures"]:
        raise InputError(f"{path}: no figure {key}")
    try:
        return float(report["figures"][key])
    except (TypeError, ValueError):
        raise InputError(f"{path}: figure {key} is not a number")


def read_macro_power(signoff, macro_masters):
    path = require(os.path.join(signoff, "power", "instances.tsv"))
    total = leakage = 0.0
    found = 0
    for line_number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if line_number == 1:
            if fields[:2] != ["instance", "cell"]:
                raise InputError(f"{path}:1: not an instance power table")
            continue
        if len(fields) != 6:
            raise InputError(f"{path}:{line_number}: {len(fields)} fields, 6 expected")
        if fields[1] in macro_masters:
            leakage += number(fields[4], path, line_number)
            total += number(fields[5], path, line_number)
            found += 1
    if not found:
        raise InputError(f"{path}: no macro instance")
    return {"total_mw": 1e3 * total, "leakage_uw": 1e6 * leakage, "count": found, "path": path}


def read_ir(signoff, rail):
    path = require(os.path.join(signoff, "ir", f"{rail}.log"))
    values = {}
    finished = False
    for line in open(path):
        line = line.strip()
        finished = finished or line == "SCRIPT FINISHED"
        for key, pattern in IR_LINES.items():
            match = pattern.match(line)
            if match:
                values[key] = number(match[1], path)
    if not finished or len(values) != len(IR_LINES):
        raise InputError(f"{path}: no finished drop analysis")
    return {"mv": 1e3 * values["drop"], "percent": values["percent"], "path": path}


def read_timing(signoff, mode, corner):
    path = require(os.path.join(signoff, "timing", mode, corner, "sta.tsv"))
    worst = {}
    paths = {}
    ended = False
    for line_number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise InputError(f"{path}:{line_number}: slack line not understood")
            side, slack, end, start = fields[1], number(fields[4], path, line_number), fields[5], fields[6]
            keys = [side] + ([f"ost_{side}"] if OST_PIN.match(end) or OST_PIN.match(start) else [])
            for key in keys:
                if key not in paths or slack < paths[key][0]:
                    paths[key] = (slack, start, end)
        elif fields[0] == "worst":
            if len(fields) != 3:
                raise InputError(f"{path}:{line_number}: worst line not understood")
            worst[fields[1]] = number(fields[2], path, line_number)
        elif fields == ["end"]:
            ended = True
    if not ended:
        raise InputError(f"{path}: cut short, no end line")
    for side in ("max", "min"):
        if side not in worst or side not in paths:
            raise InputError(f"{path}: no worst {side} slack")
        if abs(worst[side] - paths[side][0]) > 1e-6:
            raise InputError(f"{path}: worst {side} slack {worst[side]} is not that of any endpoint listed")
        if f"ost_{side}" not in paths:
            raise InputError(f"{path}: no {side} path starts or ends at an OST memory")
    return {"paths": paths, "path": path}


# OWN CHECKS
def log_database(path):
    for line in open(path):
        match = DATABASE_LINE.match(line)
        if match:
            return match[1]
    raise InputError(f"{path}: names no layout database")


def read_clocks(checks, mode, corner):
    path = require(os.path.join(checks, "clocks", f"{mode}_{corner}.log"))
    found = None
    for line in open(path):
        match = CLOCK_LINE.match(line)
        if match and match[3] == CLOCK_PORT:
            if (match[1], match[2]) != (mode, corner):
                raise InputError(f"{path}: holds {match[1]} {match[2]}, not {mode} {corner}")
            latest, earliest = number(match[5], path), number(match[6], path)
            found = {"sinks": int(match[4]), "insertion": latest, "skew": latest - earliest, "path": path}
    if found is None:
        raise InputError(f"{path}: no CLOCK line for {CLOCK_PORT}")
    found["database"] = log_database(path)
    return found


def read_hold(checks, mode):
    path = require(os.path.join(checks, "hold", f"{mode}.log"))
    database = log_database(path)
    classes = {}
    for line in open(path):
        if line.startswith("HOLD "):
            match = HOLD_LINE.match(line.strip())
            if not match:
                raise InputError(f"{path}: HOLD line not understood: {line.strip()}")
            classes[match[1]] = {"endpoints": int(match[2]), "violations": int(match[3]),
                                 "worst": number(match[4], path), "cells": int(match[5]),
                                 "area": number(match[6], path), "path": path, "database": database}
    for name, class_mode in HOLD_CLASSES:
        if class_mode == mode and name not in classes:
            raise InputError(f"{path}: no HOLD line for {name}")
    return classes


def read_census(checks):
    path = require(os.path.join(checks, "census.txt"))
    instances = {}
    flavors = Counter()
    for line_number, line in enumerate(open(path), 1):
        fields = line.rsplit(None, 3)
        if len(fields) != 4:
            raise InputError(f"{path}:{line_number}: line not understood")
        name, master, _, kind = fields
        instances[name] = master
        if kind in STANDARD_KINDS:
            match = FLAVOR.search(master)
            if not match:
                raise InputError(f"{path}:{line_number}: master {master} has no threshold flavor")
            flavors[match[1]] += 1
    if not flavors:
        raise InputError(f"{path}: no standard cell")
    log = require(os.path.join(checks, "census.log"))
    return {"instances": instances, "flavors": flavors, "path": path, "database": log_database(log)}


# ONE RELEASE
class Release:
    def __init__(self, name, layout, signoff, checks, build=None, source=None):
        self.name, self.layout_path, self.signoff, self.checks = name, layout, signoff, checks
        self.build, self.source = build, source
        self.problems = []

    def shown(self, path):
        """A path as the record names it: from the project's root, or from
        the release's own build folder with the release and commit named."""
        inside = os.path.relpath(path)
        if not os.path.isabs(path) and not inside.startswith(os.pardir):
            return inside
        if self.build and self.source:
            return f"{os.path.relpath(path, self.build)} ({self.source})"
        raise InputError(f"{path}: outside the project, so name release {self.name}'s build folder and commit")

    def load(self, reader, *args):
        try:
            return reader(*args)
        except InputError as error:
            self.problems.append(str(error))
        except OSError as error:
            self.problems.append(f"{error.filename}: {error.strerror}")
        return None

    def read(self, outputs):
        self.layout = self.load(read_layout, self.layout_path)
        self.tree = self.load(clock_tree, self.layout, outputs, self.layout_path) if self.layout else None
        self.memories = Counter()
        if self.layout:
            self.memories = Counter(master for master in self.layout["components"].values() if master not in outputs)
            if not self.memories:
                self.problems.append(f"{self.layout_path}: no macro")
        report = self.load(read_report, self.signoff)
        self.report, self.report_path = report if report else (None, None)
        self.recorded = None
        if self.report and self.layout:
            self.recorded = self.load(recorded_layout, self.report, self.report_path, self.layout_path)
            if self.recorded and self.recorded != self.layout["sha256"]:
                self.problems.append(f"{self.report_path}: the sign-off read another {self.layout_path} "
                                     f"(sha256 {self.recorded[:12]}, the file has {self.layout['sha256'][:12]})")
        self.power = {}
        if self.report:
            for key in ("power_mw", "macro_power_mw", "leakage_power_mw"):
                value = self.load(figure, self.report, self.report_path, key)
                if value is not None:
                    self.power[key] = value
        self.macro_power = self.load(read_macro_power, self.signoff, set(self.memories)) if self.memories else None
        self.ir = {}
        for rail in RAILS:
            self.ir[rail] = self.load(read_ir, self.signoff, rail)
        self.timing = {}
        self.clocks = {}
        for mode in MODES:
            for corner in CORNERS:
                self.timing[mode, corner] = self.load(read_timing, self.signoff, mode, corner)
                self.clocks[mode, corner] = self.load(read_clocks, self.checks, mode, corner)
        self.hold = {}
        for mode in sorted({mode for _, mode in HOLD_CLASSES}):
            self.hold.update(self.load(read_hold, self.checks, mode) or {})
        self.census = self.load(read_census, self.checks)
        self.match_checks()

    def match_checks(self):
        """The own checks must have read this layout. The census is held to
        the DEF instance by instance, and every other log to the census's
        database."""
        self.checks_match = None
        if not self.census:
            return
        if self.layout:
            self.checks_match = True
            placed = self.layout["components"]
            listed = self.census["instances"]
            if placed != listed:
                differing = [name for name, master in listed.items() if placed.get(name) != master]
                self.problems.append(f"{self.census['path']}: {len(listed):,} instances, of which "
                                     f"{len(differing):,} are not in {self.layout_path} as listed "
                                     f"({len(placed):,} there), so the checks read another layout "
                                     f"({self.census['database']})")
                self.checks_match = False
        logs = {entry["path"]: entry["database"] for entry in list(self.clocks.values()) + list(self.hold.values())
                if entry}
        for path, database in logs.items():
            if database != self.census["database"]:
                self.problems.append(f"{path}: read {database}, the census {self.census['database']}")


# TABLES
MISSING = "missing"


def show(value, digits=1, sign=False):
    if value is None:
        return MISSING
    if isinstance(value, int):
        return f"{value:+,}" if sign else f"{value:,}"
    return f"{value:+,.{digits}f}" if sign else f"{value:,.{digits}f}"


def change(before, after, digits=1):
    if before is None or after is None:
        return MISSING
    if isinstance(before, int) and isinstance(after, int):
        return show(after - before, sign=True) if after != before else "0"
    return show(after - before, digits, sign=True)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    print()


def section(title):
    print(title)
    print("-" * len(title))
    print()


def paragraph(text):
    words = text.split()
    line = ""
    for word in words:
        if line and len(line) + 1 + len(word) > 78:
            print(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    print(line)
    print()


def relative(path, folder):
    return os.path.relpath(path, folder) if path else MISSING


def both(before, after, folder_before, folder_after, prefix):
    """One source for a row: the path inside each release's folder, given
    once where both agree."""
    paths = {relative(path, folder) for path, folder in ((before, folder_before), (after, folder_after)) if path}
    return f"{prefix} {', '.join(sorted(paths))}" if paths else MISSING


def get(mapping, *keys):
    for key in keys:
        if mapping is None or key not in mapping:
            return None
        mapping = mapping[key]
    return mapping


def print_sources(old, new):
    section("Inputs")
    rows = []
    for release in (old, new):
        verdict = MISSING
        if release.report:
            verdict = f"{release.report['verdict']}, {len(release.report.get('not_run', []))} not run"
        layout = release.layout["sha256"][:12] if release.layout else MISSING
        recorded = release.recorded[:12] if release.recorded else MISSING
        database = release.census["database"] if release.census else MISSING
        agreement = {True: "census matches DEF", False: "census differs", None: "census unread"}[release.checks_match]
        names = [release.load(release.shown, path) or MISSING
                 for path in (release.layout_path, release.signoff, release.checks)]
        rows.append([release.name, names[0], layout, recorded, names[1], verdict, names[2],
                     f"{database}, {agreement}"])
    paragraph("Every figure below is read from these files. The sign-off must have read the same DEF, and the "
              "cell census of the own checks must list exactly the DEF's instances.")
    table(["Release", "Layout DEF", "DEF sha256", "Sign-off's DEF", "Sign-off", "Verdict", "Checks",
           "Checks read"], rows)


def print_memories(old, new, platform):
    section("Memories")
    rows = []
    leakage_rows = []
    totals = [0.0, 0.0, 0, 0, 0.0, 0.0]
    for master in sorted(set(old.memories) | set(new.memories)):
        size = old.load(read_macro_size, platform, master)
        leakage = old.load(read_macro_leakage, platform, master)
        counts = [old.memories.get(master, 0), new.memories.get(master, 0)]
        area = size[0] * size[1] if size else None
        source = f"DEF, {relative(size[2], platform)}" if size else MISSING
        rows.append([f"``{master}``", f"{size[0]:.3f} x {size[1]:.3f}" if size else MISSING, show(area, 2),
                     show(counts[0]), show(counts[1]),
                     show(area * counts[0] if size else None, 2), show(area * counts[1] if size else None, 2), source])
        each = leakage[0] if leakage else None
        leakage_rows.append([f"``{master}``", show(each, 1), show(counts[0]), show(counts[1]),
                             show(each * counts[0] if leakage else None, 1),
                             show(each * counts[1] if leakage else None, 1),
                             f"DEF, {relative(leakage[1], platform)}" if leakage else MISSING])
        for index, count in enumerate(counts):
            totals[2 + index] += count
            totals[index] = None if area is None or totals[index] is None else totals[index] + area * count
            totals[4 + index] = None if each is None or totals[4 + index] is None else totals[4 + index] + each * count
    rows.append(["total", "", "", show(totals[2]), show(totals[3]), show(totals[0], 2), show(totals[1], 2), ""])
    leakage_rows.append(["total", "", show(totals[2]), show(totals[3]), show(totals[4], 1), show(totals[5], 1), ""])
    paragraph("Memories are counted by master in each layout's DEF. Their area is the LEF size, "
              "halos and channels left out.")
    table(["Master", "Size um", "Each um2", f"Count {old.name}", f"Count {new.name}",
           f"Area {old.name}", f"Area {new.name}", "Source"], rows)
    paragraph("Leakage is the Liberty cell_leakage_power of each memory, in uW. The kit gives typical "
              "views only, so these are estimates.")
    table(["Master", "Each uW", f"Count {old.name}", f"Count {new.name}", f"{old.name} uW", f"{new.name} uW",
           "Source"], leakage_rows)


def print_power(old, new):
    section("Workload power")
    rows = []
    values = {}
    for release in (old, new):
        power = release.power
        macros = release.macro_power
        total = power.get("power_mw")
        macro = power.get("macro_power_mw")
        own = macros["total_mw"] if macros else None
        added = macro - own if macro is not None and own is not None else None
        values[release.name] = {
            "total": total,
            "macro": macro,
            "share": 100 * macro / total if total and macro is not None else None,
            "own": own,
            "added": added,
            "own share": 100 * own / (total - added) if total and added is not None else None,
            "macro leakage": macros["leakage_uw"] if macros else None,
            "leakage": power.get("leakage_power_mw"),
        }
    labels = [
        ("total", "Workload power, mW", 2, "report.json"),
        ("macro", "Macro power, mW", 2, "report.json"),
        ("share", "Macro share, %", 1, "report.json"),
        ("own", "Macros' Liberty power, mW", 2, "power/instances.tsv"),
        ("added", "Added per macro, mW", 2, "report.json, power/instances.tsv"),
        ("own share", "Macro share without the added power, %", 1, "report.json, power/instances.tsv"),
        ("macro leakage", "Macro leakage in the run, uW", 1, "power/instances.tsv"),
        ("leakage", "Leakage of all cells, mW", 3, "report.json"),
    ]
    for key, label, digits, source in labels:
        before, after = values[old.name][key], values[new.name][key]
        rows.append([label, show(before, digits), show(after, digits), change(before, after, digits),
                     f"sign-off {source}"])
    paragraph("The workload runs at TT on the final netlist with its parasitics. The sign-off adds a fixed "
              "power to every memory instance on top of its Liberty power, and the macro figure holds both.")
    table(["Figure", old.name, new.name, "Change", "Source"], rows)


def print_clock(old, new):
    section(f"{CLOCK_PORT} tree")
    keys = [(mode, corner) for mode in MODES for corner in CORNERS]
    rows = []
    for key in keys:
        before, after = get(old.clocks, key), get(new.clocks, key)
        row = [key[0], key[1]]
        for field in ("insertion", "skew"):
            row += [show(get(before, field)), show(get(after, field)),
                    change(get(before, field), get(after, field))]
        row += [show(get(before, "sinks")), show(get(after, "sinks")),
                both(get(before, "path"), get(after, "path"), old.checks, new.checks, "checks")]
        rows.append(row)
    paragraph("Insertion is the latest clock arrival at a sink, and skew is the latest less the earliest, "
              "in ps, from the clock check of each mode and corner.")
    table(["Mode", "Corner", f"Insertion {old.name}", f"Insertion {new.name}", "Change", f"Skew {old.name}",
           f"Skew {new.name}", "Change", f"Sinks {old.name}", f"Sinks {new.name}", "Source"], rows)
    labels = [("buffers", "Buffers"), ("inverters", "Inverters"), ("clock gates", "Clock gates"),
              ("other cells", "Other combinational cells"), ("nets", "Nets"), ("register pins", "Register clock pins"),
              ("macro pins", "Macro pins"), ("gate enables", "Clock gate enables"), ("ports", "Other ports")]
    rows = []
    for key, label in labels:
        before = old.tree.get(key, 0) if old.tree is not None else None
        after = new.tree.get(key, 0) if new.tree is not None else None
        rows.append([label, show(before), show(after), change(before, after), "layout DEF"])
    paragraph(f"The cells are counted in the DEF along every net from the {CLOCK_PORT} port. A buffer, "
              "inverter, clock gate or other combinational cell that such a net reaches at an input is counted "
              "once, and its output nets are followed. A register, latch or memory ends the walk, so the "
              "clk_half tree behind the divider flop is not counted. Clock gates count at their clock pin alone.")
    table(["Cells and pins", old.name, new.name, "Change", "Source"], rows)


def print_timing(old, new):
    section("Worst paths")
    keys = [(mode, corner) for mode in MODES for corner in CORNERS]
    checks = [("max", "setup"), ("min", "hold"), ("ost_max", "OST setup"), ("ost_min", "OST hold")]
    rows = []
    path_rows = []
    for key in keys:
        before, after = get(old.timing, key), get(new.timing, key)
        source = both(get(before, "path"), get(after, "path"), old.signoff, new.signoff, "sign-off")
        for field, label in checks:
            slack_before = get(before, "paths", field)
            slack_after = get(after, "paths", field)
            ps_before = 1e3 * slack_before[0] if slack_before else None
            ps_after = 1e3 * slack_after[0] if slack_after else None
            rows.append([key[0], key[1], label, show(ps_before), show(ps_after), change(ps_before, ps_after), source])
            for release, found in ((old, slack_before), (new, slack_after)):
                if found:
                    path_rows.append([key[0], key[1], label, release.name, show(1e3 * found[0]), found[1], found[2]])
    paragraph("Slack is in ps at each mode and corner of the sign-off timing, with extracted parasitics. "
              "An OST path starts or ends at a pin of a memory under u_core.u_ost.")
    table(["Mode", "Corner", "Check", old.name, new.name, "Change", "Source"], rows)
    table(["Mode", "Corner", "Check", "Release", "Slack", "Startpoint", "Endpoint"], path_rows)


def print_hold(old, new):
    section("Hold repair per class")
    rows = []
    for name, mode in HOLD_CLASSES:
        before, after = get(old.hold, name), get(new.hold, name)
        row = [name.replace("_", " ")]
        for field, digits in (("endpoints", 0), ("violations", 0), ("worst", 1), ("cells", 0), ("area", 2)):
            row += [show(get(before, field), digits), show(get(after, field), digits)]
        row.append(both(get(before, "path"), get(after, "path"), old.checks, new.checks, "checks"))
        rows.append(row)
    paragraph("Worst slack is the FF hold slack in ps. Cells and area are the hold buffers and delay cells "
              "of each class, in um2.")
    table(["Class", f"Ends {old.name}", f"Ends {new.name}", f"Violating {old.name}", f"Violating {new.name}",
           f"Worst {old.name}", f"Worst {new.name}", f"Cells {old.name}", f"Cells {new.name}",
           f"Area {old.name}", f"Area {new.name}", "Source"], rows)


def print_ir(old, new):
    section("Static IR drop")
    rows = []
    for rail in RAILS:
        before, after = get(old.ir, rail), get(new.ir, rail)
        rows.append([rail, show(get(before, "mv"), 2), show(get(after, "mv"), 2),
                     change(get(before, "mv"), get(after, "mv"), 2),
                     show(get(before, "percent"), 2), show(get(after, "percent"), 2),
                     both(get(before, "path"), get(after, "path"), old.signoff, new.signoff, "sign-off")])
    paragraph("The worst static drop on each rail at the workload's power, in mV and in percent of the supply.")
    table(["Rail", f"{old.name} mV", f"{new.name} mV", "Change", f"{old.name} %", f"{new.name} %", "Source"], rows)


def print_slvt(old, new):
    section("Threshold flavors")
    rows = []
    counts = []
    for release in (old, new):
        flavors = release.census["flavors"] if release.census else None
        counts.append(flavors)
    source = both(get(old.census, "path"), get(new.census, "path"), old.checks, new.checks, "checks")
    totals = [sum(flavors.values()) if flavors else None for flavors in counts]
    for flavor, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        values = [flavors[flavor] if flavors else None for flavors in counts]
        rows.append([label, show(values[0]), show(values[1]), change(values[0], values[1]), source])
    rows.append(["Standard cells", show(totals[0]), show(totals[1]), change(totals[0], totals[1]), source])
    shares = [100 * flavors["SL"] / total if flavors else None for flavors, total in zip(counts, totals)]
    rows.append(["SLVT share, %", show(shares[0], 2), show(shares[1], 2), change(shares[0], shares[1], 2), source])
    paragraph("Standard cells are the placed logic and spare cells, without taps, fillers and memories.")
    table(["Cells", old.name, new.name, "Change", "Source"], rows)


def print_units(path):
    section("Cells per unit")
    if not path or not os.path.isfile(path):
        paragraph(f"The unit census comparison ({path or 'not given'}) is absent, so cells per unit are not "
                  "compared here. The target unit-census-release writes it.")
        return
    lines = open(path).read().splitlines()
    if len(lines) < 2 or not re.fullmatch(r"=+", lines[1]) or not any(line.startswith("total") for line in lines):
        raise InputError(f"{path}: not a unit comparison")
    body = lines[2:]
    while body and not body[0].strip():
        body.pop(0)
    for line in body:
        print(line)
    print()
    inside = os.path.relpath(path)
    if inside.startswith(os.pardir):
        raise InputError(f"{path}: outside the project")
    print(f"Source: {inside}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Tables of two releases' layouts, sign-off and own checks.")
    for which in ("old", "new"):
        parser.add_argument(f"--{which}", required=True, metavar="NAME", help="release name, as 4.1")
        parser.add_argument(f"--{which}-def", required=True, metavar="DEF", help="the layout's final DEF")
        parser.add_argument(f"--{which}-signoff", required=True, metavar="DIR", help="sign-off folder of the level")
        parser.add_argument(f"--{which}-checks", required=True, metavar="DIR", help="own checks folder")
        parser.add_argument(f"--{which}-build", metavar="DIR",
                            help="build folder outside the project, whose files are then named from it")
        parser.add_argument(f"--{which}-source", metavar="TEXT",
                            help="the release and commit that built that folder, as 'release 4.1, commit 086df26'")
    parser.add_argument("--units", help="unit census comparison to include where present")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    platform = arguments.platform
    try:
        outputs = read_cell_pins(platform)
    except InputError as error:
        sys.exit(f"release_compare: {error}")
    old = Release(arguments.old, arguments.old_def, arguments.old_signoff, arguments.old_checks,
                  arguments.old_build, arguments.old_source)
    new = Release(arguments.new, arguments.new_def, arguments.new_signoff, arguments.new_checks,
                  arguments.new_build, arguments.new_source)
    for release in (old, new):
        release.read(outputs)

    title = f"Release {old.name} against release {new.name}"
    print(title)
    print("=" * len(title))
    print()
    paragraph("Written by scripts/release_compare.py (make release-compare) from the folders below.")
    print_sources(old, new)
    print_memories(old, new, platform)
    print_power(old, new)
    print_clock(old, new)
    print_timing(old, new)
    print_hold(old, new)
    print_ir(old, new)
    print_slvt(old, new)
    try:
        print_units(arguments.units)
    except InputError as error:
        old.problems.append(str(error))

    problems = old.problems + new.problems
    if problems:
        section("Faults in the inputs")
        for problem in problems:
            print(f"- {problem}")
            print(f"release_compare: {problem}", file=sys.stderr)
        print()
        sys.exit(1)


if __name__ == "__main__":
    main()
