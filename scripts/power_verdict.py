"""Workload power from a per-instance table, with each memory's adder from the limits, against the goal."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("--memories", type=int, default=12)
parser.add_argument("--limit-mw", type=float, required=True)
args = parser.parse_args()

adders = {}
with open(args.limits) as limits:
    for line in limits:
        match = re.match(r"macro_mw\.(\S+)\s*=\s*([0-9.]+)", line)
        if match:
            adders[match.group(1)] = float(match.group(2))
if not adders:
    sys.exit(f"POWER FAIL: no macro_mw in {args.limits}")

cells = 0.0
macros = 0.0
added = 0.0
memories = 0
rows = 0
with open(args.table) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        sys.exit(f"POWER FAIL: unknown header in {args.table}")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"POWER FAIL: unparsed line in {args.table}: {line.strip()}")
        try:
            power = float(fields[5]) * 1000
        except ValueError:
            sys.exit(f"POWER FAIL: unparsed line in {args.table}: {line.strip()}")
        rows += 1
        if fields[1] in adders:
            memories += 1
            macros += power
            added += adders[fields[1]]
        else:
            cells += power
if memories != args.memories:
    sys.exit(f"POWER FAIL: {memories} memories in {args.table}, expected {args.memories}")

total = cells + macros + added
print(f"power: {rows} instances, cells {cells:.2f} mW, memories' Liberty power {macros:.2f} mW, "
      f"adders {added:.1f} mW for {memories} memories, total {total:.2f} mW")
if total > args.limit_mw:
    print(f"POWER FAIL: {total:.2f} mW, over {args.limit_mw} mW")
    sys.exit(1)
print(f"POWER PASS: {total:.2f} mW, within {args.limit_mw} mW")
