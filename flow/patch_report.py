import argparse
import re

FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_def(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name, master = fields[1], fields[2]
        if FILL.match(master):
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", entry)
        components[name] = (master, place.groups()[1:] if place else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r";\s*\n(?=\s*-)", section):
        fields = entry.split(None, 2)
        if len(fields) >= 2 and fields[0] == "-":
            nets[fields[1]] = entry
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--times", nargs=2, type=float, metavar=("REBUILD_S", "PATCH_S"))
    args = parser.parse_args()

    before, before_nets = read_def(args.start)
    after, after_nets = read_def(args.patched)
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    kept = before.keys() & after.keys()
    resized = sorted(name for name in kept if before[name][0] != after[name][0])
    moved = sorted(name for name in kept if before[name][1] != after[name][1])
    rerouted = sorted(name for name in before_nets.keys() | after_nets.keys()
                      if before_nets.get(name) != after_nets.get(name))
    print(f"ECO cells added {len(added)}")
    print(f"ECO cells removed {len(removed)}" + "".join(f"\nECO   removed {name}" for name in removed))
    print(f"ECO cells resized {len(resized)}" + "".join(f"\nECO   resized {name} {before[name][0]} to {after[name][0]}" for name in resized))
    print(f"ECO cells moved {len(moved)}" + "".join(f"\nECO   moved {name}" for name in moved))
    print(f"ECO nets rerouted {len(rerouted)}")
    if args.times:
        rebuild, patch = args.times
        print(f"ECO run time {patch / 60:.1f} min, against {rebuild / 60:.1f} min for the full rebuild of the start")


if __name__ == "__main__":
    main()
