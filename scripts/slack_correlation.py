#!/usr/bin/env python3
import argparse
import csv
import math
import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SLACK = re.compile(r"^SLACK (\S+)_(func|shift) (SS|TT|FF) (setup|hold) (\S+) (\d+)$")
SLACK_END = re.compile(r"^SLACK_END (\S+)_(func|shift) (SS|TT|FF) (setup|hold) (-?[\d.]+) (\S+)$")


def read_flow(logs):
    worst, ends = {}, {}
    for log in logs:
        for line in pathlib.Path(log).read_text().splitlines():
            match = SLACK.match(line)
            if match:
                _, mode, corner, check, value, _ = match.groups()
                if value == "none":
                    sys.exit(f"{log}: no {check} paths in {mode} at {corner}")
                worst[mode, corner, check] = float(value)
                continue
            match = SLACK_END.match(line)
            if match:
                _, mode, corner, check, value, pin = match.groups()
                ends.setdefault((mode, corner, check), {})[pin] = float(value)
            elif line.startswith("SLACK"):
                sys.exit(f"{log}: unparsed line: {line}")
    return worst, ends


def read_signoff(folder):
    worst, ends = {}, {}
    for mode in MODES:
        for corner in CORNERS:
            facts = pathlib.Path(folder) / "timing" / mode / corner / "sta.tsv"
            if not facts.exists():
                sys.exit(f"{facts}: missing")
            with facts.open() as file:
                for row in csv.reader(file, delimiter="\t"):
                    if row[0] == "worst":
                        check = "setup" if row[1] == "max" else "hold"
                        worst[mode, corner, check] = 1000 * float(row[2])
                    elif row[0] == "slack":
                        check = "setup" if row[1] == "max" else "hold"
                        table = ends.setdefault((mode, corner, check), {})
                        value = 1000 * float(row[4])
                        table[row[5]] = min(value, table.get(row[5], math.inf))
            for check in ("setup", "hold"):
                if (mode, corner, check) not in worst:
                    sys.exit(f"{facts}: no worst {check} slack")
    return worst, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", nargs="+", required=True, help="logs of the flow's extraction sessions")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--margin", nargs="+", required=True, help="the flow's hold margin per mode, as func=5 shift=12 (ps)")
    args = parser.parse_args()

    margins = {}
    for item in args.margin:
        mode, _, value = item.partition("=")
        if mode not in MODES or not value:
            sys.exit(f"unparsed margin: {item}")
        margins[mode] = float(value)
    if set(margins) != set(MODES):
        sys.exit("a hold margin is needed for each mode")

    flow_worst, flow_ends = read_flow(args.flow)
    signoff_worst, signoff_ends = read_signoff(args.signoff)
    for key in signoff_worst:
        if key not in flow_worst:
            sys.exit(f"no flow figure for {' '.join(key)}")

    print(f"{'mode':6} {'corner':6} {'check':6} {'flow ps':>9} {'sign-off ps':>12} {'difference':>11}")
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                key = mode, corner, check
                flow, signoff = flow_worst[key], signoff_worst[key]
                print(f"{mode:6} {corner:6} {check:6} {flow:9.1f} {signoff:12.1f} {flow - signoff:+11.1f}")

    # The flow is optimistic at an endpoint where it reads more hold slack
    # than sign-off. The hold margin must cover the largest such step.
    print()
    print(f"{'mode':6} {'corner':6} {'endpoint':60} {'flow ps':>9} {'sign-off ps':>12}")
    optimism = dict.fromkeys(MODES, 0.0)
    compared = dict.fromkeys(MODES, 0)
    for key, pins in sorted(flow_ends.items()):
        if key[2] != "hold":
            continue
        for pin, flow in sorted(pins.items(), key=lambda item: item[1]):
            signoff = signoff_ends.get(key, {}).get(pin)
            if signoff is None:
                continue
            compared[key[0]] += 1
            optimism[key[0]] = max(optimism[key[0]], flow - signoff)
            print(f"{key[0]:6} {key[1]:6} {pin[:60]:60} {flow:9.1f} {signoff:12.1f}")
    print()
    failed = False
    for mode in MODES:
        if compared[mode] == 0:
            print(f"{mode}: no hold endpoint of the flow is in sign-off's lists")
            failed = True
            continue
        print(f"{mode}: {compared[mode]} hold endpoints compared, the flow reads at most "
              f"{optimism[mode]:.1f} ps more than sign-off, against a margin of {margins[mode]:.1f} ps")
        failed |= optimism[mode] > margins[mode]
    if failed:
        print("CORRELATION FAIL: a hold margin does not cover the flow's optimism")
        sys.exit(1)
    print("CORRELATION PASS: each mode's hold margin covers the largest step")


if __name__ == "__main__":
    main()
