import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

# Every net of both netlists gets a signature from a random simulation of the
# logic between registers, with the same random value for each register
# output, macro output and input port in both. Registers, macros and ports
# match by name; gates and nets don't.
WIDTH = 4096
MASK = (1 << WIDTH) - 1
CELL_PREFIX = "eco_patch_"
ISOLATION_BUFFER = "BUFx2_ASAP7_75t_R"


# LIBERTY FUNCTIONS

def read_liberty(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = _group_body(text, match.end())
            if re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                sequential.add(name)
                continue
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = _group_body(body, pin.end())
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and re.search(r"direction\s*:\s*output", pin_body):
                    functions.setdefault(name, {})[pin.group(1)] = function.group(1)
    return functions, sequential


def _group_body(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_unary())
        return left

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {expression!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# NETLISTS

class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = defaultdict(dict)          # inst -> pin -> net
        self.direction = {}                    # (inst, pin) -> INPUT/OUTPUT
        self.signal = {}                       # (inst, pin) -> SIGNAL/CLOCK/POWER/GROUND
        self.ports = {}                        # port -> (direction, net)
        self.driver = {}                       # net -> (inst, pin) or ("port", name)
        self.loads = defaultdict(list)         # net -> [(inst, pin) or ("port", name)]
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    self.master[fields[1]] = fields[2]
                elif fields[0] == "P":
                    _, inst, pin, direction, signal, net = fields
                    if signal in ("POWER", "GROUND"):
                        continue
                    self.pins[inst][pin] = net
                    self.direction[(inst, pin)] = direction
                    self.signal[(inst, pin)] = signal
                    if direction == "OUTPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif fields[0] == "T":
                    _, port, direction, net = fields
                    self.ports[port] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("port", port)
                    else:
                        self.loads[net].append(("port", port))


def leaf_value(key):
    digest = hashlib.sha512(key.encode()).digest()
    value = int.from_bytes(digest, "little")
    seed = value
    bits = 0
    filled = 0
    while filled < WIDTH:
        seed = int.from_bytes(hashlib.sha512(seed.to_bytes(64, "little")).digest(), "little")
        bits |= seed << filled
        filled += 512
    return bits & MASK


class Simulator:
    def __init__(self, netlist, functions, sequential, constants):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.constants = constants
        self.values = {}
        self.trees = {}
        self.undriven = set()

    def is_leaf_cell(self, inst):
        master = self.netlist.master[inst]
        return master in self.sequential or master not in self.functions

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.undriven.add(current)
                self.values[current] = 0
                stack.pop()
                continue
            inst, pin = source
            if inst == "port":
                self.values[current] = self.constants.get(pin, None)
                if self.values[current] is None:
                    self.values[current] = leaf_value("port:" + pin)
                stack.pop()
                continue
            if self.is_leaf_cell(inst):
                self.values[current] = leaf_value(f"cell:{inst}/{pin}")
                stack.pop()
                continue
            master = self.netlist.master[inst]
            inputs = {p: n for p, n in self.netlist.pins[inst].items()
                      if self.netlist.direction[(inst, p)] == "INPUT"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.trees:
                self.trees[key] = compile_function(self.functions[master][pin])
            self.values[current] = evaluate(self.trees[key], {p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]


# PROOFS
# Random simulation misses functions that differ on few inputs (a tag
# compare behind a timer, say), so every match and every changed endpoint is
# proved with the SMT solver on the cones down to the shared leaves.

class Prover:
    def __init__(self, functions, sequential, constants, timeout_s):
        self.functions = functions
        self.constants = constants
        self.timeout_s = timeout_s
        self.trees = {}
        self.calls = 0

    def _cone(self, netlist, simulator, net, prefix, lines, leaves, names):
        order = []
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if (prefix, current) in names:
                continue
            source = netlist.driver.get(current)
            if source is None:
                names[(prefix, current)] = "false"
                continue
            inst, pin = source
            if inst == "port":
                if pin in self.constants:
                    names[(prefix, current)] = "false"
                else:
                    leaves.add("port:" + pin)
                    names[(prefix, current)] = _leaf_name("port:" + pin)
                continue
            if simulator.is_leaf_cell(inst):
                key = f"cell:{inst}/{pin}"
                leaves.add(key)
                names[(prefix, current)] = _leaf_name(key)
                continue
            inputs = {p: n for p, n in netlist.pins[inst].items() if netlist.direction[(inst, p)] == "INPUT"}
            if not expanded:
                stack.append((current, True))
                for input_net in inputs.values():
                    if (prefix, input_net) not in names:
                        stack.append((input_net, False))
                continue
            master = netlist.master[inst]
            key = (master, pin)
            if key not in self.trees:
                self.trees[key] = compile_function(self.functions[master][pin])
            name = f"{prefix}{len(names)}"
            names[(prefix, current)] = name
            expression = _smt(self.trees[key], {p: names[(prefix, n)] for p, n in inputs.items()})
            lines.append(f"(define-fun {name} () Bool {expression})")

    def differ(self, first, first_sim, first_net, second, second_sim, second_net, inverted=False):
        # True if the two nets can differ, False if proved equal, None if undecided.
        lines = []
        leaves = set()
        names = {}
        self._cone(first, first_sim, first_net, "a", lines, leaves, names)
        self._cone(second, second_sim, second_net, "b", lines, leaves, names)
        left = names[("a", first_net)]
        right = names[("b", second_net)]
        if inverted:
            right = f"(not {right})"
        script = [f"(declare-const {_leaf_name(leaf)} Bool)" for leaf in sorted(leaves)]
        script += lines
        script += [f"(assert (not (= {left} {right})))", "(check-sat)"]
        self.calls += 1
        result = subprocess.run(["z3", "-in", f"-T:{self.timeout_s}"], input="\n".join(script),
                                capture_output=True, text=True)
        answer = result.stdout.strip().splitlines()[-1:] or [""]
        if answer[0] == "unsat":
            return False
        if answer[0] == "sat":
            return True
        return None


def _leaf_name(key):
    return "l" + hashlib.sha1(key.encode()).hexdigest()[:16]


def _smt(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {_smt(tree[1], names)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {_smt(tree[1], names)} {_smt(tree[2], names)})"


# ENDPOINTS

def endpoints(netlist, simulator, skip_ports, skip_pins):
    found = {}
    for inst, pins in netlist.pins.items():
        if not simulator.is_leaf_cell(inst):
            continue
        for pin, net in pins.items():
            if netlist.direction[(inst, pin)] != "INPUT" or netlist.signal[(inst, pin)] == "CLOCK":
                continue
            if pin in skip_pins:
                continue
            found[f"{inst}/{pin}"] = net
    for port, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not any(re.fullmatch(p, port) for p in skip_ports):
            found[port] = net
    return found


def is_clock_pin(netlist, inst, pin):
    return netlist.signal.get((inst, pin)) == "CLOCK" or pin in ("CLK", "clk")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold-low", nargs="*", default=[])
    parser.add_argument("--skip-ports", nargs="*", default=[])
    parser.add_argument("--skip-pins", nargs="*", default=[])
    parser.add_argument("--changed", nargs="*", default=[])
    parser.add_argument("--solver-timeout", type=int, default=60)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    functions, sequential = read_liberty(args.liberty)
    layout = Netlist(args.layout)
    netlist = Netlist(args.netlist)
    constants = {name: 0 for name in args.hold_low}
    layout_sim = Simulator(layout, functions, sequential, constants)
    netlist_sim = Simulator(netlist, functions, sequential, constants)

    for inst, master in netlist.master.items():
        if master not in functions and master not in sequential and inst not in layout.master:
            sys.exit(f"patch: new cell {inst} ({master}) is neither logic nor a register of the layout")
    new_registers = [inst for inst in netlist.master
                     if netlist_sim.is_leaf_cell(inst) and inst not in layout.master]
    if new_registers:
        sys.exit("patch: registers or macros that the layout lacks: " + " ".join(sorted(new_registers)[:20]))

    # CHANGED ENDPOINTS
    # The listed endpoints and those that simulation shows changed must each
    # be proved changed.
    prover = Prover(functions, sequential, constants, args.solver_timeout)
    new_ends = endpoints(netlist, netlist_sim, args.skip_ports, args.skip_pins)
    old_ends = endpoints(layout, layout_sim, args.skip_ports, args.skip_pins)
    only_new = sorted(set(new_ends) - set(old_ends))
    if only_new:
        sys.exit("patch: endpoints that the layout lacks: " + " ".join(only_new[:20]))
    only_layout = sorted(set(old_ends) - set(new_ends))
    simulated = [name for name, net in sorted(new_ends.items())
                 if netlist_sim.value(net) != layout_sim.value(old_ends[name])]
    for name in args.changed:
        if name not in new_ends:
            sys.exit(f"patch: listed endpoint {name} is not in the new netlist")
    changed = []
    for name in sorted(set(simulated) | set(args.changed)):
        verdict = prover.differ(netlist, netlist_sim, new_ends[name], layout, layout_sim, old_ends[name])
        if verdict is None:
            sys.exit(f"patch: the solver did not decide endpoint {name}")
        if not verdict:
            sys.exit(f"patch: listed endpoint {name} is proved unchanged")
        changed.append(name)
    unlisted = sorted(set(simulated) - set(args.changed))

    # LAYOUT NETS BY FUNCTION
    by_value = {}
    for net in sorted(layout.driver):
        source = layout.driver[net]
        if source[0] != "port" and is_clock_pin(layout, *source):
            continue
        value = layout_sim.value(net)
        if value in (0, MASK):
            continue
        current = by_value.get(value)
        if current is None or _rank(layout, net) < _rank(layout, current):
            by_value[value] = net

    # PATCH
    # A changed endpoint's cone in the new netlist is copied in down to the
    # first nets whose function a layout net already computes.
    created = []                                # (name, master, {pin: net})
    new_nets = []
    mapped = {}
    rejected = []
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{CELL_PREFIX}{kind}{counter[0]}"

    def bring(net):
        if net in mapped:
            return mapped[net]
        value = netlist_sim.value(net)
        for candidate, inverted in ((by_value.get(value), False), (by_value.get(value ^ MASK), True)):
            if candidate is None:
                continue
            if prover.differ(netlist, netlist_sim, net, layout, layout_sim, candidate, inverted) is not False:
                rejected.append(candidate)
                continue
            if not inverted:
                mapped[net] = candidate
                return candidate
            target = fresh("net")
            new_nets.append(target)
            created.append((fresh("cell"), "INVx1_ASAP7_75t_R", {"A": candidate, "Y": target}, {"Y"}))
            mapped[net] = target
            return target
        source = netlist.driver.get(net)
        if source is None or source[0] == "port" or netlist_sim.is_leaf_cell(source[0]):
            sys.exit(f"patch: net {net} of the new netlist has no match in the layout")
        inst, out_pin = source
        target = fresh("net")
        new_nets.append(target)
        mapped[net] = target
        connections = {}
        outputs = set()
        for pin, pin_net in netlist.pins[inst].items():
            if netlist.direction[(inst, pin)] == "OUTPUT":
                outputs.add(pin)
                if pin == out_pin:
                    connections[pin] = target
            else:
                connections[pin] = bring(pin_net)
        created.append((fresh("cell"), netlist.master[inst], connections, outputs))
        return target

    reconnect = []
    for name in changed:
        reconnect.append((name, old_ends[name], bring(new_ends[name])))

    # An OR gate that only drives an inverter becomes one NOR gate, since
    # the patch often ends on the late input of such a pair.
    merged = {"OR2x2": "NOR2x1", "OR3x1": "NOR3x1", "OR3x2": "NOR3x1", "OR2x4": "NOR2x2", "OR3x4": "NOR3x2"}
    drivers = {c[2][pin]: index for index, c in enumerate(created) for pin in c[3] if pin in c[2]}
    readers = defaultdict(int)
    for _, _, connections, outputs in created:
        for pin, net in connections.items():
            if pin not in outputs:
                readers[net] += 1
    endpoint_nets = {new for _, _, new in reconnect}
    dropped = set()
    for index, (cell, master, connections, outputs) in enumerate(created):
        if not master.startswith("INVx") or connections["A"] not in drivers:
            continue
        source = drivers[connections["A"]]
        family, _, flavor = created[source][1].partition("_ASAP7_75t_")
        if family not in merged or readers[connections["A"]] != 1 or connections["A"] in endpoint_nets:
            continue
        source_cell, _, source_connections, source_outputs = created[source]
        source_connections["Y"] = connections["Y"]
        created[source] = (source_cell, f"{merged[family]}_ASAP7_75t_{flavor}", source_connections, source_outputs)
        new_nets.remove(connections["A"])
        dropped.add(index)
    created[:] = [c for index, c in enumerate(created) if index not in dropped]

    # ISOLATION
    # A register output that the patch reads gets a buffer beside the
    # register, so that the register's own paths see one short stub and not
    # a wire to the patch.
    isolation = {}
    for index, (cell, master, connections, outputs) in enumerate(created):
        for pin, net in sorted(connections.items()):
            if pin in outputs or net not in layout.driver:
                continue
            source = layout.driver[net]
            if source[0] != "port" and not layout_sim.is_leaf_cell(source[0]):
                continue
            if net not in isolation:
                isolation[net] = (fresh("isolation"), fresh("net"))
            connections[pin] = isolation[net][1]
    for net, (cell, buffered) in sorted(isolation.items()):
        new_nets.append(buffered)
        created.append((cell, ISOLATION_BUFFER, {"A": net, "Y": buffered}, {"Y"}))

    # SWEEP
    # A layout gate is removed once none of its outputs has a load left.
    load_count = {net: len(loads) for net, loads in layout.loads.items()}
    for name, old_net, _ in reconnect:
        load_count[old_net] -= 1
    for _, _, connections, outputs in created:
        for pin, net in connections.items():
            if pin not in outputs:
                load_count[net] = load_count.get(net, 0) + 1
    removed = []
    frontier = [old for _, old, _ in reconnect]
    while frontier:
        net = frontier.pop()
        source = layout.driver.get(net)
        if load_count.get(net, 0) > 0 or source is None or source[0] == "port":
            continue
        inst = source[0]
        if layout_sim.is_leaf_cell(inst) or inst in removed:
            continue
        outputs = [n for p, n in layout.pins[inst].items() if layout.direction[(inst, p)] == "OUTPUT"]
        if any(load_count.get(n, 0) > 0 for n in outputs):
            continue
        removed.append(inst)
        for pin, pin_net in layout.pins[inst].items():
            if layout.direction[(inst, pin)] == "INPUT":
                load_count[pin_net] -= 1
                frontier.append(pin_net)

    # TCL
    with open(args.tcl, "w") as tcl:
        tcl.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
        for net in new_nets:
            tcl.write(f"odb::dbNet_create $block {{{net}}}\n")
        for name, master, connections, _ in created:
            tcl.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {{{name}}}]\n")
            tcl.write(f"$inst setSourceType TIMING\n")
            for pin, net in sorted(connections.items()):
                tcl.write(f"[$inst findITerm {pin}] connect [$block findNet {{{net}}}]\n")
        for name, old_net, new_net in reconnect:
            inst, pin = name.rsplit("/", 1)
            tcl.write(f"set iterm [[$block findInst {{{inst}}}] findITerm {pin}]\n")
            tcl.write("$iterm disconnect\n")
            tcl.write(f"$iterm connect [$block findNet {{{new_net}}}]\n")
        for inst in removed:
            tcl.write(f"odb::dbInst_destroy [$block findInst {{{inst}}}]\n")
        tcl.write("set patch_cells {" + " ".join(f"{{{c[0]}}}" for c in created) + "}\n")
        tcl.write("set patch_isolation {" + " ".join(f"{{{c}}}" for c, _ in isolation.values()) + "}\n")
        tcl.write("set patch_removed {" + " ".join(f"{{{r}}}" for r in removed) + "}\n")
        touched = sorted({old for _, old, _ in reconnect} | {n for _, _, n in reconnect}
                         | {n for _, _, c, _ in created for n in c.values()}
                         | {n for inst in removed for n in layout.pins[inst].values()})
        tcl.write("set patch_nets {" + " ".join(f"{{{n}}}" for n in touched) + "}\n")

    with open(args.summary, "w") as summary:
        summary.write(f"PATCH endpoints compared {len(new_ends)}, only in the layout {len(only_layout)}\n")
        summary.write(f"PATCH changed endpoints {len(changed)} (listed {len(args.changed)}, "
                      f"shown by simulation {len(simulated)}, of them unlisted {len(unlisted)})\n")
        summary.write(f"PATCH solver calls {prover.calls}, simulation matches disproved {len(rejected)}\n")
        for name, old_net, new_net in reconnect:
            summary.write(f"PATCH changed {name} from {old_net} to {new_net}\n")
        summary.write(f"PATCH cells added {len(created)}\n")
        for name, master, connections, _ in created:
            summary.write(f"PATCH add {name} {master} " +
                          " ".join(f"{p}={n}" for p, n in sorted(connections.items())) + "\n")
        summary.write(f"PATCH cells removed {len(removed)}\n")
        for inst in removed:
            summary.write(f"PATCH remove {inst} {layout.master[inst]}\n")
        summary.write(f"PATCH undriven nets layout {len(layout_sim.undriven)} netlist {len(netlist_sim.undriven)}\n")
    print(open(args.summary).read(), end="")
    if not changed:
        sys.exit("patch: no endpoint changed, so there is nothing to patch")


def _rank(netlist, net):
    # Prefer a net driven by logic over one behind buffers and delay cells,
    # which serve other endpoints' timing.
    inst, _ = netlist.driver[net]
    master = netlist.master.get(inst, "")
    buffered = master.startswith(("BUF", "HB")) or inst.startswith(("hold", "rebuffer", "split", "wire"))
    return (buffered, net)


if __name__ == "__main__":
    main()
