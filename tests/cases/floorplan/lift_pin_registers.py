#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER_LIKE = re.compile(r"(BUF|HB|INV|CKINVDC)")
OUTPUT_PINS = {"Y", "Q", "QN"}
ROW_HEIGHT = 0.270


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"lift_pin_registers: no {name} section")
    return match


def main():
    parser = argparse.ArgumentParser(description="Moves the registers that drive a TX bus north in a placed DEF.")
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--bus", default="tx0_data")
    parser.add_argument("--lift", type=float, default=40.0, help="um, rounded down to whole rows")
    arguments = parser.parse_args()

    with open(arguments.placed) as handle:
        text = handle.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_top = int(re.search(r"DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text).group(1))

    # CONNECTIVITY
    components = section(text, "COMPONENTS")
    masters = {}
    for line in components.group(2).splitlines():
        words = line.split()
        if len(words) > 2 and words[0] == "-":
            masters[words[1]] = words[2]
    drivers = {}
    inputs = {}
    pin_nets = {}
    for item in section(text, "NETS").group(2).split(";"):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item):
            if instance == "PIN":
                pin_nets[pin] = words[1]
            elif pin in OUTPUT_PINS:
                drivers[words[1]] = instance
            elif pin == "A":
                inputs[instance] = words[1]

    # REGISTERS
    registers = set()
    for pin, net in pin_nets.items():
        if not pin.startswith(arguments.bus + "["):
            continue
        for _ in range(25):
            instance = drivers.get(net)
            master = masters.get(instance, "")
            if master.startswith("SDFH"):
                registers.add(instance)
                break
            if not BUFFER_LIKE.match(master):
                break
            net = inputs.get(instance)
    if not registers:
        sys.exit(f"lift_pin_registers: no register drives {arguments.bus}")

    # MOVE
    # Whole rows keep each register on the site grid and in its orientation.
    rows = int(arguments.lift / ROW_HEIGHT)
    if rows % 2:
        rows -= 1
    lift = round(rows * ROW_HEIGHT * scale)
    moved = 0

    def move(match):
        nonlocal moved
        if match.group(2) not in registers:
            return match.group(0)
        y = int(match.group(5)) + lift
        if y > die_top:
            sys.exit(f"lift_pin_registers: {match.group(2)} would leave the die")
        moved += 1
        return f"{match.group(1)}{match.group(3)}{match.group(4)} {y}{match.group(6)}"

    pattern = re.compile(r"^(\s*-\s+(\S+)\s)(.*?\+\s+PLACED\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$", re.M)
    body = pattern.sub(move, components.group(2))
    if moved != len(registers):
        sys.exit(f"lift_pin_registers: moved {moved} of {len(registers)} registers")
    print(f"lift_pin_registers: {moved} {arguments.bus} registers moved {lift / scale:.3f} um north")
    with open(arguments.output, "w") as handle:
        handle.write(text[:components.start(2)] + body + text[components.end(2):])
    return 0


if __name__ == "__main__":
    sys.exit(main())
