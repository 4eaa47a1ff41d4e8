#!/usr/bin/env python3

import re
import sys

PIN = re.compile(r"(  PIN (\S+)\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*?\n  END \2\n)", re.S)


def shapes_of(text):
    return {match.group(2): [float(value) for value in match.group(3, 4, 5, 6)] for match in PIN.finditer(text)}


def replace(text, moves):
    def place(match):
        rect = moves.get(match.group(2))
        if rect is None:
            return match.group(0)
        return match.group(1) + " ".join(f"{value:.3f}" for value in rect) + match.group(7)
    return PIN.sub(place, text)


def swap(text, first, second):
    shapes = shapes_of(text)
    return replace(text, {first: shapes[second], second: shapes[first]})


case, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
shapes = shapes_of(text)
for name in ("lp_req_valid", "lp_req_ready", "ring_in_valid", "lp_adv_valid", "lp_rsp_data[31]", "lp_rsp_valid"):
    if name not in shapes:
        sys.exit(f"disorder_lef: no PIN {name} in {source}")

# Neighbours on one edge trade places
if case == "swap":
    text = swap(text, "lp_req_valid", "lp_req_ready")

# The ring input goes to the ring output's edge, clear of its pins
elif case == "edge":
    x1, y1, x2, y2 = shapes["ring_in_valid"]
    taken = [(rect[1] + rect[3]) / 2 for rect in shapes.values() if rect[2] == width]
    while any(abs((y1 + y2) / 2 - other) < 1.0 for other in taken):
        y1, y2 = y1 + 0.96, y2 + 0.96
    text = replace(text, {"ring_in_valid": [width - (x2 - x1), y1, width, y2]})

# A single pin lands inside the response data bus
elif case == "split":
    text = swap(text, "lp_adv_valid", "lp_rsp_data[31]")

# The cycle number bus runs the other way
elif case == "reverse":
    bits = [f"lp_adv_cycle[{index}]" for index in range(8)]
    text = replace(text, dict(zip(bits, [shapes[bit] for bit in reversed(bits)])))

# Half a track along the edge
elif case == "offtrack":
    x1, y1, x2, y2 = shapes["lp_rsp_valid"]
    text = replace(text, {"lp_rsp_valid": [x1 + 0.024, y1, x2 + 0.024, y2]})

# Cut off inside a pin
elif case == "truncated":
    text = text[:text.index("  PIN lp_req_data[64]") + 60]

else:
    sys.exit(f"disorder_lef: no case {case}")

with open(target, "w") as handle:
    handle.write(text)
