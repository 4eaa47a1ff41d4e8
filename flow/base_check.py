import argparse
import csv
import hashlib
import io
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--record", required=True, help="the sign-off record's path in the commit")
    parser.add_argument("--figures", required=True, help="FIGURE lines of the rebuilt layout")
    parser.add_argument("--netlist-dump", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--def-sha256", required=True)
    args = parser.parse_args()

    text = subprocess.run(["git", "show", f"{args.commit}:{args.record}"], capture_output=True, text=True, check=True).stdout
    recorded = {row["figure"]: row["value"] for row in csv.DictReader(io.StringIO(text))}
    measured = {}
    for line in open(args.figures):
        if line.startswith("FIGURE "):
            _, name, value = line.split()
            measured[name] = float(value)
    # Sign-off counts the netlist's cells without the memories.
    measured["synth_cells"] = sum(1 for line in open(args.netlist_dump)
                                  if line.startswith("I\t") and line.rstrip("\n").endswith("\tcell"))

    failed = []
    for name in ("synth_cells", "cell_area_um2", "core_area_um2", "die_area_um2"):
        if name not in recorded or name not in measured:
            failed.append(f"{name} is missing")
            continue
        places = len(recorded[name].partition(".")[2])
        shown = f"{measured[name]:.{places}f}"
        verdict = "equal" if shown == recorded[name] else "DIFFERS"
        print(f"base {name}: recorded {recorded[name]}, rebuilt {shown}, {verdict}")
        if shown != recorded[name]:
            failed.append(name)
    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    print(f"base DEF sha256 {digest}, released {args.def_sha256}")
    if digest != args.def_sha256:
        failed.append("the DEF")
    if failed:
        sys.exit("BASE FAIL: the rebuilt layout is not the release's: " + ", ".join(failed))
    print(f"BASE PASS: the rebuilt layout of {args.commit[:7]} is the released one")


if __name__ == "__main__":
    main()
