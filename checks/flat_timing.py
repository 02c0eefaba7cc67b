#!/usr/bin/env python3
"""Flat chip-level timing of the block: four copies of its final netlist under one top, each with its
own parasitics by instance path, clocked from one chip port for each clock through a tree of the kit's
clock buffers, against the same block timed alone under its own constraints.

The top and its parasitics are generated here. Each corner and mode is timed in a session of its own
(checks/flat_timing.tcl, in the sign-off timer) with the sign-off command's settings, the flat top at
two slews at the copies' clock ports: the one at which the block is signed off, and the clock-path
limit. The report gives, for each copy, corner, mode and slew, the worst setup and hold of the paths
inside the copy, their endpoint count and the worst setup and hold of its port paths, beside the block
alone, and the worst inner hold paths at FF split into their parts.

The run fails on an unannotated net, an unclocked register, an unconstrained endpoint, a missing
library, netlist or parasitics file, a session that stops or a result line that it cannot read, a copy
with fewer inner endpoints than the block alone, a missing figure, a worst hold path without the hold
uncertainty, the early derate or the reconvergence credit, a block-alone worst slack more than 0.5 ps
from the sign-off command's, and an inner hold slack under its threshold. --self-test shows each of
these failing once on a small case (tests/cases/flat).
"""

import argparse
import concurrent.futures
import fnmatch
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
SESSION = HERE / "flat_timing.tcl"
CORNERS = ("SS", "TT", "FF")
CORNER_LIBS = {"SS": "SLOW_LIBS", "TT": "TYPICAL_LIBS", "FF": "FAST_LIBS"}
MODES = ("func", "shift")
SIGNOFF_TOLERANCE_PS = 0.5
CLOCK_PATH_LIMIT_PS = 80.0
# the chip tree stand-in: a root buffer drives the four leaf buffers over one trunk net, and each leaf
# buffer one copy's clock port over its leaf net. Both are buffers of the block's own clock tree.
ROOT_CELL = "BUFx12_ASAP7_75t_L"
LEAF_CELL = "BUFx4_ASAP7_75t_L"
PORT_WIRE = {"r_ohm": 10.0, "c_ff": 1.0}
TRUNK_WIRE = {"r_ohm": 100.0, "c_ff": 40.0}
LEAF_WIRE_R_OHM = 20.0
# the kit's clock gates pass the clock only under a condition that the timer does not meet with the test
# enable held at 1 (shift mode): a run-time copy of the Liberty drops that condition from the clock arc
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


class Fault(Exception):
    pass


# ---------------------------------------------------------------- netlist and parasitics

def block_ports(netlist, top):
    """(direction, range, name) of the block's ports, in the order of the module header."""
    text = Path(netlist).read_text()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        raise Fault(f"no module {top} in {netlist}")
    body = match.group(2)
    ports = []
    for direction, rng, name in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M):
        ports.append((direction, rng, name))
    if not ports:
        raise Fault(f"no ports read from {netlist}")
    return ports


def bits(rng, name):
    if not rng:
        return [name]
    high, low = (int(x) for x in rng[1:-1].split(":"))
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_spef(path):
    """The name map and each D_NET's text, keyed by the net's name."""
    opener = gzip.open if str(path).endswith(".gz") else open
    names = {}
    nets = {}
    header = {}
    with opener(path, "rt") as handle:
        lines = handle.read().split("\n")
    i = 0
    while i < len(lines):
        line = lines[i]
        if line.startswith("*NAME_MAP"):
            i += 1
            while i < len(lines) and (lines[i].startswith("*") and not lines[i].startswith("*D_NET")
                                      and not lines[i].startswith("*PORTS") or not lines[i].strip()):
                fields = lines[i].split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                i += 1
            continue
        for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if line.startswith(key + " "):
                header[key] = line[len(key) + 1:].strip()
        if line.startswith("*D_NET"):
            fields = line.split()
            start = i
            while i < len(lines) and not lines[i].startswith("*END"):
                i += 1
            net = names.get(fields[1], fields[1])
            nets[net] = lines[start:i]
        i += 1
    for key, value in (("*DIVIDER", "/"), ("*DELIMITER", ":"), ("*T_UNIT", "1 NS"), ("*C_UNIT", "1 PF"),
                       ("*R_UNIT", "1 OHM")):
        if header.get(key) != value:
            raise Fault(f"{path}: {key} {header.get(key)} where {value} is read")
    return names, nets


class NetText:
    """One copy's D_NET of a port net, renamed into a top net."""

    def __init__(self, names, lines, copy, port, top_net):
        self.conn = []
        self.caps = {}
        self.res = []
        self.port_node = f"{top_net}:900000"

        def node(name):
            if ":" in name and name.startswith("*") and name.split(":")[0] in names:
                owner, pin = name.split(":", 1)
                owner_name = names[owner]
                if owner_name == port and pin.isdigit():
                    return f"{top_net}:{pin}"
                if pin.isdigit():
                    return None  # a node of another net
                return f"{copy}/{owner_name}:{pin}"
            if name.startswith("*") and name in names:
                return self.port_node if names[name] == port else None
            if name == port:
                return self.port_node
            if ":" in name:
                owner, pin = name.split(":", 1)
                if owner == port and pin.isdigit():
                    return f"{top_net}:{pin}"
                return None if pin.isdigit() else f"{copy}/{owner}:{pin}"
            return None

        section = None
        for line in lines[1:]:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
                continue
            if section == "*CONN":
                if fields[0] == "*P":
                    continue
                if fields[0] == "*I":
                    rest = fields[3:]
                    self.conn.append((node(fields[1]), fields[2], " ".join(rest)))
            elif section == "*CAP":
                if len(fields) == 3:
                    target = node(fields[1])
                    if target is None:
                        raise Fault(f"{copy}: cannot place the node {fields[1]} of {port}")
                    self.caps[target] = self.caps.get(target, 0.0) + float(fields[2])
                elif len(fields) == 4:
                    # a coupling capacitance counts to ground at this net's node, as the timer counts it
                    first, second = node(fields[1]), node(fields[2])
                    own = first if first is not None else second
                    if own is None:
                        raise Fault(f"{copy}: a coupling of {port} reaches none of its nodes")
                    self.caps[own] = self.caps.get(own, 0.0) + float(fields[3])
            elif section == "*RES":
                if len(fields) == 4:
                    a, b = node(fields[1]), node(fields[2])
                    if a is None or b is None:
                        raise Fault(f"{copy}: cannot place a resistor of {port}")
                    self.res.append((a, b, float(fields[3])))


def copy_spef(source, copy, target):
    """One copy's parasitics named by its instance path, for the sign-off timer's flat reading of the top.
    Every name of the name map takes the copy's path; the port nets, which the top's own parasitics
    carry joined to the top nets, are left out here, and a node of a port net keeps the top net's name."""
    opener = gzip.open if str(source).endswith(".gz") else open
    with opener(source, "rt") as handle:
        lines = handle.read().split("\n")
    names = {}
    ports = set()
    section = None
    for line in lines:
        if line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*PORTS"):
            section = "ports"
        elif line.startswith("*D_NET"):
            break
        elif section == "map" and line.startswith("*"):
            key, value = line.split(None, 1)
            names[key] = value.strip()
        elif section == "ports" and line.strip():
            ports.add(line.split()[0])
    port_names = {names.get(key, key) for key in ports}
    if not ports or not names:
        raise Fault(f"{source}: no name map or no ports")
    out = []
    section = None
    skip = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            section = "map"
            out.append(line)
            continue
        if line.startswith("*PORTS"):
            section = "ports"
            continue
        if line.startswith("*D_NET"):
            section = "net"
            key = line.split()[1]
            skip = key in ports or names.get(key) in port_names
            if not skip:
                out.append(line)
            continue
        if section == "map" and line.startswith("*"):
            key, value = line.split(None, 1)
            value = value.strip()
            out.append(f"{key} {copy}_{value}" if key in ports or value in port_names else f"{key} {copy}/{value}")
            continue
        if section == "ports":
            continue
        if section == "net" and skip:
            if line.startswith("*END"):
                skip = False
            continue
        if section == "net" and line[:1].isdigit():
            fields = line.split()
            changed = [f"{copy}_{field}" if field in port_names else field for field in fields]
            if changed != fields:
                line = " ".join(changed)
        out.append(line)
    Path(target).write_text("\n".join(out))


