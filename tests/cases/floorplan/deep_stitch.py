#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER = "BUFx2_ASAP7_75t_R"
BUFFER_LIKE = re.compile(r"(BUF|HB|INV|CKINVDC)")
SITE = 54                               # DEF units at 1000 per um
SPARE_FLOP = re.compile(r"spare_c\d+_flop_\d+$")


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"deep_stitch: no {name} section")
    return match


def split_statements(body):
    return [item.strip() + " ;" for item in body.split(";") if item.strip()]


def main():
    parser = argparse.ArgumentParser(description="Lengthens one scan stitch of a placed DEF by a chain of buffers.")
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("form", choices=("intact", "cut"),
                        help="intact reaches the SI pin, cut leaves the last buffer driving nothing")
    parser.add_argument("--buffers", type=int, default=20)
    arguments = parser.parse_args()
    if arguments.buffers < 1:
        sys.exit("deep_stitch: at least one buffer")

    with open(arguments.placed) as handle:
        text = handle.read()

    # CELLS
    components = section(text, "COMPONENTS")
    masters = {}
    places = {}
    for item in split_statements(components.group(2)):
        words = item.split()
        if words[0] != "-":
            continue
        masters[words[1]] = words[2]
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if placed:
            places[words[1]] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))

    # STITCH
    # The first net in the file from one scan flop's QN to the next flop's SI
    # whose other loads are no buffers or inverters, so that the only way on
    # to a flop is the new chain.
    nets = section(text, "NETS")
    statements = split_statements(nets.group(2))
    chosen = None
    for index, item in enumerate(statements):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
        scan_flop = [instance for instance, pin in connections
                     if instance in masters and masters[instance].startswith("SDFH")
                     and not SPARE_FLOP.match(instance.replace("\\", ""))]
        driver = [instance for instance, pin in connections if pin == "QN" and instance in scan_flop]
        receiver = [instance for instance, pin in connections if pin == "SI" and instance in scan_flop]
        others = [masters.get(instance, "") for instance, pin in connections if pin not in ("QN", "SI")]
        if len(driver) == 1 and len(receiver) == 1 and driver != receiver \
                and not any(BUFFER_LIKE.match(master) for master in others) \
                and driver[0] in places and receiver[0] in places:
            chosen = (index, driver[0], receiver[0])
            break
    if chosen is None:
        sys.exit("deep_stitch: no scan stitch from QN to SI found")
    index, driver, receiver = chosen
    net_name = statements[index].split()[1]
    print(f"deep_stitch: net {net_name} from {driver} QN to {receiver} SI, "
          f"{arguments.buffers} buffers, {arguments.form}")

    # BUFFER CHAIN
    # The buffers stand between the two flops in the receiving flop's row.
    start_x, _, _ = places[driver]
    end_x, row_y, orientation = places[receiver]
    buffers = [f"deep_stitch_buffer_{number}" for number in range(1, arguments.buffers + 1)]
    new_components = []
    for number, name in enumerate(buffers, start=1):
        x = start_x + (end_x - start_x) * number // (arguments.buffers + 1)
        x -= x % SITE
        new_components.append(f"    - {name} {BUFFER} + PLACED ( {x} {row_y} ) {orientation} ;")

    receiver_pin = re.compile(rf"\(\s*{re.escape(receiver)}\s+SI\s*\)\s*")
    statements[index], found = receiver_pin.subn(f"( {buffers[0]} A ) ", statements[index], count=1)
    if not found:
        sys.exit(f"deep_stitch: {receiver} SI not on {net_name}")
    new_nets = []
    for number in range(1, arguments.buffers):
        new_nets.append(f"- deep_stitch_net_{number} ( {buffers[number - 1]} Y ) ( {buffers[number]} A ) + USE SIGNAL ;")
    if arguments.form == "intact":
        new_nets.append(f"- deep_stitch_net_{arguments.buffers} ( {buffers[-1]} Y ) ( {receiver} SI ) + USE SIGNAL ;")

    # WRITE
    component_count = int(components.group(1)) + len(new_components)
    component_text = (f"COMPONENTS {component_count} ;\n{components.group(2)}"
                      + "\n".join(new_components) + "\nEND COMPONENTS\n")
    net_count = int(nets.group(1)) + len(new_nets)
    net_text = (f"NETS {net_count} ;\n" + "\n".join("    " + item for item in statements + new_nets)
                + "\nEND NETS\n")
    spans = sorted([(components.start(), components.end(), component_text), (nets.start(), nets.end(), net_text)])
    pieces = []
    position = 0
    for start, end, replacement in spans:
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    with open(arguments.output, "w") as handle:
        handle.write("".join(pieces))
    return 0


if __name__ == "__main__":
    sys.exit(main())
