#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import statistics
import sys
from collections import defaultdict

MEMORIES = ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")
SUPPLY_LAYERS = {"M8", "M9"}
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
BUFFER_LIKE = re.compile(r"(BUF|HB|INV|CKINVDC)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
LINK_BUSES = ("tx0_data", "tx1_data", "rx0_data", "rx1_data")

# Median straight-line distance from a link bus pin to the centre of its pin
# register, in um. Release 4.1 kept the registers in the elastic buffers'
# channel, with medians of 3.8 to 4.2 um on the four buses, and placements
# that kept them out of the channel put them 19 um or more away.
PIN_REGISTER_REACH = 8.0

# Pin sides of the plan, first match wins.
PIN_SIDES = [
    ("clk_core", "north"),
    ("clk_half_out", "north"),
    ("lp_*", "north"),
    ("tx0_*", "south"), ("rx0_*", "south"), ("clk_rx0", "south"),
    ("tx1_*", "south"), ("rx1_*", "south"), ("clk_rx1", "south"),
    ("ring_in_*", "west"), ("clk_ring", "west"), ("rst_*", "west"),
    ("scan_clk", "south"),
    ("scan_in*", "west"), ("scan_en", "west"), ("scan_mode", "west"),
    ("ring_out_*", "east"), ("scan_out*", "east"),
]


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, text):
        self.items.append(f"{check}: {text}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    design["scale"] = scale
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        x0 = int(x) / scale
        y0 = int(y) / scale
        rows.append((x0, y0, x0 + int(count_x) * int(step_x) / scale, y0 + 0.270 * int(count_y)))
    design["rows"] = rows

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        if words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        components[name] = {
            "master": master,
            "place": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
            "net": re.search(r"\+\s+NET\s+(\S+)", item).group(1).replace("\\", "") if "+ NET" in item else name,
        }
    design["pins"] = pins

    nets = {}
    wiring_layers = defaultdict(set)
    for item in statements(text, "NETS"):
        words = item.split()
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
        nets[name] = [(instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin in connections]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", item):
            wiring_layers[name].add(layer)
    design["nets"] = nets
    design["wiring_layers"] = wiring_layers
    return design


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def pin_side(component):
    # The pins of these macros lie on the left edge in R0 (DEF N).
    return {"N": "west", "FS": "west", "FN": "east", "S": "east"}.get(component["orient"])


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_utilization(design, sizes, classes, settings, failures):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if "WELLTAP" in classes.get(master, "") or master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        cell_area += width * height
    utilization = cell_area / core_area
    target = float(settings["utilization_target"])
    band = float(settings["utilization_band"])
    low = min(target - band, float(settings["utilization_floor"]))
    high = target + band
    print(f"utilization: {100 * utilization:.1f}% of {core_area:.0f} um2 (target {100 * target:.0f}%, "
          f"{100 * low:.0f} to {100 * high:.0f}% allowed)")
    if not low <= utilization <= high:
        failures.add("utilization", f"{100 * utilization:.1f}% is outside {100 * low:.0f} to {100 * high:.0f}%")
    width = core[2] - core[0]
    height = core[3] - core[1]
    if abs(width / height - 4.0) > 0.05:
        failures.add("aspect", f"core is {width:.1f} x {height:.1f} um, not 4:1")


def check_macros(design, sizes, settings, failures):
    halo_target = float(settings["macro_halo"]) - 0.001
    channel_limit = max(float(settings["ost_channel"]), float(settings["rob_channel"]), float(settings["eb_channel"])) + 0.5
    core = core_box(design)
    macros = {name: component for name, component in design["components"].items() if component["master"] in MEMORIES}
    counts = defaultdict(int)
    for component in macros.values():
        counts[component["master"]] += 1
    for master, expected in zip(MEMORIES, (4, 4, 4)):
        if counts[master] != expected:
            failures.add("macros", f"{counts[master]} {master}, expected {expected}")
    boxes = {}
    for name, component in macros.items():
        if component["place"] is None:
            failures.add("macros", f"{name} is not placed")
            continue
        boxes[name] = macro_box(component, sizes)
    for name, box in boxes.items():
        component = macros[name]
        halo = component["halo"]
        if halo is None or min(halo) < halo_target:
            failures.add("keep-out", f"{name} has halo {halo}, below {settings['macro_halo']} um")
        keep_out = (box[0] - halo_target, box[1] - halo_target, box[2] + halo_target, box[3] + halo_target)
        for row in design["rows"]:
            if overlaps(row, keep_out):
                failures.add("keep-out", f"a row at y {row[1]:.3f} enters the keep-out of {name}")
                break

        side = pin_side(component)
        if side is None:
            failures.add("orientation", f"{name} stands {component['orient']}, with its pins off the side edges")
            continue
        edge = box[0] if side == "west" else box[2]
        reach = (edge - channel_limit, box[1], edge, box[3]) if side == "west" else (edge, box[1], edge + channel_limit, box[3])
        core_gap = edge - core[0] if side == "west" else core[2] - edge
        if core_gap < channel_limit:
            failures.add("orientation", f"{name} faces the core edge {core_gap:.1f} um away")
        # Only the nearest macro across the pin edge must face back.
        ahead = [(abs((other_box[2] if side == "west" else other_box[0]) - edge), other)
                 for other, other_box in boxes.items() if other != name and overlaps(reach, other_box)]
        if ahead:
            other = min(ahead)[1]
            other_side = pin_side(macros[other])
            facing = (side == "west" and other_side == "east") or (side == "east" and other_side == "west")
            if not facing:
                failures.add("orientation", f"{name} faces the back of {other}")
    print(f"macros: {len(boxes)} placed, halos and orientations checked")


def check_pins(design, failures):
    die = design["die"]
    width = die[2] - die[0]
    middle = (die[0] + die[2]) / 2
    spans = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            failures.add("pins", f"{name} is not placed")
            continue
        x, y = pin["place"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        wanted = next((want for pattern, want in PIN_SIDES if fnmatch.fnmatch(name, pattern)), None)
        if wanted is None:
            failures.add("pins", f"{name} has no side in the plan")
        elif side != wanted:
            failures.add("pins", f"{name} is on the {side} edge, the plan puts it {wanted}")
        if pin["layer"] not in SIGNAL_LAYERS:
            failures.add("layers", f"pin {name} is on {pin['layer']}")
        for group in ("tx0", "rx0", "tx1", "rx1"):
            if name.startswith(group + "_") or name == f"clk_{group}":
                spans[group].append(x)
    for link, half in (("0", "west"), ("1", "east")):
        for group in (f"tx{link}", f"rx{link}"):
            if not spans[group]:
                continue
            inside = all(x < middle for x in spans[group]) if half == "west" else all(x > middle for x in spans[group])
            if not inside:
                failures.add("pins", f"{group} pins leave the {half} half")
        tx, rx = spans[f"tx{link}"], spans[f"rx{link}"]
        if tx and rx:
            low, high = sorted([(min(tx), max(tx)), (min(rx), max(rx))])
            between = [name for name, pin in design["pins"].items()
                       if pin["place"] and low[1] < pin["place"][0] < high[0] and pin["place"][1] - die[1] < 1.0]
            if low[1] > high[0] or between:
                failures.add("pins", f"rx{link} pins do not stand beside tx{link}")
    clock = design["pins"].get("clk_core")
    if clock and clock["place"] and abs(clock["place"][0] - middle) > 0.05 * width:
        failures.add("pins", f"clk_core is {clock['place'][0] - middle:.1f} um from the middle of the router edge")
    print(f"pins: {len(design['pins'])} checked against the plan's sides")


def check_layers(design, settings, failures):
    low, high = settings["signal_layers"].split("-")
    if int(high[1:]) > 7 or int(low[1:]) < 1:
        failures.add("layers", f"signal layers {settings['signal_layers']} reach beyond M1 to M7")
    for net, layers in design["wiring_layers"].items():
        extra = layers - SIGNAL_LAYERS
        if extra:
            failures.add("layers", f"signal net {net} is wired on {sorted(extra)}")
    print(f"layers: signals on {settings['signal_layers']}, {len(design['wiring_layers'])} wired nets checked")


def check_columns(design, sizes, settings, failures):
    # A 42 um memory leaves too few rows above or below it for another tier.
    halo_default = float(settings["macro_halo"])
    spans = {}
    for name, component in design["components"].items():
        if component["master"] not in MEMORIES or component["place"] is None:
            continue
        box = macro_box(component, sizes)
        halo = component["halo"] or (halo_default,) * 4
        spans[name] = (box[0] - halo[0], box[2] + halo[2], component["master"])
    for name, (low, high, master) in sorted(spans.items()):
        if master != "fakeram_256x64":
            continue
        for other, (other_low, other_high, other_master) in sorted(spans.items()):
            if other == name or (other_master == master and other < name):
                continue
            if low < other_high and other_low < high:
                failures.add("columns", f"{name} shares x {max(low, other_low):.3f} to {min(high, other_high):.3f} um "
                                        f"with {other}, halos included")
    print(f"columns: {len(spans)} memories checked for shared columns")


def pin_register_distances(design, sizes, bus):
    components = design["components"]
    pin_nets = {}
    drivers = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            pin_nets[(instance, pin)] = net
            if pin in OUTPUT_PINS:
                drivers[net] = instance
            else:
                loads[net].append((instance, pin))

    def master(instance):
        return components.get(instance, {}).get("master", "")

    def distance(first, second):
        return ((first[0] - second[0]) ** 2 + (first[1] - second[1]) ** 2) ** 0.5

    def centre(instance):
        x, y = components[instance]["place"]
        width, height = sizes[master(instance)]
        return (x + width / 2, y + height / 2)

    def driving_register(net):
        for _ in range(25):
            instance = drivers.get(net)
            if instance is None:
                return None
            if master(instance).startswith("SDFH"):
                return instance
            if not BUFFER_LIKE.match(master(instance)):
                return None
            net = pin_nets.get((instance, "A"))
        return None

    def capturing_register(net, place):
        frontier = [net]
        for _ in range(25):
            found = [instance for current in frontier for instance, pin in loads.get(current, [])
                     if master(instance).startswith("SDFH") and pin == "D"]
            if found:
                return min(found, key=lambda instance: distance(place, centre(instance)))
            frontier = [pin_nets.get((instance, "Y")) for current in frontier
                        for instance, pin in loads.get(current, []) if BUFFER_LIKE.match(master(instance)) and pin == "A"]
            frontier = [item for item in frontier if item]
        return None

    distances = {}
    for name, pin in design["pins"].items():
        if not name.startswith(bus + "[") or pin["place"] is None:
            continue
        if bus.startswith("tx"):
            register = driving_register(pin["net"])
        else:
            register = capturing_register(pin["net"], pin["place"])
        distances[name] = distance(pin["place"], centre(register)) if register else None
    return distances


def check_pin_registers(design, sizes, failures):
    for bus in LINK_BUSES:
        distances = pin_register_distances(design, sizes, bus)
        if not distances:
            failures.add("pin registers", f"{bus} has no placed pins")
            continue
        lost = sorted(name for name, value in distances.items() if value is None)
        if lost:
            failures.add("pin registers", f"{len(lost)} {bus} pins reach no register through buffers, first {lost[0]}")
        values = [value for value in distances.values() if value is not None]
        if not values:
            continue
        median = statistics.median(values)
        print(f"pin registers: {bus} median {median:.1f} um, farthest {max(values):.1f} um "
              f"over {len(values)} pins (limit {PIN_REGISTER_REACH:.1f} um)")
        if median > PIN_REGISTER_REACH:
            failures.add("pin registers", f"{bus} registers stand a median {median:.1f} um from their pins, "
                                          f"over {PIN_REGISTER_REACH:.1f} um")


def trace_chains(design, chains_wanted, failures):
    components = design["components"]
    loads = defaultdict(list)
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = components.get(instance, {}).get("master", "")
            if pin in ("QN", "Q", "Y"):
                drivers[(instance, pin)] = net
            else:
                loads[net].append((instance, pin, master))
    pin_net = {}
    for name, pin in design["pins"].items():
        pin_net[name] = pin["net"]
    out_nets = {pin_net.get(f"scan_out[{index}]"): index for index in range(chains_wanted)}

    def step(net):
        """The next element of a chain after this net: (kind, instance, net behind it)."""
        frontier = [net]
        # Setup repair can hang a stitch on a leaf of a long buffer tree of
        # the previous flop's output: 11 levels were seen. The trace follows
        # up to 24 buffers, 25 nets.
        for _ in range(25):
            further = []
            for current in frontier:
                if current in out_nets:
                    return ("out", out_nets[current], None)
                for instance, pin, master in loads.get(current, []):
                    if master.startswith("SDFH") and pin == "SI":
                        return ("flop", instance, drivers.get((instance, "QN")))
                    if master.startswith("DLL") and pin == "D":
                        return ("latch", instance, drivers.get((instance, "Q")))
                # Repair also takes the clock inverters (CKINVDC) for data.
                for instance, pin, master in loads.get(current, []):
                    if re.match(r"(BUF|HB|INV|CKINVDC)", master) and pin == "A":
                        further.append(drivers.get((instance, "Y")))
            frontier = [item for item in further if item]
        return (None, None, None)

    # Spare flops stand off the chains with their inputs tied.
    flops = {name for name, component in components.items()
             if component["master"].startswith("SDFH") and not re.match(r"spare_c\d+_flop_\d+$", name)}
    seen = set()
    lengths = []
    for index in range(chains_wanted):
        net = pin_net.get(f"scan_in[{index}]")
        length = 0
        while net is not None:
            kind, instance, net = step(net)
            if kind == "flop":
                if instance in seen:
                    failures.add("scan", f"chain {index} passes {instance} twice")
                    break
                seen.add(instance)
                length += 1
            elif kind == "out":
                if instance != index:
                    failures.add("scan", f"chain {index} ends at scan_out[{instance}]")
                break
            elif kind is None:
                failures.add("scan", f"chain {index} is cut after {length} flops")
                break
        lengths.append(length)
    missing = len(flops - seen)
    if missing:
        failures.add("scan", f"{missing} scan flops are in no chain")
    if lengths and min(lengths) and max(lengths) > 1.05 * min(lengths) + 2:
        failures.add("scan", f"chains are not balanced: {lengths}")
    print(f"scan: {len(lengths)} chains of {lengths} flops, {len(flops)} scan flops")


def main():
    parser = argparse.ArgumentParser(description="Holds dmu's floorplan and placement to the plan's targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", help="DEF written after placement")
    parser.add_argument("--scan", type=int, default=1, help="1 if the chains must be stitched")
    parser.add_argument("--lef", nargs="*", help="LEF files; default: the platform's")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lef_files = arguments.lef or [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
    for path in lef_files:
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: no LEF {path}")
    sizes, classes = read_lef_sizes(lef_files)

    failures = Failures()
    floorplan = read_def(arguments.floorplan)
    check_utilization(floorplan, sizes, classes, settings, failures)
    check_macros(floorplan, sizes, settings, failures)
    check_columns(floorplan, sizes, settings, failures)
    check_pins(floorplan, failures)
    check_layers(floorplan, settings, failures)
    if arguments.placed:
        placed = read_def(arguments.placed)
        check_macros(placed, sizes, settings, failures)
        check_columns(placed, sizes, settings, failures)
        check_pins(placed, failures)
        check_layers(placed, settings, failures)
        check_pin_registers(placed, sizes, failures)
        if arguments.scan:
            trace_chains(placed, int(settings["scan_chains"]), failures)
    elif arguments.scan:
        failures.add("scan", "no placed design given, so the chains can't be traced")

    for item in failures.items:
        print(f"FAIL {item}")
    print("CHECK_FLOORPLAN " + ("FAIL" if failures.items else "PASS"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
