#!/usr/bin/env python3
import re
import sys

CELL_START = re.compile(r"^  cell (\S+) (\S+)$")
PORT = re.compile(r"^    connect \\(\S+) (.+)$")


def fail(message):
    print(f"ungate: {message}", file=sys.stderr)
    sys.exit(1)


def read_cells(lines):
    cells = []
    index = 0
    while index < len(lines):
        match = CELL_START.match(lines[index])
        if match:
            end = index
            while lines[end] != "  end":
                end += 1
            ports = {}
            for line in lines[index + 1:end]:
                port = PORT.match(line)
                if port:
                    ports[port.group(1)] = port.group(2).strip()
            cells.append({"type": match.group(1), "name": match.group(2),
                          "start": index, "end": end, "ports": ports})
            index = end
        index += 1
    return cells


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.read().split("\n")

    modules = [line for line in lines if line.startswith("module ")]
    if len(modules) != 1:
        fail(f"expected one flat module, found {len(modules)}")

    cells = read_cells(lines)
    gates = [cell for cell in cells if cell["type"] == "\\dmu_clock_gate"]
    if not gates:
        fail("no clock gate found")

    # GATE TABLE
    # In functional mode the test enable must be the constant 0.
    by_gclk = {}
    for gate in gates:
        ports = gate["ports"]
        for name in ("clk", "enable", "test_enable", "gclk"):
            if name not in ports:
                fail(f"{gate['name']} has no {name} connection")
        if ports["test_enable"] != "1'0":
            fail(f"{gate['name']} test_enable is {ports['test_enable']}, not 0")
        by_gclk[ports["gclk"]] = gate
    for gate in gates:
        if gate["ports"]["clk"] in by_gclk:
            fail(f"{gate['name']} is clocked by another gate")

    # GATED REGISTERS
    edits = {}
    moved = {gclk: 0 for gclk in by_gclk}
    for cell in cells:
        clock = cell["ports"].get("CLK")
        if clock is None or clock not in by_gclk:
            continue
        if cell["type"] != "$dff":
            fail(f"{cell['name']} of type {cell['type']} on a gated clock")
        gate = by_gclk[clock]
        edits[cell["start"]] = (cell, gate)
        moved[clock] += 1

    for gclk, count in moved.items():
        if count == 0:
            fail(f"{by_gclk[gclk]['name']} clocks no register")

    # Every other use of a gated clock would escape the rewrite.
    gated_wires = {gclk.split(" ")[0] for gclk in by_gclk}
    handled = set()
    for cell, gate in edits.values():
        handled.update(range(cell["start"], cell["end"] + 1))
    for gate in gates:
        handled.update(range(gate["start"], gate["end"] + 1))
    for number, line in enumerate(lines):
        if number in handled or line.startswith(("  wire ", "  attribute ", "  connect ")):
            continue
        for wire in gated_wires:
            if re.search(re.escape(wire) + r"(\s|$)", line):
                fail(f"gated clock {wire} used outside a register clock: {line.strip()}")

    # REWRITE
    output = []
    skip_until = -1
    gate_starts = {gate["start"]: gate for gate in gates}
    for number, line in enumerate(lines):
        if number <= skip_until:
            continue
        if number in gate_starts:
            while output and output[-1].startswith("  attribute "):
                output.pop()
            skip_until = gate_starts[number]["end"]
            continue
        if number in edits:
            cell, gate = edits[number]
            output.append(f"  cell $dffe {cell['name']}")
            output.append("    parameter \\EN_POLARITY 1'1")
            for body in lines[number + 1:cell["end"]]:
                port = PORT.match(body)
                if port and port.group(1) == "CLK":
                    output.append(f"    connect \\CLK {gate['ports']['clk']}")
                    output.append(f"    connect \\EN {gate['ports']['enable']}")
                else:
                    output.append(body)
            output.append("  end")
            skip_until = cell["end"]
            continue
        output.append(line)

    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print(f"ungate: {len(gates)} gates, {len(edits)} registers moved onto their enables")


if __name__ == "__main__":
    main()