def spef_header(design):
    return "\n".join([
        '*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE "generated"', '*VENDOR "rtx_port"',
        '*PROGRAM "checks/flat_timing.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY", ""]) + "\n"


def d_net(name, conn, caps, res):
    """conn: (kind, name, direction, extra); caps: node -> pF; res: (a, b, ohm)."""
    lines = [f"*D_NET {name} {sum(caps.values()):.6e}", "*CONN"]
    for kind, pin, direction, extra in conn:
        lines.append(f"{kind} {pin} {direction}{' ' + extra if extra else ''}")
    lines.append("*CAP")
    for index, (node, cap) in enumerate(caps.items(), 1):
        lines.append(f"{index} {node} {cap}")
    lines.append("*RES")
    for index, (a, b, ohm) in enumerate(res, 1):
        lines.append(f"{index} {a} {b} {ohm}")
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


def write_top(work, netlist, top, copies, clock_ports, spef_path):
    """The top's Verilog, the parasitics of its port nets and the template of its tree nets."""
    ports = block_ports(netlist, top)
    names = [name for _, _, name in ports]
    for clock in clock_ports:
        if clock not in names:
            raise Fault(f"no clock port {clock} on {top}")
    spef_names, spef_nets = read_spef(spef_path)
    flat_top = f"{top}_flat{len(copies)}"
    lines = [f"// generated by checks/flat_timing.py: {len(copies)} copies of {top} and the chip clock tree stand-in",
             f"module {flat_top} ("]
    header = list(clock_ports)
    decls = [f"  input {clock};" for clock in clock_ports]
    for copy in copies:
        for direction, rng, name in ports:
            if name in clock_ports:
                continue
            header.append(f"{copy}_{name}")
            decls.append(f"  {direction} {rng + ' ' if rng else ''}{copy}_{name};")
    lines.append("  " + ",\n  ".join(header) + ");")
    lines += decls
    for clock in clock_ports:
        lines.append(f"  wire {clock}_trunk;")
        lines.append(f"  {ROOT_CELL} {clock}_root_buf (.A({clock}), .Y({clock}_trunk));")
        for copy in copies:
            lines.append(f"  wire {clock}_leaf_{copy};")
            lines.append(f"  {LEAF_CELL} {clock}_leaf_buf_{copy} (.A({clock}_trunk), .Y({clock}_leaf_{copy}));")
    for copy in copies:
        connections = []
        for direction, rng, name in ports:
            net = f"{name}_leaf_{copy}" if name in clock_ports else f"{copy}_{name}"
            connections.append(f".{name}({net})")
        lines.append(f"  {top} {copy} (" + ", ".join(connections) + ");")
    lines.append("endmodule")
    verilog = work / f"{flat_top}.v"
    verilog.write_text("\n".join(lines) + "\n")

    # the port nets: each copy's own parasitics of the net, with the top port in place of the block's
    text = [spef_header(flat_top)]
    for copy in copies:
        for direction, rng, name in ports:
            if name in clock_ports:
                continue
            for bit in bits(rng, name):
                if bit not in spef_nets:
                    continue
                top_net = f"{copy}_{bit}"
                net = NetText(spef_names, spef_nets[bit], copy, bit, top_net)
                conn = [("*P", top_net, "I" if direction == "input" else "O", "")]
                conn += [("*I", pin, d, extra) for pin, d, extra in net.conn]
                caps = {top_net: net.caps.pop(net.port_node, 0.0)}
                caps.update(net.caps)
                res = [(top_net if a == net.port_node else a, top_net if b == net.port_node else b, r)
                       for a, b, r in net.res]
                text.append(d_net(top_net, conn, caps, res))
    ports_spef = work / "ports.spef"
    ports_spef.write_text("".join(text))

    # the tree nets with stated wire loads; each leaf net ends in the copy's own clock port net
    text = [spef_header(flat_top)]
    model_text = [spef_header(flat_top)]
    loads = {}
    for clock in clock_ports:
        # chip port to root buffer
        node = f"{clock}:900001"
        text.append(d_net(clock, [("*P", clock, "I", ""), ("*I", f"{clock}_root_buf:A", "I", f"*D {ROOT_CELL}")],
                          {node: PORT_WIRE["c_ff"] * 1e-3},
                          [(clock, node, PORT_WIRE["r_ohm"] / 2), (node, f"{clock}_root_buf:A", PORT_WIRE["r_ohm"] / 2)]))
        model_text.append(text[-1])
        # trunk: a star from the root buffer to the leaf buffers
        trunk = f"{clock}_trunk"
        centre = f"{trunk}:900001"
        conn = [("*I", f"{clock}_root_buf:Y", "O", f"*D {ROOT_CELL}")]
        conn += [("*I", f"{clock}_leaf_buf_{copy}:A", "I", f"*D {LEAF_CELL}") for copy in copies]
        res = [(f"{clock}_root_buf:Y", centre, TRUNK_WIRE["r_ohm"] / 2)]
        res += [(centre, f"{clock}_leaf_buf_{copy}:A", TRUNK_WIRE["r_ohm"] / 2) for copy in copies]
        text.append(d_net(trunk, conn, {centre: TRUNK_WIRE["c_ff"] * 1e-3}, res))
        model_text.append(text[-1])
        # leaves: the stated leaf load in the middle of the leaf wire, then the copy's port net
        inside = [load for load in spef_nets.get(clock, []) if load.startswith("*I ")]
        if clock not in spef_nets or not inside:
            raise Fault(f"no parasitics for the clock port net {clock}")
        for copy in copies:
            leaf = f"{clock}_leaf_{copy}"
            net = NetText(spef_names, spef_nets[clock], copy, clock, leaf)
            middle = f"{leaf}:900001"
            conn = [("*I", f"{clock}_leaf_buf_{copy}:Y", "O", f"*D {LEAF_CELL}")]
            conn += [("*I", pin, d, extra) for pin, d, extra in net.conn]
            caps = {middle: f"@LEAF_CAP_{clock}@"}
            caps.update({node: cap for node, cap in net.caps.items()})
            res = [(f"{clock}_leaf_buf_{copy}:Y", middle, LEAF_WIRE_R_OHM / 2), (middle, net.port_node, LEAF_WIRE_R_OHM / 2)]
            res += net.res
            body = d_net(leaf, conn, {k: 0.0 if isinstance(v, str) else v for k, v in caps.items()}, res)
            body = body.replace(f"{middle} 0.0\n", f"{middle} @LEAF_CAP_{clock}@\n", 1)
            text.append(body)
        # the load pin of the port net inside the block, where the clock port's slew is read
        loads[clock] = inside[0].split()[1]
        # with the timing model in place of the netlist, each leaf net ends at the model's clock pin
        for copy in copies:
            leaf = f"{clock}_leaf_{copy}"
            middle = f"{leaf}:900001"
            body = d_net(leaf, [("*I", f"{clock}_leaf_buf_{copy}:Y", "O", f"*D {LEAF_CELL}"),
                                ("*I", f"{copy}:{clock}", "I", f"*D {top}")], {middle: 0.0},
                         [(f"{clock}_leaf_buf_{copy}:Y", middle, LEAF_WIRE_R_OHM / 2),
                          (middle, f"{copy}:{clock}", LEAF_WIRE_R_OHM / 2)])
            model_text.append(body.replace(f"{middle} 0.0\n", f"{middle} @LEAF_CAP_{clock}@\n", 1))
    template = work / "tree.spef.in"
    template.write_text("".join(text))
    (work / "tree_model.spef.in").write_text("".join(model_text))
    load_pins = {}
    for clock, pin in loads.items():
        owner, name = pin.split(":", 1)
        load_pins[clock] = f"{spef_names.get(owner, owner)}/{name}"
    return flat_top, verilog, ports_spef, template, load_pins


def liberty_copy(libraries, folder):
    """A run-time copy of each Liberty file that holds a clock gate, with its clock arc unconditioned."""
    folder.mkdir(parents=True, exist_ok=True)
    result = []
    dropped = 0
    for library in libraries:
        path = Path(library)
        if not path.is_file():
            raise Fault(f"missing library {library}")
        opener = gzip.open if path.name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        if GATE_CONDITION not in text:
            result.append(str(path))
            continue
        lines = text.split("\n")
        kept = []
        related = None
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("related_pin"):
                related = stripped
            if stripped == GATE_CONDITION:
                if related != 'related_pin : "CLK";':
                    raise Fault(f"{library}: the gate condition stands on an arc from {related}")
                dropped += 1
                continue
            kept.append(line)
        target = folder / (path.name[:-3] if path.name.endswith(".gz") else path.name)
        target.write_text("\n".join(kept))
        result.append(str(target))
    return result, dropped


def model_constraints(text, copy, clocks, references):
    """The hand-off constraints for one copy's timing model: each reference pin is replaced by virtual
    clocks that arrive when the flat top's reference pin of that copy does, late on setup and early on
    hold (outputs get a second clock with the two swapped), as the block's own model check does. The
    derates that name the block's own cells are left out, since the model's arcs hold them."""
    lines = []
    variables = {}
    placed = False
    for line in text.split("\n"):
        if re.match(r"\s*set_timing_derate\s", line) and re.search(r"\[|-cell_check", line):
            continue
        match = re.match(r"\s*set\s+(\w+)\s+\[list\s+-clock\s+(\S+)\s+-reference_pin", line)
        if match:
            variables[match.group(1)] = match.group(2)
            continue
        suffix = "_at_reference_output" if re.match(r"\s*set_output_delay\s", line) else "_at_reference"
        for variable, clock in variables.items():
            line = re.sub(r"\{\*\}\$%s\b" % variable, f"-clock {copy}_{clock}{suffix}", line)
        line = re.sub(r"-clock\s+(\S+)\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]",
                      lambda m: f"-clock {copy}_{m.group(1)}{suffix}", line)
        if "-reference_pin" in line:
            raise Fault(f"a reference pin is left in the model constraints: {line.strip()}")
        if re.match(r"\s*set_propagated_clock\s", line):
            lines.append("set_propagated_clock [get_clocks {%s}]" % " ".join(clocks))
            for clock, (late, early) in references.items():
                for name, maximum, minimum in ((f"{copy}_{clock}_at_reference", late, early),
                                               (f"{copy}_{clock}_at_reference_output", early, late)):
                    lines.append(f"create_clock -name {name} -period [get_property [get_clocks {clock}] period]")
                    lines.append(f"set_clock_latency -max {maximum} [get_clocks {name}]")
                    lines.append(f"set_clock_latency -min {minimum} [get_clocks {name}]")
            placed = True
            continue
        lines.append(line)
    if not placed or not variables:
        raise Fault("the hand-off constraints have no set_propagated_clock or no reference pin")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------- sessions

RESULT_FIELDS = {
    "session": 4, "leaf_load": 2, "clock_port_slew": 3, "unannotated_driver": 1, "partially_annotated_driver": 1,
    "annotation": 2, "unclocked_pin": 1, "unclocked": 1, "unconstrained_port": 1, "unconstrained": 1, "check_setup_line": 1, "check_setup": 1, "worst": 2,
    "inner": 4, "port": 4, "hold_path": 5, "report_end": 1, "done": 0, "port_slack": 4, "reference": 4, "reported_path": 3,
}


def parse_session(text, name):
    """The result lines of one session; a line that does not read is a fault."""
    results = []
    reports = {}
    for line in text.split("\n"):
        if not line.startswith("result\t"):
            continue
        fields = line.split("\t")[1:]
        kind = fields[0]
        if kind == "report":
            if len(fields) < 2:
                raise Fault(f"{name}: cannot read the result line: {line}")
            reports.setdefault(fields[1], []).append("\t".join(fields[2:]))
            continue
        if kind not in RESULT_FIELDS or len(fields) - 1 != RESULT_FIELDS[kind]:
            raise Fault(f"{name}: cannot read the result line: {line}")
        results.append(fields)
    if not results or results[-1][0] != "done":
        raise Fault(f"{name}: the session did not finish")
    return results, reports


NUMBER = r"-?\d+\.\d+"
POINT = re.compile(r"^\s*(?:(%s)\s+)?(%s)\s+(%s)\s+([\^v])\s+(\S+)\s+\(([^)]*)\)\s*$" % (NUMBER, NUMBER, NUMBER))
ADJUST = re.compile(r"^\s*(%s)\s+(%s)\s+(clock uncertainty|clock reconvergence pessimism|library hold time|"
                    r"library setup time|clock source latency)\s*$" % (NUMBER, NUMBER))
EDGE = re.compile(r"^\s*(%s)\s+(%s)\s+clock (\S+) \((rise|fall) edge\)\s*$" % (NUMBER, NUMBER))
TOTAL = re.compile(r"^\s*(%s)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))\s*$" % NUMBER)
SKIP = re.compile(r"^\s*$|^-+$|^\s*(Startpoint|Endpoint|Path Group|Path Type):|^\s+\(.*\)$|"
                  r"^\s*(Slew\s+)?Delay\s+Time\s+Description\s*$")


def parse_report(lines, name, start, end, clock_loads):
    """A hold path's parts from report_checks -format full_clock_expanded -fields {slew}."""
    if any("No paths found" in line for line in lines):
        raise Fault(f"{name}: no path from {start} to {end}")
    section = 0
    points = [[], []]
    figures = {}
    for line in lines:
        match = POINT.match(line)
        if match:
            slew, incr, time, edge, pin, cell = match.groups()
            points[section].append((pin, float(time), float(slew) if slew else None))
            continue
        match = ADJUST.match(line)
        if match:
            figures[match.group(3)] = float(match.group(1))
            continue
        match = TOTAL.match(line)
        if match:
            label = match.group(2)
            # the summary after the required time repeats the arrival with its sign turned: the first stands
            figures.setdefault(label.split(" (")[0], float(match.group(1)))
            if label == "data arrival time":
                section = 1
            continue
        match = EDGE.match(line)
        if match:
            figures.setdefault("clock " + ("launch" if section == 0 else "capture"), match.group(3))
            continue
        if SKIP.match(line):
            continue
        raise Fault(f"{name}: cannot read the report line: {line!r}")
    # a hold path without uncertainty or credit has no line for it, which the judge reads as none
    figures.setdefault("clock uncertainty", 0.0)
    for key in ("data arrival time", "data required time", "slack", "library hold time"):
        if key not in figures:
            raise Fault(f"{name}: the report of {start} to {end} has no {key}")
    # the launch register's clock pin is the point before the path's start, on the same instance
    start = start.replace("\\", "")
    end = end.replace("\\", "")
    at = [i for i, p in enumerate(points[0]) if p[0] == start]
    if not at or at[0] == 0 or points[0][at[0] - 1][0].rsplit("/", 1)[0] != start.rsplit("/", 1)[0]:
        raise Fault(f"{name}: the report does not reach the launch register's clock pin ahead of {start}")
    launch = [points[0][at[0] - 1]]
    capture_pins = [p for p in points[1] if p[0].rsplit("/", 1)[0] == end.rsplit("/", 1)[0]]
    if not capture_pins:
        raise Fault(f"{name}: the report does not reach the capture register of {end}")
    if "clock launch" not in figures or "clock capture" not in figures:
        raise Fault(f"{name}: the report of {start} to {end} names no clock")
    return {
        "clock": figures["clock launch"],
        "slack": figures["slack"],
        "launch": launch[0][1],
        "data": figures["data arrival time"] - launch[0][1],
        "capture": capture_pins[-1][1],
        "uncertainty": figures["clock uncertainty"],
        "crpr": -figures.get("clock reconvergence pessimism", 0.0),
        "hold": figures["library hold time"],
    }


def tcl_list(values):
    return " ".join("{%s}" % value if value == "" or re.search(r"[\s{}\\\[\]$]", value) else value for value in values)


def run_session(settings, log, threads, timer):
    env = dict(os.environ)
    env.update({key: (tcl_list(value) if isinstance(value, (list, tuple)) else str(value)) for key, value in settings.items()})
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        code = subprocess.call([timer, "-no_init", "-no_splash", "-threads", str(threads), "-exit", settings["FLAT_SCRIPT"]],
                               stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=log.parent)
    text = log.read_text(errors="replace")
    if code != 0:
        tail = [line for line in text.split("\n") if line.startswith(("Error", "[ERROR"))][-3:]
        raise Fault(f"{log.name}: the session stopped ({code}): {' | '.join(tail)}")
    return text


# ---------------------------------------------------------------- judging

def session_figures(results):
    figures = {"inner": {}, "port": {}, "slew": {}, "worst": {}, "paths": [], "leaf": {}}
    for fields in results:
        kind = fields[0]
        if kind == "inner":
            scope, side, value, count = fields[1:]
            figures["inner"][(scope, side)] = (None if value == "none" else float(value), int(count))
        elif kind == "port":
            scope, side, value, name = fields[1:]
            figures["port"][(scope, side)] = None if value == "none" else float(value)
            figures.setdefault("port_name", {})[(scope, side)] = name
        elif kind == "clock_port_slew":
            figures["slew"][(fields[1], fields[2])] = float(fields[3])
        elif kind == "worst":
            figures["worst"][fields[1]] = float(fields[2])
        elif kind == "hold_path":
            figures["paths"].append((fields[1], float(fields[3]), fields[4], fields[5]))
        elif kind == "leaf_load":
            figures["leaf"][fields[1]] = float(fields[2])
        elif kind == "reported_path":
            figures.setdefault("reported", {})[int(fields[1])] = (fields[2], fields[3])
        elif kind == "port_slack":
            figures.setdefault("port_slack", {})[(fields[1], fields[2])] = tuple(
                None if value == "none" else float(value) for value in fields[3:5])
        elif kind == "reference":
            figures.setdefault("reference", {}).setdefault(fields[1], {})[fields[2]] = (float(fields[3]), float(fields[4]))
        elif kind in ("annotation", "unclocked", "check_setup", "unconstrained"):
            figures[kind] = [int(x) for x in fields[1:]]
    return figures


def strip_copy(name, copies):
    first, _, rest = name.partition("/")
    return rest if first in copies else name


class Run:
    def __init__(self, args):
        self.args = args
        self.work = Path(args.work)
        self.faults = []
        self.copies = [f"port{i}" for i in range(args.copies)]
        self.clock_ports = args.clock_ports
        self.models = {}

    def fault(self, text):
        self.faults.append(text)
        print(f"fail: {text}", flush=True)

    def libraries(self, corner):
        names = os.environ.get(CORNER_LIBS[corner], "").split() + os.environ.get("MACRO_LIBS", "").split()
        if not names:
            raise Fault(f"no libraries for {corner}: {CORNER_LIBS[corner]} and MACRO_LIBS are empty")
        libs, dropped = liberty_copy([str(Path(name).resolve()) for name in names], self.work / "liberty" / corner)
        if dropped == 0:
            raise Fault(f"{corner}: no clock gate condition was found in the Liberty")
        return libs

    def lefs(self):
        lefs = [os.environ.get("TECH_LEF", "")] + os.environ.get("CELL_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split()
        lefs = [lef for lef in lefs if lef]
        if not lefs:
            raise Fault("no LEF files: TECH_LEF, CELL_LEFS and MACRO_LEFS are empty")
        for lef in lefs:
            if not Path(lef).is_file():
                raise Fault(f"missing LEF {lef}")
        return [str(Path(lef).resolve()) for lef in lefs]

    def spef(self, corner):
        path = self.args.spef.get(corner)
        if not path or not Path(path).is_file():
            raise Fault(f"missing parasitics for {corner}: {path}")
        return path

    def common(self, corner, mode):
        return {"FLAT_SCRIPT": str(self.script), "FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_LIBS": self.libs[corner],
                "FLAT_LEFS": self.lef_files,
                "FLAT_ROOT": str(Path(self.args.root).resolve()), "FLAT_PATH_COUNT": self.args.path_count,
                "FLAT_CLOCK_LOADS": " ".join(f"{c} {p}" for c, p in self.load_pins.items()),
                "FLAT_FAULT": self.args.fault or "", "FLAT_FAULT_PIN": self.args.fault_pin or "",
                "FLAT_FAULT_PORT": self.args.fault_port or ""}

    def session(self, name, settings):
        log = self.work / "sessions" / name / "session.log"
        text = run_session(settings, log, self.args.threads, self.args.timer)
        results, reports = parse_session(text, name)
        return results, reports

    def run(self):
        args = self.args
        for path in [args.netlist] + [Path(args.root) / args.sdc[m] for m in self.modes] + [args.flat_sdc[m] for m in self.modes]:
            if not Path(path).is_file():
                raise Fault(f"missing file {path}")
        # the session script is read from a copy, so that an edit during a run reaches none of its sessions
        self.work.mkdir(parents=True, exist_ok=True)
        self.script = self.work / SESSION.name
        shutil.copyfile(SESSION, self.script)
        self.libs = {corner: self.libraries(corner) for corner in self.corners}
        self.lef_files = self.lefs()
        for corner in self.corners:
            self.spef(corner)
        # the top and its parasitics for each parasitics file; corners that share one extraction share them
        tops = {}
        folders = {}
        written = {}
        for corner in self.corners:
            source = str(Path(self.spef(corner)).resolve())
            if source not in written:
                folder = self.work / "top" / corner
                folder.mkdir(parents=True, exist_ok=True)
                written[source] = (folder, write_top(folder, args.netlist, args.top, self.copies, self.clock_ports, source))
                for copy in self.copies:
                    copy_spef(source, copy, folder / f"{copy}.spef")
            folders[corner], tops[corner] = written[source]
        self.top_folders = folders
        self.load_pins = tops[self.corners[0]][4]
        print(f"flat: top {tops[self.corners[0]][0]} with {len(self.copies)} copies, clock port loads "
              + ", ".join(f"{c} at {p}" for c, p in self.load_pins.items()), flush=True)

        # the block alone at each corner and mode
        alone = {}
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for corner in self.corners:
                for mode in self.modes:
                    settings = self.common(corner, mode)
                    settings.update({"FLAT_ROLE": "alone", "FLAT_NETLISTS": [args.netlist], "FLAT_TOP": args.top,
                                     "FLAT_SPEFS": ["", self.spef(corner)], "FLAT_SDC": args.sdc[mode]})
                    jobs[pool.submit(self.session, f"alone_{corner}_{mode}", settings)] = (corner, mode)
            for future in concurrent.futures.as_completed(jobs):
                corner, mode = jobs[future]
                try:
                    alone[(corner, mode)] = future.result()
                except Fault as fault:
                    self.fault(str(fault))
        if len(alone) != len(self.corners) * len(self.modes):
            raise Fault("the block alone was not timed at every corner and mode")

        # the flat top at both clock-port slews
        flat = {}
        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for corner in self.corners:
                flat_top, verilog, ports_spef, template, _ = tops[corner]
                for mode in self.modes:
                    signed = session_figures(alone[(corner, mode)][0])["slew"]
                    for slew_name in ("signed", "limit"):
                        targets = {c: (signed[("block", c)] if slew_name == "signed" else CLOCK_PATH_LIMIT_PS)
                                   for c in self.clock_ports}
                        name = f"flat_{corner}_{mode}_{slew_name}"
                        settings = self.common(corner, mode)
                        spefs = []
                        for copy in self.copies:
                            spefs += ["", str(self.top_folders[corner] / f"{copy}.spef")]
                        spefs += ["", str(ports_spef)]
                        settings.update({
                            "FLAT_ROLE": "flat", "FLAT_NETLISTS": [args.netlist, str(verilog)], "FLAT_TOP": flat_top,
                            "FLAT_SPEFS": spefs, "FLAT_SDC": str(Path(args.flat_sdc[mode]).resolve()),
                            "FLAT_COPIES": self.copies, "FLAT_TREE_TEMPLATE": str(template),
                            "FLAT_TREE_SPEF": str(self.work / "sessions" / name / "tree.spef"),
                            "FLAT_SLEW_TARGETS": " ".join(f"{c} {v:.4f}" for c, v in targets.items())})
                        jobs[pool.submit(self.session, name, settings)] = (corner, mode, slew_name)
            for future in concurrent.futures.as_completed(jobs):
                key = jobs[future]
                try:
                    flat[key] = future.result()
                except Fault as fault:
                    self.fault(str(fault))

        # the top once more in the functional mode, with the hand-off timing models in place of the netlists
        models = {}
        if args.model:
            jobs = {}
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                for corner in self.corners:
                    if corner not in args.model or not Path(args.model[corner]).is_file():
                        self.fault(f"missing timing model for {corner}: {args.model.get(corner)}")
                        continue
                    flat_top, verilog, _, _, _ = tops[corner]
                    for slew_name in ("signed", "limit"):
                        key = (corner, "func", slew_name)
                        if key not in flat:
                            continue
                        figures = session_figures(flat[key][0])
                        name = f"model_{corner}_{slew_name}"
                        folder = self.work / "sessions" / name
                        folder.mkdir(parents=True, exist_ok=True)
                        text = Path(args.flat_sdc["func"]).read_text()
                        sdcs = []
                        try:
                            for copy in self.copies:
                                references = figures.get("reference", {}).get(copy)
                                if not references:
                                    raise Fault(f"flat {' '.join(key)}: no reference pin arrivals for {copy}")
                                target = folder / f"{copy}.sdc"
                                target.write_text(model_constraints(text, copy, self.clock_ports, references))
                                sdcs += [copy, str(target)]
                        except Fault as fault:
                            self.fault(str(fault))
                            continue
                        settings = self.common(corner, "func")
                        settings.update({
                            "FLAT_ROLE": "model", "FLAT_LIBS": self.libs[corner] + [str(Path(args.model[corner]).resolve())],
                            "FLAT_LEFS": self.lef_files + [str(Path(args.model_lef).resolve())],
                            "FLAT_NETLISTS": [str(verilog)], "FLAT_TOP": flat_top, "FLAT_SPEFS": [],
                            "FLAT_SDC": str(Path(args.flat_sdc["func"]).resolve()), "FLAT_COPIES": self.copies,
                            "FLAT_MODEL_SDCS": sdcs, "FLAT_TREE_TEMPLATE": str(self.top_folders[corner] / "tree_model.spef.in"),
                            "FLAT_TREE_SPEF": str(folder / "tree.spef"),
                            "FLAT_LEAF_LOADS": " ".join(f"{c} {v}" for c, v in figures["leaf"].items()),
                            "FLAT_CLOCK_LOADS": " ".join(f"{c} {c}" for c in self.clock_ports)})
                        jobs[pool.submit(self.session, name, settings)] = key
                for future in concurrent.futures.as_completed(jobs):
                    key = jobs[future]
                    try:
                        models[key] = future.result()
                    except Fault as fault:
                        self.fault(str(fault))
        self.models = models

        # the block alone on the flat top's worst inner hold paths, at FF
        paths = {}
        fast = "FF" if "FF" in self.corners else self.corners[-1]
        for mode in self.modes:
            wanted = []
            for slew_name in ("signed", "limit"):
                if (fast, mode, slew_name) in flat:
                    reported = session_figures(flat[(fast, mode, slew_name)][0]).get("reported", {})
                    for number in sorted(reported):
                        start, end = reported[number]
                        pair = (strip_copy(start, self.copies), strip_copy(end, self.copies))
                        if pair not in wanted:
                            wanted.append(pair)
            if not wanted:
                continue
            folder = self.work / "sessions" / f"paths_{fast}_{mode}"
            folder.mkdir(parents=True, exist_ok=True)
            (folder / "paths.txt").write_text("".join(f"{{{a}}} {{{b}}}\n" for a, b in wanted))
            settings = self.common(fast, mode)
            settings.update({"FLAT_ROLE": "paths", "FLAT_NETLISTS": [args.netlist], "FLAT_TOP": args.top,
                             "FLAT_SPEFS": ["", self.spef(fast)], "FLAT_SDC": args.sdc[mode],
                             "FLAT_PATHS": str(folder / "paths.txt")})
            try:
                paths[mode] = (wanted, self.session(f"paths_{fast}_{mode}", settings))
            except Fault as fault:
                self.fault(str(fault))
        return self.judge(alone, flat, paths, fast)

    def judge(self, alone, flat, paths, fast):
        args = self.args
        out = []
        figures_alone = {key: session_figures(value[0]) for key, value in alone.items()}
        figures_flat = {key: session_figures(value[0]) for key, value in flat.items()}
        signoff = {}
        if args.signoff_report:
            path = Path(args.signoff_report)
            if not path.is_file():
                self.fault(f"missing sign-off report {path}")
            else:
                signoff = json.loads(path.read_text()).get("figures", {})

        # what every session must show
        for label, table in (("alone", figures_alone), ("flat", figures_flat)):
            for key, figures in sorted(table.items()):
                name = f"{label} {' '.join(key)}"
                for kind in ("annotation", "unclocked", "check_setup", "unconstrained"):
                    if kind not in figures:
                        self.fault(f"{name}: no {kind} figure")
                if figures.get("annotation", [0, 0]) != [0, 0]:
                    self.fault(f"{name}: {figures['annotation'][0]} unannotated and {figures['annotation'][1]} "
                               f"partially annotated drivers with loads")
                if figures.get("unclocked", [0])[0]:
                    self.fault(f"{name}: {figures['unclocked'][0]} register clock pins without a clock")
                if figures.get("unconstrained", [0])[0]:
                    self.fault(f"{name}: {figures['unconstrained'][0]} unconstrained endpoints (ports without a timed path)")
                if figures.get("check_setup", [0])[0]:
                    self.fault(f"{name}: check_setup reports {figures['check_setup'][0]} lines "
                               f"(unconstrained endpoints, unclocked pins or loops)")
                scopes = self.copies if label == "flat" else ["block"]
                for scope in scopes:
                    for side in ("setup", "hold"):
                        if (scope, side) not in figures["inner"] or figures["inner"][(scope, side)][0] is None:
                            self.fault(f"{name}: no inner {side} figure for {scope}")
                        if (scope, side) not in figures["port"] or figures["port"][(scope, side)] is None:
                            self.fault(f"{name}: no port {side} figure for {scope}")
                    for clock in self.clock_ports:
                        if (scope, clock) not in figures["slew"]:
                            self.fault(f"{name}: no clock port slew for {scope} {clock}")

        # the block alone against the sign-off command
        out.append("Block alone against the sign-off command (worst slack, ps)")
        out.append(f"{'corner':6} {'mode':6} {'setup':>9} {'sign-off':>9} {'hold':>9} {'sign-off':>9}")
        for corner in self.corners:
            for mode in self.modes:
                figures = figures_alone.get((corner, mode))
                if not figures:
                    continue
                row = [f"{corner:6} {mode:6}"]
                for side in ("setup", "hold"):
                    own = figures["worst"].get(side)
                    key = f"{side}_slack_{mode}_{corner}_ns"
                    if own is None:
                        self.fault(f"alone {corner} {mode}: no worst {side} figure")
                        row.append(f"{'-':>9} {'-':>9}")
                        continue
                    if args.signoff_report:
                        if key not in signoff:
                            self.fault(f"sign-off report has no {key}")
                            row.append(f"{own:9.2f} {'-':>9}")
                            continue
                        theirs = signoff[key] * 1000.0
                        if abs(own - theirs) > SIGNOFF_TOLERANCE_PS:
                            self.fault(f"alone {corner} {mode}: worst {side} {own:.2f} ps against the sign-off "
                                       f"command's {theirs:.2f} ps")
                        row.append(f"{own:9.2f} {theirs:9.2f}")
                    else:
                        row.append(f"{own:9.2f} {'not read':>9}")
                out.append(" ".join(row))
        out.append("")

        # the flat tables
        thresholds = args.alone_hold
        out.append("Inner and port paths, flat against the block alone (slack in ps; endpoints are those of the inner paths)")
        header = (f"{'corner':6} {'mode':6} {'slew':6} {'scope':6} {'port slew':>9} {'setup':>9} {'d setup':>8} "
                  f"{'hold':>8} {'d hold':>7} {'ends s/h':>13} {'port set':>9} {'d port':>7} {'port hold':>9} {'d port':>7}"
                  f"  worst port hold at")
        out.append(header)
        worst_loss = {}
        for corner in self.corners:
            for mode in self.modes:
                base = figures_alone.get((corner, mode))
                if not base:
                    continue
                b_setup, b_setup_n = base["inner"].get(("block", "setup"), (None, 0))
                b_hold, b_hold_n = base["inner"].get(("block", "hold"), (None, 0))
                slews = "/".join(f"{base['slew'].get(('block', c), 0):.1f}" for c in self.clock_ports)
                out.append(f"{corner:6} {mode:6} {'-':6} {'alone':6} {slews:>9} {fmt(b_setup)} {'':>8} {fmt(b_hold, 8)} "
                           f"{'':>7} {b_setup_n:>6}/{b_hold_n:<6} {fmt(base['port'].get(('block', 'setup')))} {'':>7} "
                           f"{fmt(base['port'].get(('block', 'hold')))} {'':>7}  "
                           f"{base.get('port_name', {}).get(('block', 'hold'), '-')}")
                threshold = thresholds.get(f"{mode}:{corner}", thresholds.get("*"))
                if threshold is not None and b_hold is not None and b_hold < threshold:
                    self.fault(f"alone {corner} {mode}: inner hold {b_hold:.2f} ps under {threshold:.2f} ps")
                for slew_name in ("signed", "limit"):
                    figures = figures_flat.get((corner, mode, slew_name))
                    if not figures:
                        self.fault(f"flat {corner} {mode} {slew_name}: no figures")
                        continue
                    for copy in self.copies:
                        setup, setup_n = figures["inner"].get((copy, "setup"), (None, 0))
                        hold, hold_n = figures["inner"].get((copy, "hold"), (None, 0))
                        slews = "/".join(f"{figures['slew'].get((copy, c), 0):.1f}" for c in self.clock_ports)
                        d_setup = None if setup is None or b_setup is None else setup - b_setup
                        d_hold = None if hold is None or b_hold is None else hold - b_hold
                        out.append(f"{corner:6} {mode:6} {slew_name:6} {copy:6} {slews:>9} {fmt(setup)} {fmt(d_setup, 8)} "
                                   f"{fmt(hold, 8)} {fmt(d_hold, 7)} {setup_n:>6}/{hold_n:<6} "
                                   f"{fmt(figures['port'].get((copy, 'setup')))} "
                                   f"{fmt(difference(figures['port'].get((copy, 'setup')), base['port'].get(('block', 'setup'))), 7)} "
                                   f"{fmt(figures['port'].get((copy, 'hold')))} "
                                   f"{fmt(difference(figures['port'].get((copy, 'hold')), base['port'].get(('block', 'hold'))), 7)}  "
                                   f"{figures.get('port_name', {}).get((copy, 'hold'), '-')}")
                        if setup_n < b_setup_n or hold_n < b_hold_n:
                            self.fault(f"flat {corner} {mode} {slew_name} {copy}: {setup_n} setup and {hold_n} hold "
                                       f"inner endpoints against {b_setup_n} and {b_hold_n} alone")
                        if hold is not None and hold < args.flat_hold:
                            self.fault(f"flat {corner} {mode} {slew_name} {copy}: inner hold {hold:.2f} ps under "
                                       f"{args.flat_hold:.2f} ps")
                        if d_hold is not None:
                            key = (corner, mode)
                            worst_loss[key] = min(worst_loss.get(key, 0.0), d_hold)
        out.append("")
        out.append("Largest flat loss of inner hold against the block alone, over copies and slews (ps)")
        for (corner, mode), loss in sorted(worst_loss.items()):
            out.append(f"{corner:6} {mode:6} {-loss:8.2f}")
        out.append("")
        for key, figures in sorted(figures_flat.items()):
            out.append(f"leaf wire load of {' '.join(key)}: " + ", ".join(f"{c} {v:.2f} fF" for c, v in figures["leaf"].items()))
        out.append("")

        # the worst paths of every session must hold the uncertainty, the early derate and the credit
        details = {}
        for label, table in (("alone", alone), ("flat", flat)):
            for key, (results, reports) in sorted(table.items()):
                name = f"{label} {' '.join(key)}"
                derated = sorted(k for k in reports if k.startswith("derated "))
                if not derated:
                    self.fault(f"{name}: no worst hold path reported")
                    continue
                for index, report_key in enumerate(derated):
                    number = int(report_key.split()[1])
                    if f"underated {number}" not in reports:
                        self.fault(f"{name}: path {number} has no report without derates")
                        continue
                try:
                    reported = session_figures(results).get("reported", {})
                    for number in range(len(derated)):
                        if number not in reported:
                            raise Fault(f"{name}: report {number} names no path")
                        start, end = reported[number]
                        scope = start.split("/", 1)[0] if label == "flat" else "block"
                        loads = list(self.load_pins.values())
                        d = parse_report(reports[f"derated {number}"], name, start, end, loads)
                        u = parse_report(reports[f"underated {number}"], name, start, end, loads)
                        details[(label,) + key + (number,)] = (scope, start, end, d, u)
                        if number == 0:
                            if d["uncertainty"] <= 0:
                                self.fault(f"{name}: the worst hold path has no hold uncertainty")
                            if d["crpr"] <= 0:
                                self.fault(f"{name}: the worst hold path has no reconvergence credit")
                            if not d["data"] < u["data"] - 1e-3:
                                self.fault(f"{name}: the worst hold path's data delay carries no early derate "
                                           f"({d['data']:.3f} ps derated, {u['data']:.3f} ps without)")
                except Fault as fault:
                    self.fault(str(fault))

        # the flat top's worst inner hold paths at FF with the block alone's reading of the same path
        for mode in self.modes:
            if mode not in paths:
                continue
            wanted, (results, reports) = paths[mode]
            alone_paths = {}
            for number, pair in enumerate(wanted):
                try:
                    loads = list(self.load_pins.values())
                    d = parse_report(reports.get(f"derated {number}", []), f"paths {mode}", pair[0], pair[1], loads)
                    u = parse_report(reports.get(f"underated {number}", []), f"paths {mode}", pair[0], pair[1], loads)
                    alone_paths[pair] = (d, u)
                except Fault as fault:
                    self.fault(str(fault))
            for slew_name in ("signed", "limit"):
                rows = [(k[-1], v) for k, v in details.items() if k[:4] == ("flat", fast, mode, slew_name)]
                if not rows:
                    continue
                out.append(f"Worst {len(rows)} inner hold paths, flat at {fast}, {mode}, {slew_name} clock-port slew, "
                           f"against the block alone (ps). launch and capture: clock arrival at the registers' clock "
                           f"pins; slew: at the copy's clock port; dr: what the derates take from the slack on the "
                           f"launch clock, the data and the capture clock (alone: their sum); crpr: the reconvergence credit")
                out.append(f"{'#':>2} {'copy':6} {'clock':7} {'slack':>7} {'alone':>7} {'launch':>8} {'alone':>8} "
                           f"{'capture':>8} {'alone':>8} {'slew':>6} {'alone':>6} {'dr lau':>6} {'dr dat':>6} {'dr cap':>6} "
                           f"{'alone':>6} {'crpr':>6} {'alone':>6} {'unc':>5}  path")
                session_slews = figures_flat[(fast, mode, slew_name)]["slew"]
                alone_slews = figures_alone.get((fast, mode), {}).get("slew", {})
                for number, (scope, start, end, d, u) in sorted(rows):
                    pair = (strip_copy(start, self.copies), strip_copy(end, self.copies))
                    ad, au = alone_paths.get(pair, (None, None))
                    alone_derate = None if ad is None else (ad["launch"] - au["launch"]) + (ad["data"] - au["data"]) \
                        - (ad["capture"] - au["capture"])
                    out.append(
                        f"{number:>2} {scope:6} {d['clock']:7} {d['slack']:7.2f} {fmt(ad and ad['slack'], 7)} "
                        f"{d['launch']:8.2f} {fmt(ad and ad['launch'], 8)} {d['capture']:8.2f} "
                        f"{fmt(ad and ad['capture'], 8)} {fmt(session_slews.get((scope, d['clock'])), 6)} "
                        f"{fmt(alone_slews.get(('block', d['clock'])), 6)} {d['launch'] - u['launch']:6.2f} "
                        f"{d['data'] - u['data']:6.2f} {u['capture'] - d['capture']:6.2f} {fmt(alone_derate, 6)} "
                        f"{d['crpr']:6.2f} {fmt(ad and ad['crpr'], 6)} {d['uncertainty']:5.1f}  {pair[0]} -> {pair[1]}")
                    if ad is None:
                        self.fault(f"flat {fast} {mode} {slew_name}: the block alone has no reading of path {number}")
                out.append("")

        # the timing models against the flat top, port by port and copy by copy
        for key, (results, _) in sorted(self.models.items()):
            corner, mode, slew_name = key
            model = session_figures(results)
            base = figures_flat.get(key, {})
            flat_slacks = base.get("port_slack", {})
            model_slacks = model.get("port_slack", {})
            rows = []
            for (copy, port), (setup, hold) in sorted(flat_slacks.items()):
                if any(fnmatch.fnmatch(port, pattern) for pattern in args.model_uncompared):
                    continue
                if (copy, port) not in model_slacks:
                    self.fault(f"model {corner} {slew_name}: {copy} {port} is timed flat but not through the model")
                    continue
                for check, flat_value, model_value in (("setup", setup, model_slacks[(copy, port)][0]),
                                                       ("hold", hold, model_slacks[(copy, port)][1])):
                    if flat_value is None and model_value is None:
                        continue
                    if flat_value is None or model_value is None:
                        self.fault(f"model {corner} {slew_name}: {copy} {port} has a {check} path in one reading only")
                        continue
                    rows.append((model_value - flat_value, copy, port, check, flat_value, model_value))
            # a port that the constraints hold by case analysis has no path flat, while the model's arcs
            # from its pin stay timed; such a port is not compared, as in the block's own model check
            held = set(re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]",
                                  Path(args.flat_sdc["func"]).read_text()))
            held = {name.strip() for entry in held for name in entry.split()}
            for (copy, port) in model_slacks:
                if (copy, port) in flat_slacks or any(fnmatch.fnmatch(port, p) for p in args.model_uncompared):
                    continue
                if port in held:
                    continue
                self.fault(f"model {corner} {slew_name}: {copy} {port} is timed through the model but not flat")
            if not rows:
                self.fault(f"model {corner} {slew_name}: no port compared")
                continue
            over = [row for row in rows if abs(row[0]) > args.model_tolerance]
            slews = ", ".join(f"{c} {model['slew'].get(('port0', c), 0):.1f} ps at the model pin against "
                              f"{base['slew'].get(('port0', c), 0):.1f} ps flat" for c in self.clock_ports)
            out.append(f"Timing models against the flat top at {corner}, func, {slew_name} clock-port slew ({slews}): "
                       f"{len(rows)} checks of {len(self.copies)} copies, {len(over)} over {args.model_tolerance} ps; "
                       f"not compared: {' '.join(args.model_uncompared)} and the ports held by case analysis "
                       f"({' '.join(sorted(held))})")
            for check in ("setup", "hold"):
                worst = max((row for row in rows if row[3] == check), key=lambda row: abs(row[0]), default=None)
                if worst:
                    out.append(f"  worst {check} difference {worst[0]:+.2f} ps at {worst[1]} {worst[2]} "
                               f"(flat {worst[4]:.2f}, model {worst[5]:.2f})")
            for row in sorted(over, key=lambda row: -abs(row[0]))[:10]:
                out.append(f"  over: {row[1]} {row[2]} {row[3]} flat {row[4]:.2f} model {row[5]:.2f} ({row[0]:+.2f})")
            out.append("")
        return out


def difference(value, base):
    return None if value is None or base is None else value - base


def fmt(value, width=9):
    if value is None or value == "":
        return f"{'-':>{width}}"
    return f"{value:{width}.2f}"


# ---------------------------------------------------------------- command line and self-test

def corner_files(values):
    result = {}
    for value in values:
        if "=" not in value:
            raise SystemExit(f"expected CORNER=FILE, got {value}")
        key, path = value.split("=", 1)
        result[key] = path
    return result


def thresholds(values):
    result = {}
    for value in values:
        key, number = value.rsplit("=", 1)
        result[key] = float(number)
    return result


def mini_spef(netlist, target, drop=None):
    """Parasitics of the small case: one node a net, 1 fF, 10 ohm to the driver and to each load."""
    text = Path(netlist).read_text()
    ports = dict((name, direction) for direction, name in re.findall(r"^\s*(input|output)\s+(\w+)\s*;", text, re.M))
    nets = {}
    cells = {}
    for cell, instance, body in re.findall(r"^\s*(\w+_ASAP7_\w+)\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        cells[instance] = cell
        for pin, net in re.findall(r"\.(\w+)\((\w+)\)", body):
            role = "driver" if pin in ("Y", "QN", "GCLK") else "load"
            nets.setdefault(net, {"driver": None, "loads": []})
            if role == "driver":
                nets[net]["driver"] = (instance, pin)
            else:
                nets[net]["loads"].append((instance, pin))
    ids = {}
    for name in list(ports) + sorted(nets) + sorted(cells):
        ids.setdefault(name, f"*{len(ids) + 1}")
    lines = [spef_header("flat_mini").rstrip("\n"), "*NAME_MAP"]
    lines += [f"{key} {name}" for name, key in ids.items()]
    lines += ["", "*PORTS"] + [f"{ids[name]} {'I' if d == 'input' else 'O'}" for name, d in ports.items()] + [""]
    for net, info in sorted(nets.items()):
        if net == drop or (net in ports and not info["loads"] and info["driver"] is None):
            continue
        key = ids[net]
        node = f"{key}:1"
        conn, res = [], []
        driver = None
        if net in ports and ports[net] == "input":
            conn.append(f"*P {net} I")
            driver = net
        if info["driver"]:
            instance, pin = info["driver"]
            conn.append(f"*I {ids[instance]}:{pin} O *D {cells[instance]}")
            driver = f"{ids[instance]}:{pin}"
        if driver is None:
            continue
        res.append((driver, node))
        for instance, pin in info["loads"]:
            conn.append(f"*I {ids[instance]}:{pin} I *D {cells[instance]}")
            res.append((node, f"{ids[instance]}:{pin}"))
        if net in ports and ports[net] == "output":
            conn.append(f"*P {net} O")
            res.append((node, net))
        lines += [f"*D_NET {key} 0.001", "*CONN"] + conn + ["*CAP", f"1 {node} 0.001", "*RES"]
        lines += [f"{i} {a} {b} 10" for i, (a, b) in enumerate(res, 1)] + ["*END", ""]
    Path(target).write_text("\n".join(lines) + "\n")


SELF_TEST_CASES = [
    # name, extra arguments, fault, what the failing run must say
    ("good", [], None, None),
    ("unannotated net", ["--drop-net", "q2n"], None, "unannotated"),
    ("unclocked register", ["--fault-pin", "r3/CLK"], "unclocked", "without a clock"),
    ("unconstrained endpoint", ["--fault-port", "dout"], "unconstrained", "unconstrained endpoints"),
    ("missing library", ["--extra-library", "/nonexistent/missing.lib"], None, "missing library"),
    ("missing parasitics", ["--spef-missing"], None, "missing parasitics"),
    ("unread result line", [], "bad_line", "cannot read the result line"),
    ("unread report line", [], "bad_report", "cannot read the report line"),
    ("fewer inner endpoints", ["--fault-pin", "r3/D"], "fewer_endpoints", "inner endpoints against"),
    ("missing figure", [], "no_figure", "no port hold figure"),
    ("no hold uncertainty", [], "no_hold_uncertainty", "no hold uncertainty"),
    ("no early derate", [], "no_early_derate", "carries no early derate"),
    ("no reconvergence credit", [], "no_crpr", "no reconvergence credit"),
    ("inner hold under its threshold", ["--flat-hold", "1000"], None, "under 1000.00 ps"),
]


def self_test(args):
    case = HERE.parent / "tests" / "cases" / "flat"
    netlist, sdc = case / "mini.v", case / "mini.sdc"
    platform = Path(args.platform)
    libs = [platform / "lib" / "NLDM" / name for name in (
        "asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz", "asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
        "asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib")]
    lefs = [platform / "lef" / name for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef")]
    work = Path(args.work)

    def run_case(entry):
        name, extra, fault, expected = entry
        folder = work / re.sub(r"\W+", "_", name)
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        drop = extra[extra.index("--drop-net") + 1] if "--drop-net" in extra else None
        spef = folder / "mini.spef"
        mini_spef(netlist, spef, drop)
        env_libs = [str(lib) for lib in libs]
        if "--extra-library" in extra:
            env_libs.append(extra[extra.index("--extra-library") + 1])
        env = dict(os.environ)
        env.update({"FAST_LIBS": " ".join(env_libs), "MACRO_LIBS": "", "TECH_LEF": str(platform / "lef" /
                    "asap7_tech_1x_201209.lef"), "CELL_LEFS": " ".join(str(lef) for lef in lefs), "MACRO_LEFS": ""})
        argv = ["--netlist", str(netlist), "--top", "flat_mini", "--corner", "FF", "--mode", "func",
                "--spef", f"FF={'/nonexistent/mini.spef' if '--spef-missing' in extra else spef}",
                "--sdc", f"func={sdc}", "--flat-sdc", f"func={sdc}", "--without-signoff", "--flat-hold", "-1000",
                "--jobs", "3", "--threads", "1", "--timer", args.timer,
                "--work", str(folder / "work"), "--report", str(folder / "report.txt")]
        for option in ("--fault-pin", "--fault-port", "--flat-hold"):
            if option in extra:
                argv += [option, extra[extra.index(option) + 1]]
        if fault:
            argv += ["--fault", fault]
        with open(folder / "run.log", "w") as log:
            code = subprocess.call([sys.executable, str(Path(__file__).resolve())] + argv, stdout=log,
                                   stderr=subprocess.STDOUT, env=env)
        report = (folder / "report.txt").read_text() if (folder / "report.txt").is_file() else ""
        fails = [line for line in report.split("\n") if line.startswith("fail: ")]
        if expected is None:
            ok = code == 0 and not fails and "flat timing: PASS" in report
            text = "passes" if ok else "does not pass: " + "; ".join(fails[:3])
        else:
            ok = code != 0 and any(expected in line for line in fails)
            text = ("fails with: " + next(line for line in fails if expected in line)[6:] if ok
                    else f"did not fail on {expected!r}: " + "; ".join(fails[:3]))
        return ok, f"{'pass' if ok else 'fail'}: self-test {name}: {text}"

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for ok, line in pool.map(run_case, SELF_TEST_CASES):
            print(line, flush=True)
            failures += 0 if ok else 1
    print(f"flat timing self-test: {len(SELF_TEST_CASES) - failures} of {len(SELF_TEST_CASES)} cases as expected")
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--self-test", action="store_true", help="the small case with each fault planted once")
    parser.add_argument("--platform", help="self-test: the platform folder with lib/NLDM and lef")
    parser.add_argument("--without-signoff", action="store_true", help="self-test: no sign-off report to compare")
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="rtx_port")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, the block's own constraints")
    parser.add_argument("--flat-sdc", action="append", default=[], help="MODE=FILE, the hand-off constraints")
    parser.add_argument("--root", default=".", help="the folder the constraints are read from")
    parser.add_argument("--clock-ports", nargs="+", default=["clk", "reg_clk"])
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--corner", action="append", choices=CORNERS, default=[])
    parser.add_argument("--mode", action="append", default=[])
    parser.add_argument("--signoff-report", help="the sign-off command's report.json")
    parser.add_argument("--flat-hold", type=float, default=0.0, help="least inner hold slack in the flat top, ps")
    parser.add_argument("--alone-hold", action="append", default=[], help="MODE:CORNER=ps or *=ps, least inner hold alone")
    parser.add_argument("--path-count", type=int, default=20)
    parser.add_argument("--model", action="append", default=[], help="CORNER=FILE, the hand-off timing model")
    parser.add_argument("--model-tolerance", type=float, default=2.0)
    parser.add_argument("--model-lef", help="the hand-off abstract, which the timer links the model cell to")
    parser.add_argument("--model-uncompared", nargs="*", default=["rst_n", "reg_rst_n", "scan_in*"])
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timer", default="openroad", help="the sign-off timer")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--fault", help=argparse.SUPPRESS)
    parser.add_argument("--fault-pin", help=argparse.SUPPRESS)
    parser.add_argument("--fault-port", help=argparse.SUPPRESS)
    args = parser.parse_args(argv)
    if args.self_test:
        if not args.platform:
            parser.error("--self-test needs --platform")
        return self_test(args)
    if not args.netlist or not args.report:
        parser.error("--netlist and --report are needed")
    if not args.signoff_report and not args.without_signoff:
        parser.error("--signoff-report is needed: the block alone is compared with the sign-off command")
    # the sessions run in folders of their own, so every file reaches them by its absolute path; the
    # block's own constraints are read from --root, as the sign-off command reads them
    absolute = lambda path: str(Path(path).resolve())
    args.netlist = absolute(args.netlist)
    args.work = absolute(args.work)
    args.report = absolute(args.report)
    args.spef = {key: absolute(value) for key, value in corner_files(args.spef).items()}
    args.sdc = corner_files(args.sdc)
    args.flat_sdc = {key: absolute(value) for key, value in corner_files(args.flat_sdc).items()}
    args.alone_hold = thresholds(args.alone_hold)
    args.model = {key: absolute(value) for key, value in corner_files(args.model).items()}
    if args.model_lef:
        args.model_lef = absolute(args.model_lef)
    if args.signoff_report:
        args.signoff_report = absolute(args.signoff_report)
    run = Run(args)
    run.corners = args.corner or list(CORNERS)
    run.modes = args.mode or list(MODES)
    try:
        lines = run.run()
    except Fault as fault:
        run.fault(str(fault))
        lines = []
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    text = [f"flat timing: {args.copies} copies of {args.top} from {args.netlist}",
            f"corners {' '.join(run.corners)}, modes {' '.join(run.modes)}; flat inner hold threshold {args.flat_hold} ps; "
            f"block-alone thresholds {args.alone_hold or 'none'}", ""] + lines
    text += [f"fail: {fault}" for fault in run.faults]
    text.append(f"flat timing: {'FAIL' if run.faults else 'PASS'}, {len(run.faults)} faults")
    report.write_text("\n".join(text) + "\n")
    print("\n".join(lines))
    print(text[-1])
    return 1 if run.faults else 0


if __name__ == "__main__":
    sys.exit(main())
