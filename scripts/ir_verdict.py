"""Worst static drop per rail from the voltage files, against a share of the slow corner's supply."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--supply", type=float, default=0.63)
parser.add_argument("--limit-pct", type=float, default=3.0)
args = parser.parse_args()

failures = []
for net, ideal in (("VDD", args.supply), ("VSS", 0.0)):
    path = f"{args.folder}/{net}.csv"
    try:
        with open(path) as table:
            rows = list(csv.DictReader(table))
    except OSError as error:
        sys.exit(f"IR FAIL: {error}")
    if not rows:
        sys.exit(f"IR FAIL: {path} holds no node")
    worst = max(abs(float(row["Voltage"]) - ideal) for row in rows)
    where = max(rows, key=lambda row: abs(float(row["Voltage"]) - ideal))
    pct = 100 * worst / args.supply
    print(f"ir: {net} worst drop {worst * 1000:.1f} mV, {pct:.2f}% of {args.supply} V, "
          f"{100 * worst / 0.70:.2f}% of 0.70 V, at {where['Instance']} ({where['X location']}, {where['Y location']}) um")
    if pct > args.limit_pct:
        failures.append(f"{net} drops {worst * 1000:.1f} mV, over {args.limit_pct}% of {args.supply} V")
for failure in failures:
    print(f"IR FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"IR PASS: both rails within {args.limit_pct}% of {args.supply} V")
