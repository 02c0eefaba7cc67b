#!/usr/bin/env python3
import argparse
import math
import re
import sys
import time
from pathlib import Path

BITS = 4
HIGH_MASTER = "TIEHIx1_ASAP7_75t_L"
LOW_MASTER = "TIELOx1_ASAP7_75t_L"
DEFAULT_GAP = 2.0
ROTATED = {"E", "W", "FE", "FW"}
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)(?:\s|$)")
PLACEMENT_KEYWORD = re.compile(r"\+\s*(?:PLACED|FIXED|COVER|UNPLACED)\b")
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_LEF = CASES / "spares_cells.lef"

# tie instance: bit, side, master, output pin
TIES = {}
for bit in range(BITS):
    TIES[f"u_csr.g_metal[{bit}].u_tie.u_high"] = (bit, "high", HIGH_MASTER, "H")
    TIES[f"u_csr.g_metal[{bit}].u_tie.u_low"] = (bit, "low", LOW_MASTER, "L")
MARK = "g_metal"

# each case, the metal revision it is judged against, its LEF (None for the case LEF), whether it must pass,
# and the text that its verdict or failure must hold
SELF_TEST_CASES = [
    ("revision_good.def", 0, None, True, "metal revision 0, expected 0"),
    ("revision_metal_one.def", 1, None, True, "metal revision 1, expected 1"),
    ("revision_metal_one.def", 0, None, False, "metal revision 1, expected 0"),
    ("revision_high_missing.def", 0, None, False, "u_csr.g_metal[2].u_tie.u_high is missing"),
    ("revision_both_on_net.def", 0, None, False, "bit 1: both outputs are on net _022132_"),
    ("revision_both_loaded.def", 0, None, False, "bit 3: both ties drive a load"),
    ("revision_neither.def", 0, None, False, "bit 2: neither tie drives a load"),
    ("revision_too_far.def", 0, None, False, "bit 3: the ties are 10.00 um apart"),
    ("revision_wrong_master.def", 0, None, False, "u_csr.g_metal[1].u_tie.u_low has master TIELOx1_ASAP7_75t_R"),
    ("revision_unplaced.def", 0, None, False, "u_csr.g_metal[0].u_tie.u_high is not placed"),
    ("revision_no_nets.def", 0, None, False, "no NETS section"),
    ("revision_no_components.def", 0, None, False, "no COMPONENTS section"),
    ("revision_bad_component.def", 0, None, False, "cannot parse component"),
    ("revision_bad_net.def", 0, None, False, "cannot parse net _022132_"),
    ("revision_two_nets.def", 0, None, False, "u_csr.g_metal[0].u_tie.u_low L is on 2 nets"),
    ("revision_truncated.def", 0, None, False, "ends inside the NETS section"),
    ("revision_not_written.def", 0, None, False, "No such file"),
    ("revision_good.def", 0, "revision_not_written.lef", False, "No such file"),
]


class Miss(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        with open(lef) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) == 2:
                    macro = fields[1]
                elif macro and fields[0] == "SIZE" and len(fields) >= 5 and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
                elif macro and fields == ["END", macro]:
                    macro = None
    if not sizes:
        raise Miss(f"no cell sizes in {' '.join(str(lef) for lef in lef_files) or 'no LEF given'}")
    return sizes


def parse_component(text, number, ties, similar):
    fields = text.split()
    if (len(fields) < 4 or fields[0] != "-" or fields[2].startswith("+") or fields[-1] != ";"
            or ";" in fields[:-1]):
        raise Miss(f"line {number}: cannot parse component '{' '.join(fields)[:100]}'")
    placed = PLACEMENT.search(text)
    if placed:
        location = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
    elif PLACEMENT_KEYWORD.search(text) and "UNPLACED" not in fields:
        raise Miss(f"line {number}: cannot parse component '{' '.join(fields)[:100]}'")
    else:
        location = None

    if MARK not in fields[1]:
        return
    name = plain(fields[1])
    if name not in TIES:
        similar.append(name)
    elif name in ties:
        raise Miss(f"line {number}: component {name} appears twice")
    else:
        ties[name] = (fields[2], location)


