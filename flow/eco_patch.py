#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
from collections import defaultdict

STOP_CELLS = re.compile(r"^(DFF|SDF|ASYNC|ICG|fakeram)")
TIE_CELLS = re.compile(r"^TIE(HI|LO)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def read_lef_pins(paths):
    """Pin directions of every macro, with bus pins expanded by bit."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not pins:
        sys.exit("eco_patch: no macro read from the LEF files")
    return pins


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.buses = {}
        self.instances = []


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for body in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(body.group(1))
        module.ports = [clean(p) for p in body.group(2).split(",")]
        statements = body.group(3).split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for name in declaration.group(5).split(","):
                    name = clean(name)
                    if declaration.group(2):
                        module.buses[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if kind != "wire":
                        module.directions[name] = kind
                continue
            if statement.startswith("assign"):
                sys.exit(f"eco_patch: {path}: assign statements are not handled: {statement[:80]}")
            instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                sys.exit(f"eco_patch: {path}: cannot parse: {statement[:120]}")
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                connections[pin] = expression.strip()
            module.instances.append((instance.group(1), clean(instance.group(2)), connections))
        modules[module.name] = module
    return modules


def expand(expression, module):
    """The bit nets of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(expand(part, module))
        return bits
    if re.match(r"^\d+'b[01]+$", expression):
        return ["const:" + bit for bit in expression.split("'b")[1]]
    name = clean(expression)
    if name in module.buses and not name.endswith("]"):
        high, low = module.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def pin_bits(pins, master, pin, width):
    """The cell's pin names for a bus connection of the given width."""
    if pin in pins.get(master, {}):
        return [pin]
    names = [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]
    missing = [name for name in names if name not in pins.get(master, {})]
    if missing:
        sys.exit(f"eco_patch: {master} has no pin {missing[0]}")
    return names


class Flat:
    """A flat netlist: cells by name, and for every net its driver and loads."""

    def __init__(self, modules, top, pins):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        top_module = modules[top]
        for port in top_module.ports:
            for bit in expand(port, top_module):
                if top_module.directions.get(port) == "input":
                    self.inputs.add(bit)
                    self.driver[bit] = ("port", bit)
                else:
                    self.outputs.add(bit)
        self.flatten(modules, top_module, "", {}, pins)

    def flatten(self, modules, module, prefix, port_nets, pins):
        def net(name):
            if name.startswith("const:"):
                return name
            base = re.sub(r"\[\d+\]$", "", name)
            if name in port_nets:
                return port_nets[name]
            if base in port_nets:
                return port_nets[base]
            return prefix + name

        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                inner = {}
                for pin, expression in connections.items():
                    bits = expand(expression, module)
                    child_bits = expand(pin, child)
                    if len(bits) != len(child_bits):
                        sys.exit(f"eco_patch: width mismatch on {name}.{pin}")
                    for child_bit, bit in zip(child_bits, bits):
                        inner[child_bit] = net(bit)
                self.flatten(modules, child, prefix + name + ".", inner, pins)
                continue
            if master not in pins:
                sys.exit(f"eco_patch: no LEF for {master}")
            cell_pins = {}
            for pin, expression in connections.items():
                bits = expand(expression, module)
                for cell_pin, bit in zip(pin_bits(pins, master, pin, len(bits)), bits):
                    cell_pins[cell_pin] = net(bit)
            full = prefix + name
            self.cells[full] = (master, cell_pins)
            for cell_pin, bit in cell_pins.items():
                direction = pins[master].get(cell_pin)
                if direction == "output":
                    if bit in self.driver:
                        sys.exit(f"eco_patch: {bit} has two drivers")
                    self.driver[bit] = ("cell", full, cell_pin)
                elif direction == "input":
                    self.loads[bit].append((full, cell_pin))
                else:
                    sys.exit(f"eco_patch: {master}.{cell_pin} has no direction")

    def endpoints(self, pins):
        ends = {}
        for name, (master, cell_pins) in self.cells.items():
            if STOP_CELLS.match(master):
                for pin, bit in cell_pins.items():
                    if pins[master][pin] == "input":
                        ends[("pin", name, pin)] = bit
        for bit in self.outputs:
            ends[("port", bit)] = bit
        return ends


class Signatures:
    def __init__(self, flat):
        self.flat = flat
        self.memo = {}

    def of(self, bit):
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.flat.driver.get(current)
            if current.startswith("const:"):
                self.memo[current] = current
                stack.pop()
                continue
            if source is None:
                self.memo[current] = "undriven"
                stack.pop()
                continue
            if source[0] == "port":
                self.memo[current] = "port:" + source[1]
                stack.pop()
                continue
            _, cell, pin = source
            master, cell_pins = self.flat.cells[cell]
            if STOP_CELLS.match(master):
                self.memo[current] = f"stop:{cell}:{pin}"
                stack.pop()
                continue
            if TIE_CELLS.match(master) and kept_cell(cell):
                self.memo[current] = "kept:" + cell
                stack.pop()
                continue
            if TIE_CELLS.match(master):
                self.memo[current] = "tie:" + FLAVOUR.sub("", master)
                stack.pop()
                continue
            inputs = sorted((p, b) for p, b in cell_pins.items() if self.is_input(master, p))
            pending = [b for _, b in inputs if b not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = master + ":" + pin + "(" + ",".join(f"{p}={self.memo[b]}" for p, b in inputs) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[bit]

    def is_input(self, master, pin):
        return self.pins[master].get(pin) == "input"


def kept_cell(name):
    """A cell that the RTL instantiates by name, such as a kept tie, rather than one of synthesis."""
    return not re.search(r"(^|\.)_", name)


def reusable(signature):
    return signature not in ("undriven",) and not signature.startswith(("tie:", "kept:"))


def cone(flat, pins, signatures, start_nets, bit, cells):
    """The cells behind a net up to registers, ports and nets that the start netlist has already."""
    stack = [bit]
    while stack:
        current = stack.pop()
        source = flat.driver.get(current)
        if source is None or source[0] == "port":
            continue
        if signatures.of(current) in start_nets:
            continue
        _, cell, _ = source
        master, cell_pins = flat.cells[cell]
        if STOP_CELLS.match(master) or cell in cells:
            continue
        cells.add(cell)
        for pin, net in cell_pins.items():
            if pins[master].get(pin) == "input":
                stack.append(net)


def reference(flat, signatures, start, start_nets, bit, copied):
    """How the patch names a net of the new netlist: a copied cell's net, or the driver pin or port of
    the start netlist's net with the same cone."""
    if bit.startswith("const:"):
        sys.exit(f"eco_patch: constant {bit} on a copied cone")
    source = flat.driver.get(bit)
    if source is None:
        sys.exit(f"eco_patch: {bit} has no driver")
    if source[0] == "port":
        return f"port {{{source[1]}}}"
    if source[1] in copied:
        return f"new {{{new_net(bit)}}}"
    start_source = start.driver[start_nets[signatures.of(bit)]]
    if start_source[0] == "port":
        return f"port {{{start_source[1]}}}"
    return f"pin {{{start_source[1]}}} {start_source[2]}"


def new_cell(name):
    """Synthesis names are renumbered; names that the RTL gives keep their escaped brackets, as the
    database writes the names that it read from the netlist."""
    if name.startswith("_"):
        return "eco_" + name.strip("_")
    return name.replace("[", "\\[").replace("]", "\\]")


def new_net(name):
    return "eco_net_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the start layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--differences", required=True,
                        help="endpoints that the equivalence checker found different, one 'cell pin' or 'port name' a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    pins = read_lef_pins(args.lef)
    base = Flat(parse_netlist(args.base), args.top, pins)
    new = Flat(parse_netlist(args.new), args.top, pins)

    base_signatures = Signatures(base)
    new_signatures = Signatures(new)
    base_signatures.pins = pins
    new_signatures.pins = pins
    base_ends = base.endpoints(pins)
    new_ends = new.endpoints(pins)

    removed = sorted(set(base_ends) - set(new_ends))
    added = sorted(set(new_ends) - set(base_ends))
    if added:
        sys.exit(f"eco_patch: endpoints without a match in the start netlist: {added[:5]}")
    restructured = sum(1 for end in new_ends if base_signatures.of(base_ends[end]) != new_signatures.of(new_ends[end]))

    # endpoints whose function changed, and those that a new kept cell reaches, such as the read
    # data of a revision bit that is 0 as before but now comes from its tie
    changed = set()
    for line in open(args.differences):
        words = line.split()
        if not words:
            continue
        end = ("pin", words[0], words[1]) if len(words) == 2 else None
        if end is None or end not in new_ends:
            sys.exit(f"eco_patch: {line.strip()} is no endpoint of the new netlist")
        changed.add(end)
    if not changed:
        sys.exit("eco_patch: the equivalence checker found no difference")
    kept = [name for name in new.cells if name not in base.cells and kept_cell(name)]
    stack = []
    for name in kept:
        master, cell_pins = new.cells[name]
        stack.extend(bit for pin, bit in cell_pins.items() if pins[master][pin] == "output")
    seen = set()
    ends_by_net = defaultdict(list)
    for end, bit in new_ends.items():
        ends_by_net[bit].append(end)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        changed.update(ends_by_net.get(bit, []))
        for cell, pin in new.loads.get(bit, []):
            master, cell_pins = new.cells[cell]
            if STOP_CELLS.match(master):
                continue
            stack.extend(b for p, b in cell_pins.items() if pins[master][p] == "output")
    changed = sorted(changed)

    # nets of the start netlist by cone, so that only logic that it lacks is copied
    start_nets = {}
    for bit in sorted(base.driver):
        signature = base_signatures.of(bit)
        if reusable(signature):
            start_nets.setdefault(signature, bit)

    copied = set()
    for end in changed:
        cone(new, pins, new_signatures, start_nets, new_ends[end], copied)

    # kept cells that the RTL instantiates and that are new, such as the unloaded tie of a pair
    for name, (master, _) in new.cells.items():
        if name not in base.cells and kept_cell(name) and not STOP_CELLS.match(master):
            copied.add(name)

    kept_names = sorted(name for name in copied if not name.startswith("_") and name in base.cells)
    if kept_names:
        sys.exit(f"eco_patch: copied cells that keep a name of the start netlist: {kept_names[:5]}")

    with open(args.patch, "w") as patch:
        patch.write(f"# generated by flow/eco_patch.py from {args.base} and {args.new}\n")
        for name in sorted(copied):
            master, _ = new.cells[name]
            patch.write(f"eco_cell {{{new_cell(name)}}} {master}\n")
        for name in sorted(copied):
            master, cell_pins = new.cells[name]
            for pin, bit in sorted(cell_pins.items()):
                if pins[master][pin] == "output":
                    if new.loads.get(bit):
                        patch.write(f"eco_drive {{{new_cell(name)}}} {pin} {{{new_net(bit)}}}\n")
                else:
                    patch.write(f"eco_connect {{{new_cell(name)}}} {pin} {reference(new, new_signatures, base, start_nets, bit, copied)}\n")
        for end in changed:
            bit = new_ends[end]
            if end[0] == "pin":
                patch.write(f"eco_endpoint pin {{{end[1]}}} {end[2]} {reference(new, new_signatures, base, start_nets, bit, copied)}\n")
            else:
                patch.write(f"eco_endpoint port {{{end[1]}}} - {reference(new, new_signatures, base, start_nets, bit, copied)}\n")

    with open(args.report, "w") as report:
        report.write(f"endpoints compared {len(new_ends)}\n")
        report.write(f"endpoints restructured by synthesis {restructured}\n")
        report.write(f"endpoints changed {len(changed)}\n")
        report.write(f"endpoints removed {len(removed)}\n")
        report.write(f"cells copied {len(copied)}\n")
        for end in changed:
            report.write("changed " + " ".join(end[1:]) + "\n")
        for end in removed:
            report.write("removed " + " ".join(end[1:]) + "\n")
        for name in sorted(copied):
            report.write(f"copied {name} {new.cells[name][0]}\n")
    print(f"eco_patch: {len(changed)} of {len(new_ends)} endpoints changed, {len(removed)} removed, "
          f"{len(copied)} cells copied")
    if removed:
        sys.exit("eco_patch: endpoints of the start netlist are missing from the new one")


if __name__ == "__main__":
    main()
