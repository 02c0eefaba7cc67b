#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# each case and the reason that it must fail for, or None where it must pass
SELF_TEST_CASES = [
    ("cells_good.def", None),
    ("cells_slvt_over.def", "SLVT share"),
    ("cells_no_components.def", "no COMPONENTS section"),
]


class Miss(Exception):
    pass


def components(path):
    text = Path(path).read_text()
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise Miss(f"no COMPONENTS section in {path}")
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", found.group(2), re.M)
    if len(entries) != int(found.group(1)):
        raise Miss(f"{path} declares {found.group(1)} components and {len(entries)} were read")
    return entries


def judge(path, slvt_limit, macro_prefixes):
    """Report lines of one layout; a miss raises Miss with its reason."""
    flavours = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    macros = 0
    unknown = []
    for name, master in components(path):
        if any(master.startswith(prefix) for prefix in macro_prefixes):
            macros += 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        found = FLAVOUR.search(master)
        if not found:
            unknown.append(master)
            continue
        flavours[found.group(1)] += 1

    if unknown:
        raise Miss(f"{len(unknown)} cells of no known flavour, such as {unknown[0]}")
    cells = sum(flavours.values())
    if cells == 0:
        raise Miss("no logic cells found")
    share = 100.0 * flavours["SL"] / cells
    lines = [f"{cells} placed logic cells, {macros} macros, {physical} tap, fill and decap cells",
             f"LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} ({share:.1f}%, at most {slvt_limit:g}%)"]
    if share > slvt_limit:
        raise Miss(f"SLVT share {share:.1f}% over its limit of {slvt_limit:g}% ({flavours['SL']} of {cells} logic cells)")
    return lines


def self_test(slvt_limit, macro_prefixes):
    faults = 0
    for name, reason in SELF_TEST_CASES:
        path = CASES / name
        try:
            lines = judge(path, slvt_limit, macro_prefixes)
            miss = None
        except (Miss, OSError) as error:
            miss = str(error)
        if reason is None and miss is None:
            print(f"cell targets: {name} passes ({lines[1]})")
        elif reason is None:
            print(f"cell targets: SELF-TEST FAIL, {name} misses ({miss})")
            faults += 1
        elif miss is not None and reason in miss:
            print(f"cell targets: {name} fails as it should ({miss})")
        else:
            print(f"cell targets: SELF-TEST FAIL, {name} does not fail with '{reason}' ({miss or 'it passes'})")
            faults += 1
    print("cell targets: SELF-TEST FAIL" if faults else "cell targets: SELF-TEST PASS")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="SLVT share and placed cell count of a layout")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--slvt-limit", type=float, default=32.0)
    parser.add_argument("--macro", action="append", default=["fakeram"])
    parser.add_argument("--self-test", action="store_true",
                        help="judge the cases in tests/cases, of which the bad ones must fail for their own reason")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.slvt_limit, args.macro)
    if not args.def_file:
        parser.error("a DEF or --self-test is needed")

    try:
        lines = judge(args.def_file, args.slvt_limit, args.macro)
    except (Miss, OSError) as error:
        print(f"cell targets: FAIL, {error}")
        return 1
    for line in lines:
        print(f"cell targets: {line}")
    print("cell targets: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
