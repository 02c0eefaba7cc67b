#!/usr/bin/env python3
import argparse
import math
import re
import sys
import time
from pathlib import Path

# spare kinds, by master without its flavour suffix
SPARE_KINDS = (
    "NAND2x1", "NOR2x1", "AOI21x1", "OAI21x1", "AOI22x1", "OAI22x1", "AO22x1", "XOR2x1",
    "INVx1", "INVx4", "BUFx2", "BUFx6f", "DFFHQNx1", "TIEHIx1", "TIELOx1",
)

DEFAULT_LIMIT = 32.0
SPARE_NAME = re.compile(r"^spare_c\d\d_\d+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("FILLER", "FILLERxp", "DECAP", "TAPCELL")
MACRO = "fakeram"
ROTATED = {"E", "W", "FE", "FW"}
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)(?:\s|$)")
PLACEMENT_KEYWORD = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\b")
BUCKET_UM = 10.0
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_LEF = CASES / "spares_cells.lef"

# each case, whether it must pass, and the text that its verdict or failure must hold
SELF_TEST_CASES = [
    ("spares_good.def", True, "largest distance 29.5 um (BUFx2), limit 32.0 um: pass"),
    ("spares_kind_missing.def", False, "no spare of kind TIELOx1"),
    ("spares_too_far.def", False, "nearest XOR2x1 spare is 83.3 um from it, over the limit"),
    ("spares_no_components.def", False, "no COMPONENTS section"),
    ("spares_unknown_master.def", False, "spare_c01_14 has master NAND3xp33_ASAP7_75t_R, not a spare kind"),
    ("spares_unplaced.def", False, "spare_c00_3 is not placed"),
    ("spares_none.def", False, "no spare cells"),
    ("spares_bad_line.def", False, "cannot parse component"),
    ("spares_bad_name.def", False, "spare_c1_2 is not named spare_cNN_N"),
    ("spares_lef_missing.def", False, "not in the LEFs"),
]


class Miss(Exception):
    pass


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            start = re.match(r"MACRO\s+(\S+)\s*$", line)
            if start:
                macro = start.group(1)
                continue
            if macro is None:
                continue
            size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
            elif re.match(rf"END\s+{re.escape(macro)}\s*$", line):
                macro = None
    if not sizes:
        raise Miss(f"no cell sizes in {' '.join(str(lef) for lef in lef_files) or 'no LEF given'}")
    return sizes