def parse_net(tokens, number, nets, outputs):
    name = tokens[1] if len(tokens) > 1 else "?"
    if tokens[0] != "-" or len(tokens) < 3:
        raise Miss(f"line {number}: cannot parse net {name}")
    pins = []
    index = 2
    while tokens[index] == "(":
        if index + 4 >= len(tokens) or tokens[index + 3] != ")":
            raise Miss(f"line {number}: cannot parse net {name}")
        pins.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    if tokens[index] != "+" and (tokens[index] != ";" or index != len(tokens) - 1):
        raise Miss(f"line {number}: cannot parse net {name}")

    touched = [pin for pin in pins if MARK in pin[0]]
    if not touched:
        return
    pins = [(plain(instance), pin) for instance, pin in pins]
    kept = False
    for instance, pin in pins:
        if instance not in TIES:
            continue
        output = TIES[instance][3]
        if pin != output:
            raise Miss(f"line {number}: {instance} is on net {name} by pin {pin}, but its output is {output}")
        outputs.setdefault(instance, []).append(name)
        kept = True
    if kept:
        nets[name] = pins


def read_layout(path):
    """Tie components, the nets on their outputs and the DEF units, read line by line.

    Only the pin lists of nets are read; wiring lines are skipped up to the
    semicolon that ends their net.
    """
    units = None
    declared = {}
    read = {"COMPONENTS": 0, "NETS": 0}
    ties = {}
    similar = []
    nets = {}
    outputs = {}
    section = None
    pending = []
    start = 0
    wiring = False
    number = 0

    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            # net wiring
            if wiring:
                if line.rstrip().endswith(";"):
                    wiring = False
                continue

            if section is None:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "UNITS":
                    if fields[1:3] != ["DISTANCE", "MICRONS"] or len(fields) != 5 or not fields[3].isdigit() or fields[4] != ";":
                        raise Miss(f"line {number}: cannot parse '{line.strip()}'")
                    units = int(fields[3])
                elif fields[0] in read:
                    if fields[0] in declared:
                        raise Miss(f"line {number}: a second {fields[0]} section")
                    if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                        raise Miss(f"line {number}: cannot parse '{line.strip()}'")
                    section = fields[0]
                    declared[section] = int(fields[1])
                continue

            fields = line.split()
            if not pending:
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "END":
                    if fields[1:] != [section]:
                        raise Miss(f"line {number}: cannot parse '{line.strip()}' in the {section} section")
                    section = None
                    continue
                if fields[0] != "-":
                    raise Miss(f"line {number}: cannot parse '{line.strip()[:100]}' in the {section} section")
                start = number

            # components
            if section == "COMPONENTS":
                pending.append(line)
                if fields and fields[-1].endswith(";"):
                    parse_component(" ".join(pending), start, ties, similar)
                    read[section] += 1
                    pending = []
                continue

            # net pin list, up to its first attribute or its end
            pending += fields
            if "+" in fields or ";" in fields:
                parse_net(pending, start, nets, outputs)
                read[section] += 1
                pending = []
                wiring = fields[-1] != ";"

    if section or pending or wiring:
        raise Miss(f"{path} ends inside the {section or 'NETS'} section (line {number})")
    if units is None:
        raise Miss(f"no UNITS DISTANCE MICRONS in {path}")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise Miss(f"no {name} section in {path}")
        if declared[name] != read[name]:
            raise Miss(f"{path} declares {declared[name]} {name.lower()} and {read[name]} were read")
    return units, ties, similar, nets, outputs


def box(location, size, units):
    x, y, orientation = location
    width, height = size
    if orientation in ROTATED:
        width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return math.hypot(dx, dy)


