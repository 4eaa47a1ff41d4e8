#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SKEW_LIMIT = 80.0                        # ps within a domain, and within each shift tree
INSERTION_LIMIT = {"clk_half": 420.0}    # ps from the source port, counted from clk_core for clk_half
INSERTION_DEFAULT = 350.0
TREES = ["clk_core", "clk_half", "clk_rx0", "clk_rx1", "clk_ring"]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]

CLOCK_LINE = re.compile(r"CLOCK (\w+) (\w+) (\w+) sinks (\d+) insertion (\S+) earliest (\S+) mean (\S+) "
                        r"latest_pin (\S+) earliest_pin (\S+)$")
EMPTY_LINE = re.compile(r"CLOCK (\w+) (\w+) (\w+) sinks 0$")
SLEW_LINE = re.compile(r"SLEW (\w+) (\w+) (\w+) pins (\d+) worst (\S+) at (\S*)$")
GENERATOR_LINE = re.compile(r"GENERATOR (\w+) (\w+) (\S+) pin (\S+) arrival (\S+)$")
MACRO_LINE = re.compile(r"MACRO (\w+) (\w+) (\w+) pin (\S+) arrival (\S+) mean (\S+)$")
SPREAD_LINE = re.compile(r"SPREAD (\w+) (\w+) scan_clk sinks (\d+) latest (\S+) earliest (\S+)$")
UNTREED_LINE = re.compile(r"UNTREED (\w+) (\w+) count (\d+) pins (\S*)$")


def clock_slew_limit(sdc, seen=None):
    """The SDC's set_max_transition -clock_path value, following its
    source lines inside the project."""
    seen = seen or set()
    if sdc in seen:
        return None
    seen.add(sdc)
    limit = None
    for line in Path(sdc).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "source" and not words[1].startswith("/"):
            limit = clock_slew_limit(words[1], seen) or limit
        elif words[0] == "set_max_transition" and "-clock_path" in words:
            values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
            if not values:
                raise ValueError(f"{sdc}: unparsed line: {line.strip()}")
            limit = float(values[0])
    return limit


def read_logs(logs, problems):
    found = {"clock": {}, "slew": {}, "generator": [], "macro": {}, "spread": {}, "untreed": {}}
    patterns = [("CLOCK ", CLOCK_LINE), ("SLEW ", SLEW_LINE), ("GENERATOR ", GENERATOR_LINE),
                ("MACRO ", MACRO_LINE), ("SPREAD ", SPREAD_LINE), ("UNTREED ", UNTREED_LINE)]
    for log in logs:
        for line in Path(log).read_text().splitlines():
            for prefix, pattern in patterns:
                if not line.startswith(prefix):
                    continue
                match = pattern.match(line)
                if prefix == "CLOCK " and not match and EMPTY_LINE.match(line):
                    empty = EMPTY_LINE.match(line)
                    found["clock"][empty[1], empty[2], empty[3]] = None
                elif not match:
                    problems.append(f"{log}: unparsed line: {line}")
                elif prefix == "CLOCK ":
                    found["clock"][match[1], match[2], match[3]] = (
                        int(match[4]), float(match[5]), float(match[6]), float(match[7]), match[8], match[9])
                elif prefix == "SLEW ":
                    found["slew"][match[1], match[2], match[3]] = (float(match[5]), match[6])
                elif prefix == "GENERATOR ":
                    found["generator"].append((match[1], match[2], match[3], match[4], match[5]))
                elif prefix == "MACRO ":
                    found["macro"][match[4], match[1], match[2]] = (match[3], float(match[5]), float(match[6]))
                elif prefix == "SPREAD ":
                    found["spread"][match[2]] = (int(match[3]), float(match[4]), float(match[5]))
                else:
                    found["untreed"][match[1], match[2]] = (int(match[3]), match[4])
    return found


