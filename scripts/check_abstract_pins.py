#!/usr/bin/env python3

import argparse
import os
import re
import sys
from fractions import Fraction

EDGES = ("north", "south", "west", "east")
BUS_BIT = re.compile(r"^(.+)\[(\d+)\]$")


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []                   # (layer, x1, y1, x2, y2)


class Abstract:
    def __init__(self, path):
        self.path = path
        self.macro = None
        self.width = None
        self.height = None
        self.pins = {}


# LEF READER
# Only what an abstract of a block holds is read. Anything else that would
# change a pin's position (an origin, polygons) stops the check.
def tokens_of(path):
    try:
        with open(path) as handle:
            content = handle.read()
    except OSError as error:
        raise LefError(error.strerror)
    words = []
    for line in content.splitlines():
        words.extend(line.split("#", 1)[0].split())
    return words


def number(word):
    try:
        return Fraction(word)
    except ValueError:
        raise LefError(f"'{word}' is not a number")


class Reader:
    def __init__(self, words):
        self.words = words
        self.index = 0

    def next(self):
        if self.index >= len(self.words):
            raise LefError("the file ends inside a statement")
        word = self.words[self.index]
        self.index += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            word = self.next()
            if word == "END" and self.index < len(self.words) and self.words[self.index] == name:
                self.index += 1
                return


def read_port(reader, pin):
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return
        if word == "LAYER":
            layer = reader.statement()[0]
        elif word == "RECT":
            values = reader.statement()
            if values and values[0] == "MASK":
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise LefError(f"PIN {pin.name} has a RECT without a layer or with {len(values)} values")
            x1, y1, x2, y2 = (number(value) for value in values)
            pin.shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word == "POLYGON":
            raise LefError(f"PIN {pin.name} has a POLYGON, which this check does not read")
        else:
            reader.statement()


def read_pin(reader, name):
    pin = Pin(name)
    while True:
        word = reader.next()
        if word == "END":
            closing = reader.next()
            if closing != name:
                raise LefError(f"PIN {name} is closed by END {closing}")
            return pin
        if word == "DIRECTION":
            pin.direction = reader.statement()[0]
        elif word == "USE":
            pin.use = reader.statement()[0]
        elif word == "PORT":
            read_port(reader, pin)
        else:
            reader.statement()


def read_abstract(path):
    try:
        return parse_abstract(path)
    except LefError as error:
        raise LefError(f"{path}: {error}")


def parse_abstract(path):
    abstract = Abstract(path)
    reader = Reader(tokens_of(path))
    while reader.index < len(reader.words):
        word = reader.next()
        if word == "MACRO":
            if abstract.macro is not None:
                raise LefError(f"a second MACRO after {abstract.macro}")
            abstract.macro = reader.next()
            read_macro(reader, abstract)
        elif word == "END":
            reader.next()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(word)
        else:
            reader.statement()
    if abstract.macro is None:
        raise LefError("no MACRO")
    if abstract.width is None:
        raise LefError(f"MACRO {abstract.macro} has no SIZE")
    if not abstract.pins:
        raise LefError(f"MACRO {abstract.macro} has no PIN")
    return abstract


def read_macro(reader, abstract):
    while True:
        word = reader.next()
        if word == "END":
            closing = reader.next()
            if closing != abstract.macro:
                raise LefError(f"MACRO {abstract.macro} is closed by END {closing}")
            return
        if word == "SIZE":
            values = reader.statement()
            if len(values) != 3 or values[1] != "BY":
                raise LefError("SIZE is not 'SIZE w BY h ;'")
            abstract.width, abstract.height = number(values[0]), number(values[2])
        elif word == "ORIGIN":
            values = reader.statement()
            if any(number(value) != 0 for value in values):
                raise LefError(f"ORIGIN {' '.join(values)} is not 0 0")
        elif word == "PIN":
            name = reader.next()
            if name in abstract.pins:
                raise LefError(f"PIN {name} appears twice")
            abstract.pins[name] = read_pin(reader, name)
        elif word == "OBS":
            while reader.next() != "END":
                pass
        else:
            reader.statement()


# Track grids of the platform's make_tracks script, by layer and axis.
def read_tracks(path):
    grids = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    for line in lines:
        words = line.split("#", 1)[0].split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        for axis in ("x", "y"):
            if f"-{axis}_pitch" in options:
                grid = (number(options.get(f"-{axis}_offset", "0")), number(options[f"-{axis}_pitch"]))
                grids.setdefault((words[1], axis), []).append(grid)
    if not grids:
        raise LefError(f"{path} defines no tracks")
    return grids


# GEOMETRY
def text(value):
    return f"{float(value):.3f}"


def edge_of(abstract, shape):
    _, x1, y1, x2, y2 = shape
    touched = []
    if y2 == abstract.height:
        touched.append("north")
    if y1 == 0:
        touched.append("south")
    if x1 == 0:
        touched.append("west")
    if x2 == abstract.width:
        touched.append("east")
    return touched[0] if len(touched) == 1 else None


