#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

# MACRO FIGURES
# The kit's macro Liberty charges this energy at every edge of a clock pin,
# whatever the enables do.
CLOCK_EDGE_J = 1.345e-12
FIXED_MACRO_W = {
    "fakeram_256x64": 4e-3,
    "fakeregfile_128x64": 3e-3,
    "fakeregfile_64x64": 3e-3,
}
MACRO_PORTS = {
    "fakeram_256x64": [("read and write", "clk", "ce_in", "we_in")],
    "fakeregfile_128x64": [("write", "wclk", "wen_in", None), ("read", "rclk", "ren_in", None)],
    "fakeregfile_64x64": [("write", "wclk", "wen_in", None), ("read", "rclk", "ren_in", None)],
}

# CLOCK ROOTS
# clk_half is seen at its forwarded output, which toggles with the clk_half tree.
ROOTS = [
    ("clk_core", "clk_core"),
    ("clk_half", "clk_half_out"),
    ("clk_rx0", "clk_rx0"),
    ("clk_rx1", "clk_rx1"),
    ("clk_ring", "clk_ring"),
    ("scan_clk", "scan_clk"),
]
RATE_TOLERANCE = 1e-5

# CELL NAMES
PHYSICAL_CELL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
MACRO_CELL = re.compile(r"^fake(ram|regfile)")
REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
GATE_CELL = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE")
SPARE_NAME = re.compile(r"^spare_c\d+_[a-z0-9]+_\d+$")
CLOCK_NAMES = [
    re.compile(r"^clkbuf_"),
    re.compile(r"^memory_clock_\d+$"),
    re.compile(r"^clone_\d+_u_reset_u_\w+_mux_u_mux$"),
    re.compile(r"^u_reset\.(\w+\.)?u_(\w+_)?(mux|buf)$"),
]
SCAN_CLOCK_NAME = re.compile(r"^scan_clock_")
HOLD_NAME = re.compile(r"^hold(_scan_)?\d+$")
LOGIC_NAMES = [
    re.compile(r"^_\d+_$"),
    re.compile(r"^(rebuffer|remap|input|output|load_slew|split|wire|max_cap|max_length"
               r"|eco_patch_cell|eco_patch_isolation|clkgate_enable|scan_out_buffer_)\d+$"),
    re.compile(r"^divider_data_\d+$"),
    re.compile(r"\."),
]

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit("power_table: " + message)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_instances(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        fail(f"{path}:1: header is not {' '.join(INSTANCE_HEADER)}")
    instances = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
        try:
            power = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: power is not a number")
        instances.append((fields[0], fields[1], *power))
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(path):
    pins = {}
    ports = {}
    depth = 0
    for number, line in enumerate(read_lines(path), start=1):
        # The file ends with the loop that applies the values in the timer.
        if depth or line.startswith("foreach "):
            depth += line.count("{") - line.count("}")
            continue
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: line not understood")
        name = match.group(1).replace("\\", "")
        try:
            value = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail(f"{path}:{number}: activity is not a number")
        instance, dot, pin = name.rpartition(".")
        if dot:
            pins.setdefault(instance, {})[pin] = value
        else:
            ports[name] = value
    if depth:
        fail(f"{path}: a block is not closed")
    if not pins:
        fail(f"{path}: no pin activity")
    return pins, ports


def strip_indices(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def unit_and_bank(instance):
    path = strip_indices(instance)
    if "." not in path:
        return "(top level)", re.sub(r"_\d+", "", path)
    return path.rpartition(".")[0], path


def classify(instance, cell):
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if cell in FIXED_MACRO_W:
        return "memory"
    # A memory without figures would pass as logic by its dotted name.
    if MACRO_CELL.match(cell):
        return None
    if SPARE_NAME.match(instance):
        return "spare"
    if REGISTER_CELL.match(cell):
        return "register"
    if GATE_CELL.match(cell):
        return "clock"
    if SCAN_CLOCK_NAME.match(instance) or any(pattern.search(instance) for pattern in CLOCK_NAMES):
        return "clock"
    if HOLD_NAME.match(instance):
        return "hold"
    if TIE_CELL.match(cell) or any(pattern.search(instance) for pattern in LOGIC_NAMES):
        return "logic"
    return None


def milliwatt(watt):
    return f"{watt * 1e3:.3f}"


def share(value):
    return f"{value:.4f}"


def table(caption, header, rows, align=None):
    cells = [header] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{item:{side}{width}}" for item, side, width in zip(row, align, widths)).rstrip()

    print(f".. table:: {caption}")
    print()
    for text in [rule, line(header), rule] + [line(row) for row in cells[1:]] + [rule]:
        print("   " + text)
    print()


class Clocks:
    def __init__(self, ports, pins, gates):
        self.roots = []
        for domain, port in ROOTS:
            if port not in ports:
                fail(f"activity has no entry for clock port {port}")
            self.roots.append((domain, ports[port][0]))
        self.gated = {}
        for instance in gates:
            output = pins.get(instance, {}).get("GCLK")
            domain = self.root(pins.get(instance, {}).get("CLK", (0.0, 0.0))[0])
            if output and domain:
                self.gated.setdefault(output, set()).add(domain)

    def root(self, rate):
        found = [domain for domain, root_rate in self.roots
                 if root_rate > 0 and abs(rate - root_rate) <= RATE_TOLERANCE * root_rate]
        return found[0] if len(found) == 1 else None

    def domain(self, activity):
        if not activity:
            return "no activity"
        rate, probability = max(activity)
        direct = self.root(rate)
        if direct:
            return direct
        if rate == 0:
            return "idle"
        parents = self.gated.get((rate, probability), set())
        if len(parents) == 1:
            return next(iter(parents)) + " gated"
        return "gated, parent not found"


def clock_pin_energy(registers, pins):
    # A register whose data and output never toggle spends its internal power
    # on its clock pin alone, so it calibrates the clock-pin energy per cycle.
    quiet = {}
    for instance, cell, internal, _, _, _ in registers:
        activity = pins.get(instance, {})
        clock = activity.get("CLK", (0.0, 0.0))[0]
        data = [activity.get(pin, (0.0, 0.0))[0] for pin in ("D", "Q", "QN")]
        if clock > 0 and not any(data):
            quiet.setdefault(cell, []).append(internal / (clock / 2))
    if not quiet:
        fail("no register with a quiet data pin to calibrate the clock-pin energy")
    every = statistics.median(value for values in quiet.values() for value in values)
    energy = {cell: (statistics.median(values), len(values))
              for cell, values in quiet.items() if len(values) >= 5}
    return energy, every


def main():
    parser = argparse.ArgumentParser(description="Power tables of a sign-off power report.")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off folder")
    parser.add_argument("activity", help="activity/activity.tcl of the same folder")
    parser.add_argument("--tolerance", type=float, default=0.001,
                        help="largest share of the standard cells' power left unclassified (default 0.001)")
    parser.add_argument("--unclassified-cells", type=int, default=10,
                        help="most cells left unclassified (default 10)")
    parser.add_argument("--min-flops", type=int, default=32,
                        help="smallest unit or register bank listed on its own (default 32)")
    arguments = parser.parse_args()

    instances = read_instances(arguments.instances)
    pins, ports = read_activity(arguments.activity)

    # CLASSIFY
    kinds = {}
    unknown = []
    for row in instances:
        kind = classify(row[0], row[1])
        if kind is None:
            unknown.append(row)
        else:
            kinds.setdefault(kind, []).append(row)
    cell_power = sum(row[5] for row in instances if row[1] not in FIXED_MACRO_W)
    unknown_power = sum(row[5] for row in unknown)
    if len(unknown) > arguments.unclassified_cells or unknown_power > arguments.tolerance * cell_power:
        names = ", ".join(f"{row[0]} ({row[1]})" for row in unknown[:5])
        fail(f"{len(unknown)} cells with {unknown_power / max(cell_power, 1e-30):.2%} of the standard cells' "
             f"power are not classified, tolerance {arguments.unclassified_cells} cells and "
             f"{arguments.tolerance:.2%}: {names}")
    gates = [row[0] for row in kinds.get("clock", []) if GATE_CELL.match(row[1])]
    clocks = Clocks(ports, pins, gates)

    # MEMORIES
    memories = kinds.get("memory", [])
    memory_groups = {}
    ports_rows = []
    for instance, cell, internal, switching, leakage, total in memories:
        activity = pins.get(instance, {})
        clock_power = 0.0
        for port, clock_pin, enable, write_enable in MACRO_PORTS[cell]:
            for pin in (clock_pin, enable, write_enable):
                if pin and pin not in activity:
                    fail(f"activity has no entry for {instance}.{pin}")
            rate = activity[clock_pin][0]
            clock_power += rate * CLOCK_EDGE_J
            access = activity[enable][1]
            written = share(activity[write_enable][1]) if write_enable else ""
            domain = clocks.domain([activity[clock_pin]])
            ports_rows.append([instance, port, domain, share(access), written,
                               milliwatt(rate * CLOCK_EDGE_J)])
        name = strip_indices(instance).rpartition(".")[0]
        group = memory_groups.setdefault(name, [cell, 0, 0.0, 0.0, 0.0, 0.0])
        group[1] += 1
        group[2] += clock_power
        group[3] += internal - clock_power
        group[4] += switching + leakage
        group[5] += FIXED_MACRO_W[cell]

    memory_rows = []
    for name, (cell, count, clock_power, data_power, other, fixed) in sorted(memory_groups.items()):
        memory_rows.append([name, cell, count, milliwatt(clock_power), milliwatt(data_power),
                            milliwatt(other), milliwatt(fixed),
                            milliwatt(clock_power + data_power + other + fixed)])
    totals = [sum(group[index] for group in memory_groups.values()) for index in range(1, 6)]
    memory_rows.append(["total", "", totals[0], milliwatt(totals[1]), milliwatt(totals[2]),
                        milliwatt(totals[3]), milliwatt(totals[4]), milliwatt(sum(totals[1:]))])
    # POWER BY KIND
    labels = [
        ("memory", "memories, Liberty"),
        ("register", "registers"),
        ("clock", "clock tree buffers and clock gates"),
        ("logic", "logic"),
        ("hold", "hold buffers"),
        ("spare", "spare cells, tied"),
    ]
    kind_rows = []
    grand = [0, 0.0, 0.0, 0.0, 0.0]
    for kind, label in labels:
        rows = kinds.get(kind, [])
        sums = [len(rows)] + [sum(row[index] for row in rows) for index in range(2, 6)]
        grand = [a + b for a, b in zip(grand, sums)]
        kind_rows.append([label, sums[0]] + [milliwatt(value) for value in sums[1:]])
    fixed = sum(FIXED_MACRO_W[row[1]] for row in memories)
    kind_rows.append(["memories, fixed", len(memories), "", "", "", milliwatt(fixed)])
    if unknown:
        sums = [sum(row[index] for row in unknown) for index in range(2, 6)]
        grand = [grand[0] + len(unknown)] + [a + b for a, b in zip(grand[1:], sums)]
        kind_rows.append(["not classified", len(unknown)] + [milliwatt(value) for value in sums])
    kind_rows.append(["total", grand[0], milliwatt(grand[1]), milliwatt(grand[2]), milliwatt(grand[3]),
                      milliwatt(grand[4] + fixed)])
    table("Power by kind (filler and tap cells left out)",
          ["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW"], kind_rows)

    table("Memories: Liberty power split at the clock pins, and the fixed macro power",
          ["memory", "macro", "count", "clock pins mW", "data pins mW", "switching and leakage mW",
           "fixed mW", "total mW"], memory_rows, ["<", "<"] + [">"] * 6)

    # REGISTERS BY UNIT AND BANK
    registers = kinds.get("register", [])
    energy, every = clock_pin_energy(registers, pins)
    units = {}
    banks = {}
    for instance, cell, internal, switching, leakage, total in registers:
        activity = pins.get(instance, {})
        clock = activity.get("CLK", (0.0, 0.0))
        clock_power = min(internal, energy.get(cell, (every, 0))[0] * clock[0] / 2)
        unit, bank = unit_and_bank(instance)
        for key, store in ((unit, units), (bank, banks)):
            entry = store.setdefault(key, [0, 0.0, 0.0, set()])
            entry[0] += 1
            entry[1] += total
            entry[2] += clock_power
            entry[3].add(clocks.domain([clock]))

    def register_rows(store, limit, noun):
        rows = []
        rest = [0, 0.0, 0.0, 0]
        for key, (count, total, clock_power, domains) in sorted(store.items(), key=lambda item: -item[1][1]):
            if count < limit:
                rest = [rest[0] + count, rest[1] + total, rest[2] + clock_power, rest[3] + 1]
                continue
            rows.append([key, ", ".join(sorted(domains)), count, milliwatt(total), milliwatt(clock_power)])
        if rest[3]:
            rows.append([f"{rest[3]} {noun} under {limit} flops", "", rest[0], milliwatt(rest[1]),
                         milliwatt(rest[2])])
        count = sum(entry[0] for entry in store.values())
        rows.append(["total", "", count, milliwatt(sum(entry[1] for entry in store.values())),
                     milliwatt(sum(entry[2] for entry in store.values()))])
        return rows

    header = ["clock", "flops", "total mW", "clock pin mW"]
    table("Registers by unit (generate indices removed)", ["unit"] + header,
          register_rows(units, arguments.min_flops, "units"), ["<", "<", ">", ">", ">"])
    table("Registers by bank (bit and entry indices removed)", ["bank"] + header,
          register_rows(banks, arguments.min_flops, "banks"), ["<", "<", ">", ">", ">"])
    calibration = [[cell, count, f"{value * 1e15:.3f}"] for cell, (value, count) in sorted(energy.items())]
    calibration.append(["other register cells", "", f"{every * 1e15:.3f}"])
    table("Register clock-pin energy per clock cycle", ["cell", "quiet registers", "energy fJ"], calibration)
    print("A register's clock-pin power is its clock-pin energy per cycle times its clock cycles, but no")
    print("more than its internal power, which the Liberty's state tables make smaller for a register")
    print("whose D is often high. The energy of a cell is the median internal energy per cycle of its")
    print("quiet registers, whose D, Q and QN pins never toggle, where it has five or more.")
    print()

    # CLOCK TREE BY DOMAIN
    domains = {}
    for instance, cell, internal, switching, leakage, total in kinds.get("clock", []):
        activity = pins.get(instance, {})
        if GATE_CELL.match(cell):
            domain = clocks.domain([activity["CLK"]] if "CLK" in activity else [])
        elif SCAN_CLOCK_NAME.match(instance):
            domain = "scan_clk"
        else:
            domain = clocks.domain(list(activity.values()))
        entry = domains.setdefault(domain, [0, 0, 0.0, 0.0, 0.0, 0.0])
        entry[1 if GATE_CELL.match(cell) else 0] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            entry[2 + index] += value
    order = [domain for domain, _ in ROOTS]
    clock_rows = []
    for domain, entry in sorted(domains.items(), key=lambda item: (
            order.index(item[0].split()[0]) if item[0].split()[0] in order else len(order), item[0])):
        clock_rows.append([domain, entry[0], entry[1]] + [milliwatt(value) for value in entry[2:]])
    sums = [sum(entry[index] for entry in domains.values()) for index in range(6)]
    clock_rows.append(["total", sums[0], sums[1]] + [milliwatt(value) for value in sums[2:]])
    table("Clock tree by domain",
          ["domain", "buffers and muxes", "clock gates", "internal mW", "switching mW", "leakage mW",
           "total mW"], clock_rows)
    print("A clock cell belongs to the root whose port toggle rate equals the highest toggle rate on its")
    print("pins, within a relative 1e-5 (clk_half is taken at clk_half_out). A cell below every root rate")
    print("sits behind a clock gate, and takes the domain of the gate whose GCLK pin has the same toggle")
    print("rate and probability. A clock gate takes the domain of its CLK pin. The scan_clk cells are")
    print("found by name, because scan_clk does not toggle in the functional workload.")
    print()

    # MEMORY PORTS
    table("Memory ports: share of their clock's cycles with the enable high (static probability)",
          ["memory", "port", "clock", "access share", "write share", "clock pin mW"], ports_rows,
          ["<", "<", "<", ">", ">", ">"])


if __name__ == "__main__":
    main()