def read_components(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Miss(f"no UNITS DISTANCE MICRONS in {path}")
    found = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not found:
        raise Miss(f"no COMPONENTS section in {path}")

    body = re.sub(r"(^|\s)#[^\n]*", r"\1", found.group(2))
    entries = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 3 or fields[2].startswith("+"):
            raise Miss(f"cannot parse component '{' '.join(fields)[:100]}'")
        placed = PLACEMENT.search(statement)
        if placed:
            location = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
        elif PLACEMENT_KEYWORD.search(statement):
            raise Miss(f"cannot parse component '{' '.join(fields)[:100]}'")
        else:
            location = None
        entries.append((fields[1], fields[2], location))

    if len(entries) != int(found.group(1)):
        raise Miss(f"{path} declares {found.group(1)} components and {len(entries)} were read")
    return int(units.group(1)), entries


def centre(location, size, units):
    x, y, orientation = location
    width, height = size
    if orientation in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def farthest(cells, spares):
    """Cell farthest from its nearest spare, and that distance.

    Cells are grouped in buckets. A bucket whose bound (the distance from its
    bounding box to the best spare's farthest corner) cannot beat the current
    largest distance is skipped, so only a few buckets are searched cell by cell.
    """
    buckets = {}
    for cell in cells:
        key = (int(cell[1] // BUCKET_UM), int(cell[2] // BUCKET_UM))
        buckets.setdefault(key, []).append(cell)

    ranked = []
    for key, members in buckets.items():
        low_x = min(cell[1] for cell in members)
        high_x = max(cell[1] for cell in members)
        low_y = min(cell[2] for cell in members)
        high_y = max(cell[2] for cell in members)
        bound = min(max(abs(x - low_x), abs(x - high_x)) ** 2 + max(abs(y - low_y), abs(y - high_y)) ** 2
                    for x, y in spares)
        near = []
        for x, y in spares:
            dx = max(low_x - x, 0.0, x - high_x)
            dy = max(low_y - y, 0.0, y - high_y)
            if dx * dx + dy * dy <= bound:
                near.append((x, y))
        ranked.append((bound, key, members, near))
    ranked.sort(key=lambda entry: (-entry[0], entry[1]))

    worst = -1.0
    worst_cell = None
    for bound, key, members, near in ranked:
        if bound <= worst:
            break
        for cell in members:
            cx, cy = cell[1], cell[2]
            distance = min((cx - x) ** 2 + (cy - y) ** 2 for x, y in near)
            if distance > worst:
                worst = distance
                worst_cell = cell
    return math.sqrt(worst), worst_cell


def read_used(path):
    """Spares that a change has wired, from the 'used NAME KIND ...' lines of its patch report."""
    used = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "used":
            if len(words) < 3 or not SPARE_NAME.match(words[1]):
                raise Miss(f"cannot parse used spare line '{line[:80]}'")
            used.add(words[1])
    if not used:
        raise Miss(f"no used spare listed in {path}")
    return used


def judge(def_file, lef_files, limit, used=frozenset()):
    """Report lines, verdict and misses of one layout; a layout that cannot be read raises Miss. Used
    spares are logic cells like the rest; a limit of None only reports."""
    sizes = read_sizes(lef_files)
    units, entries = read_components(def_file)
    unknown = sorted(used - {name for name, _, _ in entries})
    if unknown:
        raise Miss(f"used spare {unknown[0]} is not in {def_file}")

    missing_masters = sorted({master for name, master, location in entries if master not in sizes})
    if missing_masters:
        more = f" and {len(missing_masters) - 3} more" if len(missing_masters) > 3 else ""
        raise Miss(f"masters not in the LEFs: {', '.join(missing_masters[:3])}{more}")

    # classify components
    spares = {kind: [] for kind in SPARE_KINDS}
    clusters = set()
    cells = []
    for name, master, location in entries:
        if name.startswith("spare_") and name not in used:
            if not SPARE_NAME.match(name):
                raise Miss(f"component {name} is not named spare_cNN_N")
            kind = FLAVOUR.sub("", master)
            if kind not in spares:
                raise Miss(f"{name} has master {master}, not a spare kind")
            if location is None:
                raise Miss(f"{name} is not placed")
            x, y = centre(location, sizes[master], units)
            spares[kind].append((x, y))
            clusters.add(name.split("_")[1])
            continue
        if master.startswith(MACRO) or master.startswith(PHYSICAL):
            continue
        if location is None:
            raise Miss(f"standard cell {name} is not placed")
        x, y = centre(location, sizes[master], units)
        cells.append((name, x, y))

    spare_count = sum(len(points) for points in spares.values())
    if spare_count == 0:
        raise Miss(f"no spare cells (spare_cNN_N) among {len(entries)} components")
    if not cells:
        raise Miss("no standard cells to measure")

    # largest distance per kind
    lines = [f"{'kind':<10} {'spares':>6} {'largest um':>10}  {'cell at that distance':<40} centre um"]
    misses = []
    largest = (-1.0, None)
    for kind in SPARE_KINDS:
        if not spares[kind]:
            lines.append(f"{kind:<10} {0:>6} {'-':>10}  -")
            misses.append(f"no spare of kind {kind}")
            continue
        distance, cell = farthest(cells, spares[kind])
        lines.append(f"{kind:<10} {len(spares[kind]):>6} {distance:>10.1f}  {cell[0]:<40} ({cell[1]:.2f}, {cell[2]:.2f})")
        if limit is not None and distance > limit:
            misses.append(f"{cell[0]} at ({cell[1]:.2f}, {cell[2]:.2f}) um: nearest {kind} spare is "
                          f"{distance:.1f} um from it, over the limit of {limit:.1f} um")
        if distance > largest[0]:
            largest = (distance, kind)

    kinds = sum(1 for points in spares.values() if points)
    placed_cells = len(cells) + spare_count
    lines.append(f"{len(cells)} standard cells measured; {spare_count} spares in {len(clusters)} clusters, "
                 f"{100.0 * spare_count / placed_cells:.2f}% of {placed_cells} placed cells (taps, fillers, decaps and macros besides)")
    free = f" free of {spare_count + len(used)}, {len(used)} used" if used else ""
    bound = f"limit {limit:.1f} um" if limit is not None else "no limit, reported only"
    verdict = (f"{kinds} kinds, {spare_count} spares{free}, largest distance {largest[0]:.1f} um ({largest[1]}), "
               f"{bound}: {'FAIL' if misses else 'pass'}")
    return lines, verdict, misses


def self_test(lef_files):
    faults = 0
    lefs = lef_files or [CASE_LEF]
    for name, must_pass, text in SELF_TEST_CASES:
        try:
            lines, verdict, misses = judge(CASES / name, lefs, DEFAULT_LIMIT)
            outcome = "; ".join(misses) if misses else verdict
        except (Miss, OSError) as error:
            misses = [str(error)]
            outcome = str(error)
        passed = not misses
        if passed == must_pass and text in outcome:
            print(f"spares: {name} {'passes' if passed else 'fails'} as it should ({outcome})")
        else:
            print(f"spares: SELF-TEST FAIL, {name} should {'pass' if must_pass else 'fail'} with '{text}' ({outcome})")
            faults += 1
    # a used list that names a spare the layout lacks
    try:
        judge(CASES / "spares_good.def", lefs, DEFAULT_LIMIT, frozenset({"spare_c99_1"}))
        print("spares: SELF-TEST FAIL, a used spare missing from the layout was not found")
        faults += 1
    except Miss as miss:
        print(f"spares: a used list with a missing spare fails as it should ({miss})")
    print("spares: SELF-TEST FAIL" if faults else "spares: SELF-TEST PASS")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="largest distance from a standard cell to the nearest spare of each kind")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--lef", action="extend", nargs="+", default=[], help="cell and macro LEFs")
    parser.add_argument("--limit", type=float, default=DEFAULT_LIMIT, help="largest distance allowed, um")
    parser.add_argument("--used", help="patch report whose 'used' lines name the spares that are wired")
    parser.add_argument("--report-only", action="store_true", help="state the distances and judge no limit")
    parser.add_argument("--self-test", action="store_true",
                        help="judge the cases in tests/cases, on spares_cells.lef unless --lef is given; each bad case must fail for its own reason")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.lef)
    if not args.def_file:
        parser.error("a DEF or --self-test is needed")
    if not args.lef:
        parser.error("--lef is needed")

    start = time.monotonic()
    try:
        used = read_used(args.used) if args.used else frozenset()
        lines, verdict, misses = judge(args.def_file, args.lef, None if args.report_only else args.limit, used)
    except (Miss, OSError) as error:
        print(f"spares: FAIL, {error}")
        return 1
    for line in lines:
        print(line)
    for miss in misses:
        print(f"spares: FAIL, {miss}")
    print(f"spares: {verdict} ({time.monotonic() - start:.1f} s)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
