#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
MACRO = re.compile(r"^fake(ram|regfile)")
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]")
INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}

# Units whose children are listed as units of their own, and wrappers that
# the top level flattens into dmu_reset.
EXPANDED = {"dmu_core"}
TOP_ROW = "dmu_reset and top level"
RESET_PARTS = {"dmu_reset_sync", "dmu_clock_mux", "dmu_clock_divider"}

# Name prefixes of the cells that the layout adds
LAYOUT_CLASSES = [
    ("hold buffers", ("hold",)),
    ("clock tree", ("clkbuf_", "memory_clock_", "scan_clock_", "clkgate_enable", "divider_data_", "clone_",
                    "u_reset.u_half_out_mux")),
    ("scan lockup latches and scan buffers", ("scan_lockup_", "scan_out_buffer_", "scan_en_tree_")),
    ("port buffers", ("input", "output")),
    ("repair buffers", ("rebuffer", "load_slew", "split", "wire", "max_cap", "max_length")),
    ("logic rebuilt by timing repair", ("remap",)),
]


def unit_name(module):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1), [])
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                current.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def count_module(modules, name, cache):
    if name in cache:
        return cache[name]
    cells = flops = macros = 0
    for master, _ in modules[name]:
        if master in modules:
            sub_cells, sub_flops, sub_macros = count_module(modules, master, cache)
            cells += sub_cells
            flops += sub_flops
            macros += sub_macros
        elif MACRO.match(master):
            macros += 1
        else:
            cells += 1
            flops += bool(FLOP.match(master))
    cache[name] = (cells, flops, macros)
    return cache[name]


def census_by_unit(modules, top):
    rows = defaultdict(lambda: [0, 0, 0, 0])
    cache = {}

    def add(key, counts, instances=1):
        row = rows[key]
        row[0] += instances
        for index, value in enumerate(counts):
            row[index + 1] += value

    def visit(module, glue):
        for master, _ in modules[module]:
            if master in modules and unit_name(master) in EXPANDED:
                visit(master, unit_name(master) + ", own logic")
            elif master in modules and unit_name(master) in RESET_PARTS:
                add(TOP_ROW, count_module(modules, master, cache), 0)
            elif master in modules:
                add(unit_name(master), count_module(modules, master, cache))
            elif MACRO.match(master):
                add(glue, (0, 0, 1), 0)
            else:
                add(glue, (1, int(bool(FLOP.match(master))), 0), 0)

    visit(top, TOP_ROW)
    return rows


def print_units(rows):
    width = max(len(key) for key in rows) + 6
    print(f"{'unit':<{width}} {'cells':>8} {'flops':>8} {'macros':>7}")
    totals = [0, 0, 0]
    for key, (instances, cells, flops, macros) in sorted(rows.items(), key=lambda item: -item[1][1]):
        label = key if instances <= 1 else f"{key} (x{instances})"
        print(f"{label:<{width}} {cells:>8,} {flops:>8,} {macros:>7}")
        totals = [totals[0] + cells, totals[1] + flops, totals[2] + macros]
    print(f"{'total':<{width}} {totals[0]:>8,} {totals[1]:>8,} {totals[2]:>7}")


def flat_names(path):
    names = set()
    for module in read_netlist(path).values():
        for _, instance in module:
            names.add(instance.replace("\\", ""))
    return names


def print_layout(census_path, synthesized):
    counts = defaultdict(int)
    area = defaultdict(float)
    with open(census_path) as census:
        for line in census:
            fields = line.split()
            if len(fields) != 4 or fields[3] not in ("cell", "spare", "tap"):
                continue
            name = fields[0].replace("\\", "")
            if fields[3] == "tap":
                group = "taps (not counted as placed cells)"
            elif fields[3] == "spare":
                group = "spare cells and their ties"
            elif name in synthesized:
                group = "synthesized cells kept"
            elif fields[1].startswith("TIE"):
                group = "tie cells at macro pins"
            else:
                group = "other layout cells"
                for label, prefixes in LAYOUT_CLASSES:
                    if name.startswith(prefixes):
                        group = label
                        break
            counts[group] += 1
            area[group] += float(fields[2])
    width = max(len(key) for key in counts) + 2
    print(f"{'placed group':<{width}} {'cells':>8} {'area um2':>10}")
    placed = 0
    for key in sorted(counts, key=lambda item: -counts[item]):
        print(f"{key:<{width}} {counts[key]:>8,} {area[key]:>10.1f}")
        if not key.startswith("taps"):
            placed += counts[key]
    print(f"{'placed cells':<{width}} {placed:>8,}")


def main():
    parser = argparse.ArgumentParser(description="Cells and flops per unit of a netlist synthesized with its hierarchy kept, "
                                                 "and the cells that the layout adds.")
    parser.add_argument("netlist", help="hierarchical netlist")
    parser.add_argument("--top", default="dmu")
    parser.add_argument("--placed", help="instance census of a layout (name, master, area, kind)")
    parser.add_argument("--synth", help="flat netlist that the layout was built from")
    arguments = parser.parse_args()
    if arguments.placed and not arguments.synth:
        sys.exit("unit_census: --placed needs --synth")

    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"unit_census: no module {arguments.top} in {arguments.netlist}")
    if len(modules) < 2:
        sys.exit(f"unit_census: {arguments.netlist} holds no hierarchy")
    print_units(census_by_unit(modules, arguments.top))

    if arguments.placed:
        print()
        print_layout(arguments.placed, flat_names(arguments.synth))


if __name__ == "__main__":
    main()
