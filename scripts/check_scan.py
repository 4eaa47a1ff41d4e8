#!/usr/bin/env python3
import argparse
import re
import sys

from scan_netlist import Netlist

CHAINS = 8
MARKER_BITS = 16
MARGIN_BITS = 64          # pattern bits that must follow the marker out of every chain


def measure(sent, seen):
    """Returns the shift length and polarity at which every bit seen at the
    output repeats the input, or None."""
    inverted = sent.translate(str.maketrans("01", "10"))
    for length in range(1, len(seen) - MARKER_BITS - MARGIN_BITS + 1):
        window = seen[length:]
        if window == sent[:len(window)]:
            return length, False
        if window == inverted[:len(window)]:
            return length, True
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    # Spare flops have SE, SI and CLK tied low and stay off the chains.
    spare_flops = {name for name in netlist.scan_flops() if re.match(r"spare_c\d+_flop_\d+$", name)}
    scan_flops = set(netlist.scan_flops()) - spare_flops

    sent = {}
    seen = {}
    finished = False
    for line in open(args.log):
        match = re.match(r"chain (\d+) (in|out) ([01x]+)$", line.strip())
        if match:
            chain, direction, bits = int(match[1]), match[2], match[3]
            (sent if direction == "in" else seen)[chain] = bits
        elif line.startswith("shift done"):
            finished = True
    problems = []
    if not finished:
        problems.append("the shift simulation did not finish")

    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'traced':>10} {'measured':>8} {'inverted':>8}  result")
    chained = 0
    for chain in range(CHAINS):
        try:
            flops, latches, inversions, start = netlist.trace(chain)
            traced = f"scan_in[{chain}]" == start
            if not traced:
                problems.append(f"chain {chain} starts at {start}")
            chained += len(flops)
            problems.extend(f"chain {chain} passes spare flop {flop}" for flop in flops if flop in spare_flops)
            length = len(flops)
            expected_inversion = inversions % 2 == 1
        except ValueError as error:
            problems.append(str(error))
            flops, latches, traced, length, expected_inversion = [], [], False, None, None

        if chain not in sent or chain not in seen:
            problems.append(f"chain {chain} is missing from the simulation log")
            result = None
        else:
            result = measure(sent[chain], seen[chain])
        verdict = "ok"
        if result is None:
            verdict = "pattern lost"
            if chain in seen:
                problems.append(f"chain {chain}: the pattern never leaves scan_out[{chain}] intact")
        elif result != (length, expected_inversion):
            verdict = "mismatch"
            problems.append(f"chain {chain}: measured {result[0]} flops, inverted {result[1]}, "
                            f"against {length} traced, inverted {expected_inversion}")
        elif not traced:
            verdict = "not traced"
        measured = "-" if result is None else str(result[0])
        inverted = "-" if result is None else ("yes" if result[1] else "no")
        print(f"{chain:>5} {len(flops):>6} {len(latches):>7} {'yes' if traced else 'no':>10} "
              f"{measured:>8} {inverted:>8}  {verdict}")

    if chained != len(scan_flops):
        problems.append(f"{chained} flops on the chains, {len(scan_flops)} scan flops in the netlist")
    print(f"scan flops in the netlist: {len(scan_flops)}, on the chains: {chained}, spare flops off them: "
          f"{len(spare_flops)}")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"SCAN FAIL: {len(problems)} problems in {CHAINS} chains")
        return 1
    print(f"SCAN PASS: {CHAINS} chains shift {chained} flops from scan_in to scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