def position(shape, edge):
    _, x1, y1, x2, y2 = shape
    return (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2


def signal_pins(abstract):
    return {name: pin for name, pin in abstract.pins.items() if pin.use not in ("POWER", "GROUND")}


# Pins of each edge as (position, name), for pins with one shape on one edge.
def edge_rows(abstract):
    rows = {edge: [] for edge in EDGES}
    for name, pin in signal_pins(abstract).items():
        if len(pin.shapes) == 1:
            edge = edge_of(abstract, pin.shapes[0])
            if edge:
                rows[edge].append((position(pin.shapes[0], edge), name))
    for edge in EDGES:
        rows[edge].sort()
    return rows


def buses_of(names):
    buses = {}
    for name in names:
        match = BUS_BIT.match(name)
        if match:
            buses.setdefault(match.group(1), {})[name] = int(match.group(2))
    return buses


# Span, foreign pins, index direction and pitches of one bus on its edge.
def bus_layout(rows, bits):
    for edge in EDGES:
        slots = [index for index, (_, name) in enumerate(rows[edge]) if name in bits]
        if not slots:
            continue
        if len(slots) != len(bits):
            return None
        first, last = slots[0], slots[-1]
        inside = rows[edge][first:last + 1]
        foreign = [name for _, name in inside if name not in bits]
        members = [(place, bits[name]) for place, name in inside if name in bits]
        steps = [b[1] - a[1] for a, b in zip(members, members[1:])]
        direction = None
        if steps and all(step > 0 for step in steps):
            direction = "ascending"
        elif steps and all(step < 0 for step in steps):
            direction = "descending"
        pitches = sorted({b[0] - a[0] for a, b in zip(members, members[1:])})
        return {"edge": edge, "first": members[0][0], "last": members[-1][0], "foreign": foreign,
                "direction": direction, "pitches": pitches, "count": len(members)}
    return None


def listing(names, limit=4):
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


# CHECKS
def check(built, reference, grids, reference_name):
    faults = []
    notes = []
    ours = signal_pins(built)
    theirs = signal_pins(reference)

    # Pin set and supplies
    for name in sorted(set(theirs) - set(ours)):
        faults.append(f"{name} of {reference_name} has no PIN")
    for name in sorted(set(ours) - set(theirs)):
        faults.append(f"{name} is no pin of {reference_name}")
    for name, pin in reference.pins.items():
        if pin.use in ("POWER", "GROUND"):
            own = built.pins.get(name)
            if own is None or own.use != pin.use:
                faults.append(f"supply pin {name} ({pin.use}) is missing")
            elif not own.shapes:
                faults.append(f"supply pin {name} has no shape")
    if not any(pin.use == "POWER" for pin in built.pins.values()):
        faults.append("no POWER pin")
    if not any(pin.use == "GROUND" for pin in built.pins.values()):
        faults.append("no GROUND pin")

    # Edge, layer, shape and track of each pin
    for name in sorted(set(ours) & set(theirs)):
        pin, model = ours[name], theirs[name]
        if len(model.shapes) != 1:
            raise LefError(f"{name} has {len(model.shapes)} shapes in {reference_name}, one is expected")
        if len(pin.shapes) != 1:
            faults.append(f"{name} has {len(pin.shapes)} shapes, {reference_name} one")
            continue
        shape, wanted = pin.shapes[0], model.shapes[0]
        layer, x1, y1, x2, y2 = shape
        if pin.direction != model.direction:
            faults.append(f"{name} is {pin.direction}, {reference_name} has {model.direction}")
        if layer != wanted[0]:
            faults.append(f"{name} is on {layer}, {reference_name} has it on {wanted[0]}")
        if x1 < 0 or y1 < 0 or x2 > built.width or y2 > built.height:
            faults.append(f"{name} reaches outside the die ({text(x1)} {text(y1)} {text(x2)} {text(y2)})")
        edge, wanted_edge = edge_of(built, shape), edge_of(reference, wanted)
        if edge is None:
            faults.append(f"{name} does not lie on exactly one die edge ({text(x1)} {text(y1)} {text(x2)} {text(y2)})")
        elif edge != wanted_edge:
            faults.append(f"{name} is on the {edge} edge, {reference_name} has it on the {wanted_edge} edge")
        if (x2 - x1, y2 - y1) != (wanted[3] - wanted[1], wanted[4] - wanted[2]):
            faults.append(f"{name} is {text(x2 - x1)} x {text(y2 - y1)}, "
                          f"{reference_name} {text(wanted[3] - wanted[1])} x {text(wanted[4] - wanted[2])}")
        if edge:
            axis = "x" if edge in ("north", "south") else "y"
            tracks = grids.get((layer, axis))
            centre = position(shape, edge)
            if not tracks:
                faults.append(f"{name}: the platform has no {axis} tracks on {layer}")
            elif not any((centre - offset) % pitch == 0 for offset, pitch in tracks):
                faults.append(f"{name} at {text(centre)} is off the {layer} track grid")

    # Order along each edge, over the pins that both put on it
    rows, model_rows = edge_rows(built), edge_rows(reference)
    for edge in EDGES:
        common = {name for _, name in rows[edge]} & {name for _, name in model_rows[edge]}
        order = [name for _, name in rows[edge] if name in common]
        wanted = [name for _, name in model_rows[edge] if name in common]
        moved = [name for name, other in zip(order, wanted) if name != other]
        if moved:
            first = next(index for index, (name, other) in enumerate(zip(order, wanted)) if name != other)
            faults.append(f"{edge} edge order differs from {reference_name} at pin {first + 1}: "
                          f"{order[first]} stands where {wanted[first]} should, {len(moved)} pins out of place")

    # Spacing between neighbours on one edge and layer
    spacings = [b[0] - a[0] for edge in EDGES for a, b in zip(model_rows[edge], model_rows[edge][1:])]
    minimum = min(spacings) if spacings else 0
    for edge in EDGES:
        for a, b in zip(rows[edge], rows[edge][1:]):
            if b[0] - a[0] < minimum and ours[a[1]].shapes[0][0] == ours[b[1]].shapes[0][0]:
                faults.append(f"{a[1]} and {b[1]} are {text(b[0] - a[0])} apart, closer than {text(minimum)}")

    # Buses
    bus_rows = []
    model_buses = buses_of(theirs)
    for bus, bits in sorted(buses_of(ours).items()):
        layout = bus_layout(rows, bits)
        model = bus_layout(model_rows, model_buses.get(bus, {})) if bus in model_buses else None
        if layout is None:
            faults.append(f"bus {bus} is not whole on one edge")
            continue
        bus_rows.append((bus, layout))
        if model is None:
            continue
        intruders = [name for name in layout["foreign"] if name not in model["foreign"]]
        if intruders:
            faults.append(f"bus {bus} is split by {listing(intruders)}")
        elif layout["foreign"]:
            notes.append(f"{bus} holds {listing(layout['foreign'])} as in {reference_name}")
        if model["direction"] is None:
            notes.append(f"{bus} is out of bit order in {reference_name}, so only the pin order holds it")
        elif layout["direction"] != model["direction"]:
            found = f"runs {layout['direction']}" if layout["direction"] else "is out of bit order"
            faults.append(f"bus {bus} {found}, {reference_name} has it {model['direction']}")
        if len(layout["pitches"]) > 1 and len(model["pitches"]) == 1:
            faults.append(f"bus {bus} has pitches {', '.join(text(pitch) for pitch in layout['pitches'])}")
        elif len(layout["pitches"]) > 1:
            notes.append(f"{bus} has more than one pitch, as in {reference_name}")

    return faults, notes, rows, bus_rows, minimum


def report(built, reference, reference_name, rows, bus_rows, minimum):
    print(f"pins of {built.path}, SIZE {text(built.width)} BY {text(built.height)}")
    print(f"against {reference.path} ({reference_name}), SIZE {text(reference.width)} BY {text(reference.height)}, "
          f"closest pins {text(minimum)} apart")
    print(f"{'edge':8}{'pins':>6}  {'layer':7}{'first':>10}{'last':>10}{'pitch':>8}")
    for edge in EDGES:
        places = [place for place, _ in rows[edge]]
        if not places:
            print(f"{edge:8}{0:>6}")
            continue
        layers = ",".join(sorted({built.pins[name].shapes[0][0] for _, name in rows[edge]}))
        steps = [b - a for a, b in zip(places, places[1:])]
        pitch = text(min(steps)) if steps else "-"
        print(f"{edge:8}{len(places):>6}  {layers:7}{text(places[0]):>10}{text(places[-1]):>10}{pitch:>8}")
    print(f"{'bus':20}{'edge':8}{'pins':>6}{'first':>10}{'last':>10}  pitch")
    for bus, layout in bus_rows:
        pitch = ", ".join(text(step) for step in layout["pitches"]) or "-"
        print(f"{bus:20}{layout['edge']:8}{layout['count']:>6}{text(layout['first']):>10}{text(layout['last']):>10}  {pitch}")


def main():
    parser = argparse.ArgumentParser(description="Hold a block abstract to a reference abstract's pin edges, layers and order.")
    parser.add_argument("abstract")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--reference-name", default="the reference")
    parser.add_argument("--tracks", default=os.path.join(
        os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")),
        "openRoad/make_tracks.tcl"))
    args = parser.parse_args()

    try:
        grids = read_tracks(args.tracks)
        reference = read_abstract(args.reference)
        built = read_abstract(args.abstract)
        faults, notes, rows, bus_rows, minimum = check(built, reference, grids, args.reference_name)
    except LefError as error:
        print(f"abstract: cannot read the inputs: {error}")
        print("ABSTRACT FAIL: the check could not run")
        return 2

    report(built, reference, args.reference_name, rows, bus_rows, minimum)
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"abstract: {fault}")
    if faults:
        print(f"ABSTRACT FAIL: {len(faults)} fault(s) in {built.path}")
        return 1
    print(f"ABSTRACT PASS: {len(signal_pins(built))} signal pins on the edges, layers and order of {args.reference_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