def judge(def_file, lef_files, max_gap, expect):
    """Report lines, verdict and misses of one layout; a layout that cannot be read raises Miss."""
    sizes = read_sizes(lef_files)
    units, ties, similar, nets, outputs = read_layout(def_file)

    lines = [f"{'bit':<4} {'driver':<8} {'net':<24} {'loads':>5}  {'first load':<28} {'gap um':>6}  {'TIEHIx1 at':<22} TIELOx1 at"]
    misses = []
    metal = 0
    largest = None
    for bit in range(BITS):
        boxes = {}
        places = {}
        drives = {}
        nets_of = {}
        for name, (tie_bit, side, master, output) in TIES.items():
            if tie_bit != bit:
                continue
            places[side] = "-"
            if name not in ties:
                hint = f" (components named like it: {', '.join(sorted(similar)[:4])})" if similar else ""
                misses.append(f"{name} is missing{hint}")
                continue
            used, location = ties[name]
            if used != master:
                misses.append(f"{name} has master {used}, not {master}")
                continue
            if used not in sizes:
                misses.append(f"{name}: master {used} is not in the LEFs")
                continue
            if location is None:
                misses.append(f"{name} is not placed")
                continue
            boxes[side] = box(location, sizes[used], units)
            places[side] = f"({boxes[side][0]:.3f}, {boxes[side][1]:.3f}) {location[2]}"

            on = outputs.get(name, [])
            if len(on) > 1:
                misses.append(f"{name} {output} is on {len(on)} nets ({', '.join(on[:3])})")
                continue
            nets_of[side] = on[0] if on else None
            drives[side] = [pin for pin in nets[on[0]] if pin != (name, output)] if on else []

        # pair gap
        distance = None
        if len(boxes) == 2:
            distance = gap(boxes["high"], boxes["low"])
            largest = max(largest or 0.0, distance)
            if distance > max_gap:
                misses.append(f"bit {bit}: the ties are {distance:.2f} um apart, over the limit of {max_gap:.2f} um")
        spacing = "-" if distance is None else f"{distance:.2f}"

        # driving tie
        driver = None
        net = "-"
        loads = "-"
        first = "-"
        if len(drives) == 2:
            if nets_of["high"] and nets_of["high"] == nets_of["low"]:
                misses.append(f"bit {bit}: both outputs are on net {nets_of['high']}, which shorts the ties")
            elif drives["high"] and drives["low"]:
                misses.append(f"bit {bit}: both ties drive a load (H on net {nets_of['high']} with {len(drives['high'])} "
                              f"other pins, L on net {nets_of['low']} with {len(drives['low'])} other pins)")
            elif not drives["high"] and not drives["low"]:
                held = [f"{pin} on {nets_of[side] or 'no net'}" for side, pin in (("high", "H"), ("low", "L"))]
                misses.append(f"bit {bit}: neither tie drives a load ({', '.join(held)}, with no other pin)")
            else:
                driver = "high" if drives["high"] else "low"
                net = nets_of[driver]
                loads = str(len(drives[driver]))
                first = " ".join(drives[driver][0])
                if metal is not None:
                    metal |= (driver == "high") << bit

        if driver is None:
            metal = None
        shown = {"high": "TIEHIx1", "low": "TIELOx1", None: "-"}[driver]
        lines.append(f"{bit:<4} {shown:<8} {net:<24} {loads:>5}  {first:<28} {spacing:>6}  {places['high']:<22} {places['low']}")

    # revision value
    if metal is None:
        value = "metal revision unknown"
    else:
        value = f"metal revision {metal}, expected {expect}"
        if metal != expect:
            misses.append(f"{value}: the ties give {metal:04b}, not {expect:04b}")
    spread = "no tie pair measured" if largest is None else f"largest tie gap {largest:.2f} um"
    verdict = f"{value}, {spread}, limit {max_gap:.2f} um: {'FAIL' if misses else 'pass'}"
    return lines, verdict, misses


def self_test(lef_files):
    faults = 0
    for name, expect, lef, must_pass, text in SELF_TEST_CASES:
        lefs = [CASES / lef] if lef else lef_files or [CASE_LEF]
        try:
            lines, verdict, misses = judge(CASES / name, lefs, DEFAULT_GAP, expect)
            outcome = "; ".join(misses + [verdict]) if misses else verdict
        except (Miss, OSError) as error:
            misses = [str(error)]
            outcome = str(error)
        passed = not misses
        label = f"{name} (expected {expect}{', ' + lef if lef else ''})"
        if passed == must_pass and text in outcome:
            print(f"revision: {label} {'passes' if passed else 'fails'} as it should ({outcome})")
        else:
            print(f"revision: SELF-TEST FAIL, {label} should {'pass' if must_pass else 'fail'} with '{text}' ({outcome})")
            faults += 1
    print("revision: SELF-TEST FAIL" if faults else "revision: SELF-TEST PASS")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="metal revision tie pairs of the final DEF")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--lef", action="extend", nargs="+", default=[], help="cell LEFs")
    parser.add_argument("--max-gap", type=float, default=DEFAULT_GAP, help="largest gap between the two ties of a bit, um")
    parser.add_argument("--expect-metal", type=int, default=0, help="metal revision that the ties must give")
    parser.add_argument("--self-test", action="store_true",
                        help="judge the cases in tests/cases, on spares_cells.lef unless --lef is given; each bad case must fail for its own reason")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.lef)
    if not args.def_file:
        parser.error("a DEF or --self-test is needed")
    if not args.lef:
        parser.error("--lef is needed")
    if not 0 <= args.expect_metal < 1 << BITS:
        parser.error(f"--expect-metal must be 0 to {(1 << BITS) - 1}")

    start = time.monotonic()
    try:
        lines, verdict, misses = judge(args.def_file, args.lef, args.max_gap, args.expect_metal)
    except (Miss, OSError) as error:
        print(f"revision: FAIL, {error}")
        return 1
    for line in lines:
        print(line)
    for miss in misses:
        print(f"revision: FAIL, {miss}")
    print(f"revision: {verdict} ({time.monotonic() - start:.1f} s)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
