"""Global-route overflow per window of the die, from the router's congestion report."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--width", type=float, default=339.12)
parser.add_argument("--height", type=float, default=88.02)
parser.add_argument("--window-x", type=float, default=30.0)
parser.add_argument("--window-y", type=float, default=20.0)
args = parser.parse_args()

columns = int(args.width // args.window_x) + 1
rows = int(args.height // args.window_y) + 1
overflow = [[0] * columns for _ in range(rows)]
entries = 0
pending = None
with open(args.report) as report:
    for line in report:
        line = line.strip()
        if line.startswith("violation type:") or line.startswith("srcs:") or not line:
            continue
        match = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$", line)
        if match:
            pending = int(match.group(3))
            continue
        match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer", line)
        if match and pending is not None:
            x = (float(match.group(1)) + float(match.group(3))) / 2
            y = (float(match.group(2)) + float(match.group(4))) / 2
            overflow[min(int(y // args.window_y), rows - 1)][min(int(x // args.window_x), columns - 1)] += pending
            entries += 1
            pending = None
            continue
        sys.exit(f"congestion_map: unparsed line: {line}")
if pending is not None:
    sys.exit("congestion_map: a congestion entry has no box")

print(f"{entries} congested gcell edges, overflow in tracks per {args.window_x:g} x {args.window_y:g} um window")
for row in reversed(range(rows)):
    print(f"y {row * args.window_y:4.0f} " + " ".join(f"{value:4d}" for value in overflow[row]))
print("      " + " ".join(f"{column * args.window_x:4.0f}" for column in range(columns)))
