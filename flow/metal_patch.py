#!/usr/bin/env python3

import argparse
import gzip
import itertools
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Flat, STOP_CELLS, parse_netlist, read_lef_pins  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SPARE_NAME = re.compile(r"^spare_c(\d\d)_(\d+)$")
TIE_PAIR = re.compile(r"^(.*\.u_tie)\.u_(high|low)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
GATE_KINDS = {"NAND2": "NAND2x1", "NOR2": "NOR2x1", "INV": "INVx1"}
BUFFER_KINDS = ("BUFx2", "BUFx6f")


class Stop(Exception):
    pass


# cell functions

def read_functions(paths):
    """Output pin functions of every cell, as Python expressions over its input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        direction = None
        with opener(path, "rt") as lib:
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    direction = None
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found:
                    direction = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin and direction == "output":
                    functions[cell][pin] = found.group(1)
    if not functions:
        raise Stop("no cell read from the Liberty files")
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression.strip() in ("0", "1"):
        return [], expression.strip()
    return names, expression


class Simulator:
    """Bit-parallel values of a flat netlist's nets, over random states of its registers, ports and
    macro outputs, which two simulators share by name."""

    def __init__(self, flat, pins, functions, variables, constants):
        self.flat = flat
        self.pins = pins
        self.functions = functions
        self.variables = variables
        self.constants = constants
        self.memo = {}
        self.compiled = {}

    def variable(self, name):
        if name not in self.variables.values:
            self.variables.values[name] = self.variables.draw(name)
        return self.variables.values[name]

    def source(self, net):
        if net.startswith("const:"):
            return self.variables.mask if net.endswith("1") else 0
        driver = self.flat.driver.get(net)
        if driver is None:
            raise Stop(f"{net} has no driver")
        if driver[0] == "port":
            if driver[1] in self.constants:
                return self.variables.mask if self.constants[driver[1]] else 0
            return self.variable("port:" + driver[1])
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            direct = self.source(current)
            if direct is not None:
                self.memo[current] = direct
                stack.pop()
                continue
            _, cell, pin = self.flat.driver[current]
            master, cell_pins = self.flat.cells[cell]
            base = FLAVOUR.sub("", master)
            if SEQUENTIAL.match(base):
                state = self.variable("register:" + cell)
                self.memo[current] = state ^ self.variables.mask if pin.startswith("QN") else state
                stack.pop()
                continue
            if master.startswith("fakeram") or base.startswith("ICG"):
                self.memo[current] = self.variable(f"output:{cell}/{pin}")
                stack.pop()
                continue
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise Stop(f"{master} has no function for pin {pin}")
            if (master, pin) not in self.compiled:
                self.compiled[(master, pin)] = compile_function(text)
            names, expression = self.compiled[(master, pin)]
            pending = [cell_pins[name] for name in names if cell_pins.get(name) not in self.memo]
            if any(name not in cell_pins for name in names):
                raise Stop(f"{cell} ({master}) leaves an input of {pin} open")
            if pending:
                stack.extend(pending)
                continue
            values = {name: self.memo[cell_pins[name]] for name in names}
            if expression in ("0", "1"):
                result = self.variables.mask if expression == "1" else 0
            else:
                result = eval(expression, {}, values) & self.variables.mask
            self.memo[current] = result
            stack.pop()
        return self.memo[net]


class Variables:
    """Shared random values, with the given assignments in the lowest bits."""

    def __init__(self, width, seed, patterns=()):
        self.width = width + len(patterns)
        self.mask = (1 << self.width) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.forced = defaultdict(list)
        for index, pattern in enumerate(patterns):
            for name, bit in pattern.items():
                self.forced[name].append((index, bit))

    def draw(self, name):
        value = self.random.getrandbits(self.width)
        for index, bit in self.forced.get(name, []):
            value = value | (1 << index) if bit else value & ~(1 << index)
        return value


class Justifier:
    """Random patterns that set chosen nets to chosen values, found by justifying each gate's output
    back to registers, ports and macro outputs with a random row of its truth table. An attempt that
    meets a conflict is dropped, and the simulation decides which attempts hold."""

    def __init__(self, simulator, rng):
        self.sim = simulator
        self.rng = rng
        self.tables = {}

    def table(self, master, pin):
        key = (master, pin)
        if key not in self.tables:
            names, expression = self.sim.compiled.get(key) or compile_function(self.sim.functions[master][pin])
            rows = defaultdict(list)
            for bits in itertools.product((0, 1), repeat=len(names)):
                values = dict(zip(names, bits))
                if expression in ("0", "1"):
                    result = int(expression)
                else:
                    result = eval(expression, {}, values) & 1
                rows[result].append(values)
            self.tables[key] = rows
        return self.tables[key]

    def known(self, net, assignment, memo):
        """The net's value under a partial assignment, or None where it is still open."""
        if net in memo:
            return memo[net]
        if net.startswith("const:"):
            return int(net[-1])
        driver = self.sim.flat.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            if driver[1] in self.sim.constants:
                return self.sim.constants[driver[1]]
            value = assignment.get("port:" + driver[1])
        else:
            _, cell, pin = driver
            master, cell_pins = self.sim.flat.cells[cell]
            base = FLAVOUR.sub("", master)
            if SEQUENTIAL.match(base):
                state = assignment.get("register:" + cell)
                value = None if state is None else (state ^ 1 if pin.startswith("QN") else state)
            elif master.startswith("fakeram") or base.startswith("ICG"):
                value = assignment.get(f"output:{cell}/{pin}")
            else:
                rows = self.table(master, pin)
                inputs = {name: self.known(cell_pins[name], assignment, memo) for name in next(iter(rows[0] or rows[1]))}
                value = None
                for result in (0, 1):
                    if all(any(row[name] != bit for name, bit in inputs.items() if bit is not None) for row in rows[result]):
                        value = 1 - result
                        break
        if value is not None:
            memo[net] = value
        return value

    def justify(self, net, value, assignment, nets):
        stack = [(net, value)]
        memo = {}
        while stack:
            current, wanted = stack.pop()
            if current in nets:
                if nets[current] != wanted:
                    return False
                continue
            nets[current] = wanted
            if current.startswith("const:"):
                if int(current[-1]) != wanted:
                    return False
                continue
            driver = self.sim.flat.driver.get(current)
            if driver is None:
                return False
            if driver[0] == "port":
                if driver[1] in self.sim.constants:
                    if self.sim.constants[driver[1]] != wanted:
                        return False
                    continue
                name = "port:" + driver[1]
                state = wanted
            else:
                _, cell, pin = driver
                master, cell_pins = self.sim.flat.cells[cell]
                base = FLAVOUR.sub("", master)
                if SEQUENTIAL.match(base):
                    name = "register:" + cell
                    state = wanted ^ 1 if pin.startswith("QN") else wanted
                elif master.startswith("fakeram") or base.startswith("ICG"):
                    name = f"output:{cell}/{pin}"
                    state = wanted
                else:
                    rows = self.table(master, pin)[wanted]
                    inputs = {}
                    for name in (rows[0] if rows else {}):
                        net_name = cell_pins[name]
                        inputs[name] = nets[net_name] if net_name in nets else self.known(net_name, assignment, memo)
                    # pins on one net take one value
                    shared = defaultdict(list)
                    for name in inputs:
                        shared[cell_pins[name]].append(name)
                    rows = [row for row in rows
                            if all(bit is None or row[name] == bit for name, bit in inputs.items())
                            and all(len({row[name] for name in group}) == 1 for group in shared.values())]
                    if not rows:
                        return False
                    row = self.rng.choice(rows)
                    for input_pin, bit in row.items():
                        stack.append((cell_pins[input_pin], bit))
                    continue
            if assignment.get(name, state) != state:
                return False
            assignment[name] = state
        return True


def justified_patterns(start_sim, new_sim, old_net, new_net, old_value, new_value, attempts, seed):
    """Assignments of the shared variables under which the start endpoint is old_value and the new
    one new_value, as far as justification finds them."""
    rng = random.Random(seed)
    start_justifier = Justifier(start_sim, rng)
    new_justifier = Justifier(new_sim, rng)
    found = []
    for _ in range(attempts):
        assignment = {}
        if not start_justifier.justify(old_net, old_value, assignment, {}):
            continue
        if not new_justifier.justify(new_net, new_value, assignment, {}):
            continue
        found.append(assignment)
    return found


# layout

def read_def_places(path):
    places = {}
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                name = found.group(1).replace("\\", "")
                places[name] = (found.group(2), int(found.group(3)) / 1000.0, int(found.group(4)) / 1000.0)
    if not places:
        raise Stop(f"{path}: no placed component read")
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def database_name(name):
    """The database writes the bracketed names that it read from the netlist with escapes."""
    if name.startswith("_"):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


# A driver's reach is the longest branch in um that it takes without a buffer: 25 um for each unit
# of drive, shared among every four loads that it has already, and at most one segment.
def drive(master):
    found = re.search(r"x(\d+)", FLAVOUR.sub("", master))
    return int(found.group(1)) if found else 0.5


def reach(master, segment, loads=1):
    return min(segment, 25.0 * drive(master) / max(1.0, loads / 4.0))


# the difference at one endpoint

def popcount(value):
    return bin(value).count("1")


def support(flat, net, memo):
    """Registers, ports and macro outputs behind a net."""
    if net in memo:
        return memo[net]
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = flat.driver.get(current)
        if driver is None or current.startswith("const:"):
            continue
        if driver[0] == "port":
            found.add("port:" + driver[1])
            continue
        master, cell_pins = flat.cells[driver[1]]
        base = FLAVOUR.sub("", master)
        if SEQUENTIAL.match(base) or master.startswith("fakeram") or base.startswith("ICG"):
            found.add(driver[1] if SEQUENTIAL.match(base) else f"{driver[1]}/{driver[2]}")
            continue
        for pin, bit in cell_pins.items():
            if pin != driver[2]:
                stack.append(bit)
    memo[net] = frozenset(found)
    return memo[net]


def find_term(start_sim, nets, term, allowed, literal_limit, within):
    """A product of literals of start nets that covers every pattern of term and no pattern outside
    allowed, built greedily: each step takes the literal that rules out most of what is left. A net
    whose cone reaches beyond the registers and ports of the endpoints' cones (within) is no
    candidate, because it can match the patterns only by chance."""
    signatures = defaultdict(list)
    for net in nets:
        signatures[start_sim.value(net)].append(net)
    mask = start_sim.variables.mask
    memo = {}
    candidates = []
    for signature, carriers in signatures.items():
        for positive in (True, False):
            literal = signature if positive else signature ^ mask
            if literal & term != term or literal == mask:
                continue
            carriers[:] = [net for net in carriers if support(start_sim.flat, net, memo) <= within]
            if carriers:
                candidates.append((literal, positive, signature))
    product = mask
    chosen = []
    while product & ~allowed & mask:
        best = None
        for literal, positive, signature in candidates:
            left = popcount(product & literal & ~allowed & mask)
            # a polarity that a net carries directly saves an inverter
            key = (left, 0 if positive else 1)
            if best is None or key < best[0]:
                best = (key, literal, positive, signature)
        if best is None or best[1] & product == product:
            raise Stop("no literal of the start netlist narrows the added term further")
        chosen.append((best[2], best[3]))
        product &= best[1]
        if len(chosen) > literal_limit:
            raise Stop(f"the added term needs more than {literal_limit} literals")
    return chosen, signatures


# mapping onto the spare kinds: NAND2, NOR2 and INV trees

def implement(node, polarity, available):
    """Cheapest gate tree for a node ('leaf', key) or (op, left, right), op 'and' or 'or', as
    (cost, tree), where a tree is ('net', key, polarity) or (kind, [inputs])."""
    if node[0] == "leaf":
        options = []
        if polarity in available[node[1]]:
            options.append((available[node[1]][polarity], ("net", node[1], polarity)))
        if (not polarity) in available[node[1]]:
            options.append((available[node[1]][not polarity] + 1, ("INV", [("net", node[1], not polarity)])))
        if not options:
            raise Stop(f"no net carries {node[1]}")
        return min(options, key=lambda option: option[0])
    op, left, right = node
    options = []
    # and: NOR2 of complements, or NAND2 of both; or: NAND2 of complements, or NOR2 of both
    direct_kind, direct_inputs = ("NOR2", False) if op == "and" else ("NAND2", False)
    other_kind, other_inputs = ("NAND2", True) if op == "and" else ("NOR2", True)
    for kind, inputs, output in ((direct_kind, direct_inputs, True), (other_kind, other_inputs, False)):
        cost_left, tree_left = implement(left, inputs, available)
        cost_right, tree_right = implement(right, inputs, available)
        gate = (kind, [tree_left, tree_right])
        if output == polarity:
            options.append((cost_left + cost_right + 1, gate))
        else:
            options.append((cost_left + cost_right + 2, ("INV", [gate])))
    return min(options, key=lambda option: option[0])


def trees(keys):
    if len(keys) == 1:
        yield ("leaf", keys[0])
        return
    for split in range(1, len(keys)):
        for left_keys in itertools.combinations(keys, split):
            if keys[0] not in left_keys:
                continue
            right_keys = [key for key in keys if key not in left_keys]
            for left in trees(list(left_keys)):
                for right in trees(right_keys):
                    yield ("and", left, right)


# spare assignment

class Spares:
    def __init__(self, places):
        self.free = defaultdict(list)
        self.points = defaultdict(list)
        for name, (master, x, y) in places.items():
            found = SPARE_NAME.match(name)
            if not found:
                continue
            cluster = int(found.group(1))
            self.points[cluster].append((x, y))
            kind = FLAVOUR.sub("", master)
            self.free[(cluster, kind)].append((name, master, x, y))
        if not self.points:
            raise Stop("the start layout has no spare cells")
        self.centres = {cluster: (sum(p[0] for p in pts) / len(pts), sum(p[1] for p in pts) / len(pts))
                        for cluster, pts in self.points.items()}
        for key in self.free:
            self.free[key].sort()
        self.used = []

    def nearest_cluster(self, point, kind):
        clusters = [c for c in self.centres if self.free.get((c, kind))]
        if not clusters:
            raise Stop(f"no free spare {kind} is left")
        return min(clusters, key=lambda c: (distance(self.centres[c], point), c))

    def take(self, cluster, kind, use):
        if not self.free.get((cluster, kind)):
            raise Stop(f"cluster {cluster:02d} has no free {kind}")
        name, master, x, y = self.free[(cluster, kind)].pop(0)
        self.used.append((name, master, cluster, kind, use))
        return name, master, (x, y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--start-def", required=True, help="DEF of the start layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--differences", required=True)
    parser.add_argument("--slews", help="driver and load pins of the start that get a spare buffer for slew")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1 in functional mode")
    parser.add_argument("--attempts", type=int, default=2000, help="justification attempts per endpoint and value")
    parser.add_argument("--segment", type=float, default=100.0, help="longest wire in um that a spare drives")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = []
    try:
        run(args, report)
    except Stop as stop:
        print("\n".join(report))
        sys.exit(f"metal_patch: {stop}")


def run(args, report):
    pins = read_lef_pins(args.lef)
    functions = read_functions(args.lib)
    constants = {}
    for item in args.constant:
        name, value = item.split("=")
        constants[name] = int(value)
    start = Flat(parse_netlist(args.start), args.top, pins)
    new = Flat(parse_netlist(args.new), args.top, pins)
    places = read_def_places(args.start_def)
    spares = Spares(places)
    commands = []
    touched = set()

    def place_of(cell):
        if cell not in places:
            raise Stop(f"{cell} is not in the start DEF")
        return places[cell][1:]

    def driver_place(net):
        driver = start.driver[net]
        if driver[0] == "port":
            return None
        return place_of(driver[1])

    # differences as the checker lists them
    endpoints = []
    for line in open(args.differences):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in start.cells or words[0] not in new.cells:
            raise Stop(f"{line.strip()}: not a register pin of both netlists")
        endpoints.append((words[0], words[1]))
    if not endpoints:
        raise Stop("the checker listed no difference")

    def endpoint_net(flat, end):
        return flat.cells[end[0]][1][end[1]]

    def simulate(seed, patterns=()):
        variables = Variables(1 << 15, seed, patterns)
        return (Simulator(start, pins, functions, variables, constants),
                Simulator(new, pins, functions, variables, constants))

    # revision ties: a bit whose loads moved to the other tie of its pair
    pairs = defaultdict(dict)
    for name, (master, _) in new.cells.items():
        found = TIE_PAIR.match(name)
        if found:
            pairs[found.group(1)][found.group(2)] = name

    def loaded_tie(flat, pair):
        loaded = []
        for side, name in pair.items():
            if name not in flat.cells:
                raise Stop(f"tie {name} is missing")
            master, cell_pins = flat.cells[name]
            for pin, net in cell_pins.items():
                if pins[master].get(pin) == "output" and flat.loads.get(net):
                    loaded.append((side, pin, net))
        if len(loaded) != 1:
            raise Stop(f"ties {sorted(pair.values())} drive {len(loaded)} loaded nets, not one")
        return loaded[0]

    for pair_name, pair in sorted(pairs.items()):
        old_side, old_pin, old_net = loaded_tie(start, pair)
        new_side, _, _ = loaded_tie(new, pair)
        if old_side == new_side:
            continue
        source = pair[old_side]
        target = pair[new_side]
        target_master, target_pins = start.cells[target]
        target_pin = [p for p in target_pins if pins[target_master].get(p) == "output"]
        if not target_pin:
            target_pin = [p for p, d in pins[target_master].items() if d == "output"]
        commands.append(f"metal_cut {{{database_name(source)}}} {old_pin}")
        commands.append(f"metal_join {{{database_name(target)}}} {target_pin[0]} net {{{database_name(old_net)}}}")
        start.driver[old_net] = ("cell", target, target_pin[0])
        start.cells[target][1][target_pin[0]] = old_net
        del start.cells[source][1][old_pin]
        touched.add(old_net)
        report.append(f"tie {pair_name}: bit moved from {source} to {target} on net {old_net}")

    # patterns in which each endpoint changes, found by justification, beside random ones
    def changing_patterns(seed, attempts):
        start_sim, new_sim = simulate(seed)
        found = []
        for end in endpoints:
            old_net = endpoint_net(start, end)
            new_net = endpoint_net(new, end)
            # changed values, and equal ones next to them, which expose a term that is too wide
            for offset, (old_value, new_value) in enumerate(((0, 1), (1, 0), (0, 0), (1, 1))):
                found += justified_patterns(start_sim, new_sim, old_net, new_net, old_value, new_value,
                                            attempts, seed + offset + 1)
        return found

    patterns = changing_patterns(10, args.attempts)
    start_sim, new_sim = simulate(1, patterns)
    mask = start_sim.variables.mask
    report.append(f"patterns: {len(patterns)} justified and {1 << 15} random")

    # taps: nets of logic, registers and ports, but no clock net, spare or tie
    nets = []
    for net, driver in start.driver.items():
        if driver[0] == "port":
            nets.append(net)
            continue
        master = FLAVOUR.sub("", start.cells[driver[1]][0])
        if SPARE_NAME.match(driver[1]) or master.startswith(("TIE", "ICG", "fakeram")) or "clknet" in net:
            continue
        nets.append(net)

    def emit_gate(name, master, inputs, output):
        input_pins = sorted(p for p, d in pins[master].items() if d == "input")
        output_pins = [p for p, d in pins[master].items() if d == "output"]
        if len(input_pins) != len(inputs) or len(output_pins) != 1:
            raise Stop(f"{master} does not take {len(inputs)} inputs")
        for pin, reference in zip(input_pins, inputs):
            commands.append(f"metal_cut {{{name}}} {pin}")
            if reference[0] == "start":
                touched.add(reference[1])
                commands.append(f"metal_join {{{name}}} {pin} net {{{database_name(reference[1])}}}")
            else:
                commands.append(f"metal_join {{{name}}} {pin} new {{{reference[1]}}}")
        commands.append(f"metal_drive {{{name}}} {output_pins[0]} {{{output}}}")
        start.cells[name] = (master, {**{p: r[1] for p, r in zip(input_pins, inputs)}, output_pins[0]: output})
        start.driver[output] = ("cell", name, output_pins[0])

    # pins of the start that take a spare buffer for slew margin: the buffer sits at the cluster
    # nearest the driver and takes over the named loads
    if args.slews:
        for line in open(args.slews):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            cell, pin = words[0], words[1]
            if cell not in start.cells or pin not in start.cells[cell][1]:
                raise Stop(f"slew pin {cell}/{pin} is not in the start netlist")
            net = start.cells[cell][1][pin]
            origin = driver_place(net)
            kind = "BUFx2" if distance(origin, place_of(cell)) <= reach("BUFx2", args.segment) else "BUFx6f"
            hop = spares.nearest_cluster(origin, kind)
            name, master, _ = spares.take(hop, kind, f"slew buffer of {net} for {cell}/{pin}")
            output = f"metal_net_{name}"
            emit_gate(name, master, [("start", net)], output)
            commands.append(f"metal_cut {{{database_name(cell)}}} {pin}")
            commands.append(f"metal_join {{{database_name(cell)}}} {pin} new {{{output}}}")
            start.cells[cell][1][pin] = output
            report.append(f"slew: {cell}/{pin} on {net} now driven by {name} at cluster {hop:02d}, "
                          f"{distance(origin, place_of(cell)):.1f} um from its driver")

    gate_index = 0
    for end in endpoints:
        old_net = endpoint_net(start, end)
        new_net = endpoint_net(new, end)
        old = start_sim.value(old_net)
        wanted = new_sim.value(new_net)
        if old == wanted:
            report.append(f"endpoint {end[0]} {end[1]}: equal after the tie moves")
            continue
        if old & ~wanted & mask == 0:
            positive = True
            term = wanted & ~old & mask
            allowed = wanted
        elif wanted & ~old & mask == 0:
            # a removed term: the complement gains one
            positive = False
            term = old & ~wanted & mask
            allowed = ~wanted & mask
        else:
            raise Stop(f"{end[0]} {end[1]}: the change is neither an added nor a removed term")
        memo = {}
        within = support(start, old_net, memo) | support(new, new_net, {})
        literals, signatures = find_term(start_sim, nets, term, allowed, 4, within)
        report.append(f"endpoint {end[0]} {end[1]}: {'added' if positive else 'removed'} term of "
                      f"{len(literals)} literals, {popcount(term)} of {start_sim.variables.width} patterns")

        # each literal from the start net nearest the endpoint that carries it or its complement
        end_place = place_of(end[0])
        available = {}
        carriers = {}
        # A tap costs nothing where its driver reaches the endpoint's cluster, and one spare buffer
        # where it does not. Among the nets of one function the cheapest and then the nearest is taken.
        cluster_guess = spares.nearest_cluster(end_place, "NAND2x1")
        target = spares.centres[cluster_guess]

        def tap_cost(net):
            driver = start.driver[net]
            if driver[0] == "port":
                return (0, 0.0)
            master = start.cells[driver[1]][0]
            length = distance(place_of(driver[1]), target)
            return (0 if length <= reach(master, args.segment, len(start.loads.get(net, []))) else 1, length)

        def offer(key, polarity, nets_of_function):
            best = None
            for net in nets_of_function:
                cost = tap_cost(net)
                if best is None or cost < best[0]:
                    best = (cost, net)
            if best:
                available[key][polarity] = best[0][0]
                carriers[(key, polarity)] = best[1]

        for index, (literal_positive, signature) in enumerate(literals):
            key = f"l{index}"
            available[key] = {}
            offer(key, literal_positive, signatures.get(signature, []))
            offer(key, not literal_positive, signatures.get(signature ^ mask, []))
        # the old function, and its complement where a net carries it, as the last input
        available["old"] = {}
        offer("old", positive, [old_net])
        offer("old", not positive, signatures.get(old ^ mask, []))

        best = None
        for product in trees([f"l{index}" for index in range(len(literals))]):
            node = ("or", ("leaf", "old"), product)
            cost, tree = implement(node, positive, available)
            if best is None or cost < best[0]:
                best = (cost, tree)
        cost, tree = best
        report.append(f"endpoint {end[0]} {end[1]}: {cost} spare gates")
        for (key, polarity), net in sorted(carriers.items()):
            report.append(f"endpoint {end[0]} {end[1]}: input {key} {'true' if polarity else 'complement'} on {net}")

        # gates go to the cluster nearest the endpoint; far inputs come over spare buffers
        cluster = None

        def buffered(net, target):
            """The net, or the end of a chain of spare buffers that brings it to the target: a BUFx2
            at the cluster nearest the driver, so that the start net gains a short branch only,
            then a BUFx6f, or a BUFx2 where none is left, at each cluster that the last one reaches."""
            driver = start.driver[net]
            if driver[0] == "port":
                return ("start", net)
            origin = place_of(driver[1])
            if distance(origin, target) <= reach(start.cells[driver[1]][0], args.segment, len(start.loads.get(net, []))):
                return ("start", net)
            hops = [(spares.nearest_cluster(origin, "BUFx2"), "BUFx2")]
            point = spares.centres[hops[0][0]]
            while distance(point, target) > reach(hops[-1][1], args.segment):
                limit = reach(hops[-1][1], args.segment)
                ahead = [c for c in spares.centres
                         if distance(spares.centres[c], target) < distance(point, target)
                         and distance(point, spares.centres[c]) <= limit
                         and (spares.free.get((c, "BUFx6f")) or spares.free.get((c, "BUFx2")))]
                if not ahead:
                    raise Stop(f"no spare buffer within {limit} um on the way from {net}")
                hop = min(ahead, key=lambda c: (distance(spares.centres[c], target), c))
                hops.append((hop, "BUFx6f" if spares.free.get((hop, "BUFx6f")) else "BUFx2"))
                point = spares.centres[hop]
            reference = ("start", net)
            for hop, kind in hops:
                name, master, _ = spares.take(hop, kind, f"buffer of {net}")
                output = f"metal_net_{name}"
                emit_gate(name, master, [reference], output)
                reference = ("new", output)
            return reference

        def build(tree):
            nonlocal cluster, gate_index
            if tree[0] == "net":
                net = carriers[(tree[1], tree[2])]
                return buffered(net, spares.centres[cluster])
            inputs = [build(child) for child in tree[1]]
            kind = GATE_KINDS[tree[0]]
            name, master, _ = spares.take(cluster, kind, f"{tree[0]} of {end[0]}")
            output = f"metal_net_{name}"
            emit_gate(name, master, inputs, output)
            gate_index += 1
            return ("new", output)

        kinds_needed = defaultdict(int)

        def count(tree):
            if tree[0] != "net":
                kinds_needed[GATE_KINDS[tree[0]]] += 1
                for child in tree[1]:
                    count(child)
        count(tree)
        clusters = [c for c in spares.centres
                    if all(len(spares.free.get((c, kind), [])) >= n for kind, n in kinds_needed.items())]
        if not clusters:
            raise Stop(f"no cluster holds {dict(kinds_needed)} free")
        cluster = min(clusters, key=lambda c: (distance(spares.centres[c], end_place), c))
        result = build(tree)
        if result[0] != "new":
            raise Stop(f"{end[0]} {end[1]}: the patch is a bare net")
        commands.append(f"metal_cut {{{database_name(end[0])}}} {end[1]}")
        commands.append(f"metal_join {{{database_name(end[0])}}} {end[1]} new {{{result[1]}}}")
        touched.add(old_net)
        start.cells[end[0]][1][end[1]] = result[1]

    # the patched start against the new netlist, on patterns of other seeds
    checked = 0
    for seed in (20, 30):
        fresh = changing_patterns(seed, args.attempts // 2)
        checked += len(fresh)
        start_sim, new_sim = simulate(seed, fresh)
        for end in endpoints:
            if start_sim.value(endpoint_net(start, end)) != new_sim.value(endpoint_net(new, end)):
                raise Stop(f"{end[0]} {end[1]} still differs after the patch (seed {seed})")
    report.append(f"patched endpoints equal the new netlist on {checked} justified and 2 x {1 << 15} "
                  f"random patterns of other seeds")

    with open(args.patch, "w") as patch:
        patch.write(f"# generated by flow/metal_patch.py from {args.start} and {args.new}\n")
        patch.write("\n".join(commands) + "\n")
        patch.write("metal_touched " + " ".join(f"{{{database_name(net)}}}" for net in sorted(touched)) + "\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
        for name, master, cluster, kind, use in spares.used:
            out.write(f"used {name} {kind} cluster {cluster:02d}: {use}\n")
        out.write(f"spares used {len(spares.used)}\n")
    print("\n".join(report))
    print(f"metal_patch: {len(spares.used)} spares used, {len(touched)} start nets touched")


if __name__ == "__main__":
    main()
