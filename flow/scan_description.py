#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import subprocess
import sys
import time

CHAINS = 16
SHIFT_VALUES = {"scan_en": 1, "scan_mode": 1}

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
MODULE = re.compile(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*)\bendmodule\b", re.S)
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


class Failure(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock_pin = None
        self.clock_gate = False

    def kind(self):
        if self.state and "SI" in self.inputs and "SE" in self.inputs:
            return "scan"
        if self.clock_gate:
            return "gate"
        if self.state:
            return "register"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = normal(next(iter(self.outputs.values())) or "")
            if function == self.inputs[0]:
                return "buffer"
            if function == "!" + self.inputs[0]:
                return "inverter"
        return "logic"


def normal(function):
    function = re.sub(r"\s+", "", function)
    while function.startswith("(") and function.endswith(")") and balanced(function[1:-1]):
        function = function[1:-1]
    return function


def balanced(text):
    depth = 0
    for character in text:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth < 0:
            return False
    return depth == 0


# Liberty's operators as Python's, for the few functions that the trace evaluates
def evaluate(function, values):
    expression = re.sub(r"\s+", " ", function)
    expression = expression.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or")
                        else f"values[{m.group(1)!r}]", expression)
    try:
        return int(bool(eval(expression, {}, {"values": values})))
    except (KeyError, SyntaxError) as error:
        raise Failure(f"cannot evaluate the Liberty function '{function}': {error}")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = None
            pin = None
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(name.strip()) if name.strip() in wanted else None
                        if cell:
                            cells[cell.name] = cell
                    elif cell and kind == "pin" and len(stack) == 3:
                        pin = name.strip()
                    elif cell and kind in ("ff", "latch") and len(stack) == 3:
                        cell.state = [part.strip() for part in name.split(",")]
                    line = line[group.end():]
                elif cell:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        if len(stack) == 2 and key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif len(stack) == 3 and pin and key == "direction":
                            if value == "input":
                                cell.inputs.append(pin)
                            elif value == "output":
                                cell.outputs.setdefault(pin, None)
                        elif len(stack) == 3 and pin and key == "function":
                            cell.outputs[pin] = value
                        elif len(stack) == 3 and pin and key in ("clock", "clock_gate_clock_pin") and value == "true":
                            cell.clock_pin = pin
                        elif len(stack) == 3 and stack[-1] in ("ff", "latch") and key == "next_state":
                            cell.next_state = value
                        elif len(stack) == 3 and stack[-1] in ("ff", "latch") and key == "clocked_on":
                            cell.clock_pin = cell.clock_pin or normal(value)
                closing = line.count("}") - line.count("{")
                stack.extend(["group"] * max(-closing, 0))
                for _ in range(max(closing, 0)):
                    if stack:
                        finished = stack.pop()
                        if finished == "pin" and len(stack) == 2:
                            pin = None
                        if finished == "cell" and len(stack) == 1:
                            cell = None
    missing = sorted(wanted - set(cells))
    if missing:
        raise Failure(f"no Liberty cell for {len(missing)} masters of the netlist, first {missing[0]}")
    return cells


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else re.sub(r"\s+", "", text)