def judge_domains(found, slew_limits, problems):
    print(f"{'mode':<6} {'corner':<6} {'domain':<9} {'sinks':>6} {'insertion':>10} {'limit':>6} "
          f"{'skew':>8} {'mean':>8} {'slew':>8} {'limit':>6}  result")
    for mode in MODES:
        slew_limit = slew_limits[mode]
        extra = sorted({key[2] for key in found["clock"] if key[0] == mode and key[2] not in TREES})
        for corner in CORNERS:
            for domain in TREES + extra:
                key = (mode, corner, domain)
                if key not in found["clock"] or key not in found["slew"]:
                    if domain in extra:
                        continue
                    problems.append(f"{mode} {corner} {domain}: no measurement")
                    print(f"{mode:<6} {corner:<6} {domain:<9} {'-':>6} {'-':>10} {'-':>6} {'-':>8} {'-':>8} "
                          f"{'-':>8} {'-':>6}  missing")
                    continue
                if found["clock"][key] is None:
                    problems.append(f"{mode} {corner} {domain}: no sinks")
                    print(f"{mode:<6} {corner:<6} {domain:<9} {0:>6} {'-':>10} {'-':>6} {'-':>8} {'-':>8} "
                          f"{'-':>8} {'-':>6}  no sinks")
                    continue
                sinks, latest, earliest, mean, latest_pin, earliest_pin = found["clock"][key]
                slew, slew_pin = found["slew"][key]
                skew = latest - earliest
                insertion_limit = INSERTION_LIMIT.get(domain, INSERTION_DEFAULT)
                failed = []
                if domain in extra:
                    failed.append("unknown tree")
                    problems.append(f"{mode} {corner} {domain}: a root mux that feeds no functional tree")
                if latest > insertion_limit:
                    failed.append("insertion")
                    problems.append(f"{mode} {corner} {domain}: insertion {latest:.1f} ps at {latest_pin}")
                if skew > SKEW_LIMIT:
                    failed.append("skew")
                    problems.append(f"{mode} {corner} {domain}: skew {skew:.1f} ps, latest at {latest_pin}, "
                                    f"earliest at {earliest_pin}")
                if slew_limit is not None and slew > slew_limit:
                    failed.append("slew")
                    problems.append(f"{mode} {corner} {domain}: clock slew {slew:.1f} ps at {slew_pin}")
                limit_text = "-" if slew_limit is None else f"{slew_limit:.0f}"
                print(f"{mode:<6} {corner:<6} {domain:<9} {sinks:>6} {latest:>10.1f} {insertion_limit:>6.0f} "
                      f"{skew:>8.1f} {mean:>8.1f} {slew:>8.1f} {limit_text:>6}  {', '.join(failed) or 'ok'}")
        if slew_limit is None:
            print(f"{mode}: the SDC sets no clock-path slew limit, so slews are shown and not judged")


def report_shift_whole(found, problems):
    for corner in CORNERS:
        if ("shift", corner) not in found["untreed"]:
            problems.append(f"shift {corner}: no count of registers outside the trees")
            continue
        count, pins = found["untreed"]["shift", corner]
        if count:
            problems.append(f"shift {corner}: clock pins in no tree: {count} ({pins})")
    for corner in CORNERS:
        if corner in found["spread"]:
            sinks, latest, earliest = found["spread"][corner]
            slew = found["slew"].get(("shift", corner, "scan_clk"), (0.0, "-"))
            print(f"shift {corner}: scan_clk as a whole spreads {latest - earliest:.1f} ps over {sinks} sinks "
                  f"({earliest:.1f} to {latest:.1f} ps), ahead of the root muxes its slew reaches {slew[0]:.1f} ps "
                  f"(not judged)")


def report_generators(found):
    if not found["generator"]:
        print("no register drives a clock source, so every register clock pin is a sink")
        return
    print("clock-path pins of generated clocks, left out of the skew (arrival in ps):")
    for pin in sorted({pin for _, _, _, pin, _ in found["generator"]}):
        clocks = sorted({clock for _, _, names, other, _ in found["generator"] if other == pin
                         for clock in names.split(",")})
        cells = []
        for mode in MODES:
            for corner in CORNERS:
                value = [arrival for m, c, _, p, arrival in found["generator"] if (m, c, p) == (mode, corner, pin)]
                cells.append(f"{mode} {corner} {value[0] if value else '-'}")
        print(f"  {pin} (source of {', '.join(clocks)}): {', '.join(cells)}")


def report_macros(found):
    pins = sorted({pin for pin, mode, _ in found["macro"] if mode == "func"})
    if not pins:
        print("no memory clock pins measured")
        return
    print("memory clock pins in func: arrival and offset from the domain mean, ps")
    print(f"  {'pin':<52} {'domain':<9}" + "".join(f" {corner + ' arrival':>11} {'offset':>7}" for corner in CORNERS))
    for pin in pins:
        domain = next(found["macro"][key][0] for key in found["macro"] if key[0] == pin and key[1] == "func")
        text = f"  {pin:<52} {domain:<9}"
        for corner in CORNERS:
            if (pin, "func", corner) in found["macro"]:
                _, arrival, mean = found["macro"][pin, "func", corner]
                text += f" {arrival:>11.1f} {arrival - mean:>+7.1f}"
            else:
                text += f" {'-':>11} {'-':>7}"
        print(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs=2, metavar=("FUNC", "SHIFT"), required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    problems = []
    found = read_logs(args.logs, problems)
    slew_limits = {mode: clock_slew_limit(sdc) for mode, sdc in zip(MODES, args.sdc)}

    judge_domains(found, slew_limits, problems)
    report_shift_whole(found, problems)
    report_generators(found)
    report_macros(found)

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"CLOCKS FAIL: {len(problems)} problems in {len(CORNERS)} corners and {len(MODES)} modes")
        return 1
    print(f"CLOCKS PASS: skew, insertion and clock slew within limits at {len(CORNERS)} corners in {len(MODES)} modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