def bits_of(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    match = MODULE.search(text)
    if not match:
        raise Failure(f"{path}: no module")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise Failure(f"{path}: not one flat module")
    instances = {}
    assigns = {}
    for statement in match.group(3).split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire"):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns[net_name(left)] = net_name(right)
            continue
        found = STATEMENT.match(statement)
        if not found:
            raise Failure(f"{path}: cannot read the statement '{statement[:80]}'")
        master, name, connections = found.groups()
        pins = {pin: bits_of(net)[0] for pin, net in CONNECTION.findall(connections + " ") if bits_of(net)}
        instances[net_name(name)] = (master, pins)
    return instances, assigns


class Netlist:
    def __init__(self, instances, assigns, cells):
        self.instances = instances
        self.assigns = assigns
        self.cells = cells
        self.drivers = {}
        for name, (master, pins) in instances.items():
            for pin in cells[master].outputs:
                net = pins.get(pin)
                if net:
                    self.drivers[net] = (name, pin)

    def driver(self, net):
        while net in self.assigns and net not in self.drivers:
            net = self.assigns[net]
        return net, self.drivers.get(net)

    def cell(self, name):
        return self.cells[self.instances[name][0]]

    def pins(self, name):
        return self.instances[name][1]

    # the port behind a net, through buffers only, or None
    def port_through_buffers(self, net):
        while True:
            net, driver = self.driver(net)
            if driver is None:
                return net
            if self.cell(driver[0]).kind() != "buffer":
                return None
            net = self.pins(driver[0])[self.cell(driver[0]).inputs[0]]

    # the clock port of a flop's clock pin, through buffers, inverters and clock gates
    def clock_of(self, net, cache):
        seen = []
        inversions = 0
        while True:
            if net in cache:
                port, later = cache[net]
                inversions += later
                break
            seen.append((net, inversions))
            net, driver = self.driver(net)
            if driver is None:
                port = net
                break
            cell = self.cell(driver[0])
            kind = cell.kind()
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.pins(driver[0])[cell.inputs[0]]
            elif kind == "gate" and cell.clock_pin:
                net = self.pins(driver[0])[cell.clock_pin]
            else:
                raise Failure(f"clock net {net} comes from {cell.name} {driver[0]}")
        for name, before in seen:
            cache[name] = (port, inversions - before)
        return port, inversions % 2


# how a cell on the chain passes the shifted bit from one input pin to its output pin:
# 0 or 1 for its inversion, with every other input taken at its value in shift mode
def passing(netlist, name, data_pin, output_pin):
    cell = netlist.cell(name)
    pins = netlist.pins(name)
    if cell.kind() == "scan":
        if data_pin != "SI" or not cell.next_state:
            raise Failure(f"{name} is reached through {data_pin}, not SI")
        values = {pin: 0 for pin in cell.inputs}
        values["SE"] = 1
        results = []
        for bit in (0, 1):
            values["SI"] = bit
            state = evaluate(cell.next_state, values)
            stored = {cell.state[0]: state, cell.state[1]: 1 - state}
            results.append(evaluate(cell.outputs[output_pin], stored))
    else:
        function = cell.outputs.get(output_pin)
        if not function:
            raise Failure(f"{cell.name} {name} has no function on {output_pin}")
        values = {}
        for pin in cell.inputs:
            if pin == data_pin:
                continue
            port = netlist.port_through_buffers(pins.get(pin, ""))
            if port not in SHIFT_VALUES:
                raise Failure(f"{cell.name} {name} on the chain has {pin} from {pins.get(pin)}, not from a held scan port")
            values[pin] = SHIFT_VALUES[port]
        results = []
        for bit in (0, 1):
            values[data_pin] = bit
            results.append(evaluate(function, values))
    if results == [0, 1]:
        return 0
    if results == [1, 0]:
        return 1
    raise Failure(f"{cell.name} {name} does not pass the shifted bit from {data_pin} in shift mode")


# every chain is followed back from its scan_out to its scan_in through the SI pins
def trace(netlist):
    chains = []
    clock_cache = {}
    on_chains = {}
    for chain in range(CHAINS):
        scan_out = f"scan_out[{chain}]"
        scan_in = f"scan_in[{chain}]"
        steps = []
        net = scan_out
        while True:
            net, driver = netlist.driver(net)
            if driver is None:
                start = net
                break
            name, pin = driver
            cell = netlist.cell(name)
            kind = cell.kind()
            if kind == "scan":
                if name in on_chains:
                    raise Failure(f"chain {chain}: {name} is reached twice, "
                                  f"first on chain {on_chains[name]}, after {len(steps)} cells from {scan_out}")
                on_chains[name] = chain
                steps.append((name, passing(netlist, name, "SI", pin)))
                net = netlist.pins(name).get("SI")
            elif kind in ("buffer", "inverter", "logic"):
                data = [input_pin for input_pin in cell.inputs
                        if netlist.port_through_buffers(netlist.pins(name).get(input_pin, "")) not in SHIFT_VALUES]
                if len(data) != 1:
                    raise Failure(f"chain {chain}: {cell.name} {name} drives the chain from {len(data)} inputs "
                                  f"that are not held scan ports")
                steps.append((None, passing(netlist, name, data[0], pin)))
                net = netlist.pins(name).get(data[0])
            else:
                raise Failure(f"chain {chain}: net {net} comes from {cell.name} {name}, a {kind}")
            if not net:
                raise Failure(f"chain {chain}: {name} has an open input on the chain")
        if start != scan_in:
            flops = sum(1 for name, _ in steps if name)
            raise Failure(f"chain {chain}: broken, the trace from {scan_out} ends at {start} "
                          f"after {flops} flops, not at {scan_in}")

        # from scan_in towards scan_out, the parity of the bit at each flop's output
        positions = []
        parity = 0
        for name, inversion in reversed(steps):
            parity ^= inversion
            if name:
                positions.append((name, parity))
        if not positions:
            raise Failure(f"chain {chain}: no flop between {scan_in} and {scan_out}")
        clocks = {}
        for name, _ in positions:
            clock_pin = netlist.cell(name).clock_pin or "CLK"
            port, inverted = netlist.clock_of(netlist.pins(name)[clock_pin], clock_cache)
            clocks.setdefault((port, inverted), name)
        if len(clocks) != 1:
            found = ", ".join(f"{port}{' inverted' if inverted else ''} at {name}"
                              for (port, inverted), name in clocks.items())
            raise Failure(f"chain {chain}: flops on more than one clock ({found})")
        (clock, inverted), = clocks
        if inverted:
            raise Failure(f"chain {chain}: clocked on the falling edge of {clock}")
        chains.append({"chain": chain, "clock": clock, "scan_in": scan_in, "scan_out": scan_out,
                       "positions": positions, "inversion": parity})

    strays = sorted(name for name in netlist.instances
                    if netlist.cell(name).kind() == "scan" and name not in on_chains)
    if strays:
        raise Failure(f"{len(strays)} scan flops lie on no chain, first {strays[0]}")
    return chains


def write_description(path, netlist_path, chains):
    lines = [f"# scan chains traced from {pathlib.Path(netlist_path).name} by flow/scan_description.py",
             "# chain N clock C scan_in P scan_out P length L inversion I, then a line per position: position, inversion, flop",
             "# position 0 is driven from scan_in; inversion 1 means the flop's output holds the complement of the bit "
             "shifted in at scan_in"]
    for entry in chains:
        lines.append(f"chain {entry['chain']} clock {entry['clock']} scan_in {entry['scan_in']} "
                     f"scan_out {entry['scan_out']} length {len(entry['positions'])} inversion {entry['inversion']}")
        for position, (name, parity) in enumerate(entry["positions"]):
            lines.append(f"{position} {parity} {name}")
        lines.append(f"end chain {entry['chain']}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def describe(arguments, netlist_path):
    start = time.monotonic()
    instances, assigns = read_netlist(netlist_path)
    cells = read_liberty(arguments.liberty, {master for master, _ in instances.values()})
    netlist = Netlist(instances, assigns, cells)
    chains = trace(netlist)
    for entry in chains:
        print(f"scan: chain {entry['chain']:2d} on {entry['clock']:7s} {len(entry['positions']):5d} flops, "
              f"scan_out is scan_in {'inverted' if entry['inversion'] else 'as shifted in'}")
    print(f"scan: {sum(len(entry['positions']) for entry in chains)} flops in {len(chains)} chains, "
          f"traced in {time.monotonic() - start:.1f} s")
    return chains


# a copy of the netlist with the SI pin of one flop connected to another net
def rewire(netlist_path, flop, net, copy):
    text = pathlib.Path(netlist_path).read_text()
    escaped = "\\" + flop + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", flop) else flop + " "
    start = text.find(" " + escaped)
    if start < 0:
        raise Failure(f"self-test: {flop} not found")
    end = text.index(";", start)
    statement = text[start:end]
    changed = re.sub(r"\.SI\((\\\S+\s|[^()]*?)\)", lambda match: f".SI({net})", statement, count=1)
    if changed == statement:
        raise Failure(f"self-test: no SI pin on {flop}")
    pathlib.Path(copy).write_text(text[:start] + changed + text[end:])


def output_net(netlist_path, flop):
    text = pathlib.Path(netlist_path).read_text()
    escaped = "\\" + flop + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", flop) else flop + " "
    start = text.find(" " + escaped)
    statement = text[start:text.index(";", start)]
    return re.search(r"\.QN\((\\\S+\s|[^()]*?)\)", statement).group(1).strip() + " "


def self_test(arguments):
    chains = describe(arguments, arguments.netlist)
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    victim_chain = chains[5]["positions"]
    donor_chain = chains[6]["positions"]
    middle = len(victim_chain) // 2
    cases = [
        ("broken", victim_chain[middle][0], output_net(arguments.netlist, donor_chain[len(donor_chain) // 2][0]),
         "chain 5: broken"),
        ("loop", victim_chain[middle][0], output_net(arguments.netlist, victim_chain[middle + 5][0]),
         "reached twice"),
    ]
    for label, flop, net, expected in cases:
        copy = work / f"{label}.v"
        rewire(arguments.netlist, flop, net, copy)
        command = [sys.executable, __file__, "--netlist", str(copy), "--output", str(work / f"{label}.scan"),
                   *sum((["--liberty", str(path)] for path in arguments.liberty), [])]
        result = subprocess.run(command, capture_output=True, text=True)
        message = (result.stdout + result.stderr).strip().splitlines()
        said = message[-1] if message else ""
        print(f"self-test: SI of {flop} moved to {net.strip()}: exit {result.returncode}, {said}")
        if result.returncode == 0 or expected not in said:
            raise Failure(f"self-test: the {label} chain was not refused as expected")
        copy.unlink()
    print("self-test: passed")


def main():
    parser = argparse.ArgumentParser(description="Scan chain description traced from a flat netlist.")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--liberty", action="append", default=[], type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path)
    parser.add_argument("--self-test", action="store_true", help="a broken chain and a loop in copies must fail")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("."))
    arguments = parser.parse_args()
    try:
        for path in [arguments.netlist, *arguments.liberty]:
            if not path.is_file():
                raise Failure(f"no file {path}")
        if arguments.self_test:
            self_test(arguments)
        else:
            if not arguments.output:
                raise Failure("no --output")
            chains = describe(arguments, arguments.netlist)
            write_description(arguments.output, arguments.netlist, chains)
            print(f"scan: wrote {arguments.output}")
    except Failure as failure:
        print(f"scan: FAILED: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
