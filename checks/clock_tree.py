#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import statistics
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# the Liberty of each corner, as make exports it
CORNER_LIBS = {"SS": "SLOW_LIBS", "TT": "TYPICAL_LIBS", "FF": "FAST_LIBS"}
SESSION = Path(__file__).with_name("clock_tree.tcl")
CELL_KINDS = [("buffer", r"^(BUF|HB)"), ("inverter", r"^INV"), ("clock gate", r"^ICG"), ("mux", r"MUX")]
KIND_ORDER = ["port", "buffer", "inverter", "clock gate", "mux", "other cell", "register", "macro"]

# self-test inputs
TIGHT_SLEW = 20
TIGHT_SKEW = 5.0
UNREADABLE_LINE = "set_max_transition -clock_path 80ps [all_clocks]"
CLOCK_PATH_LINE = re.compile(r"^[ \t]*set_max_transition\b[^\n]*-clock_path[^\n]*\n?", re.M)


def run_openroad(args, script, env, log, threads):
    with open(log, "w") as output:
        try:
            done = subprocess.run([args.openroad, "-threads", str(threads), "-no_init", "-exit", str(script)],
                                  env=env, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{Path(script).name} ran past {args.timeout} s, see {log}")
    if done.returncode:
        lines = Path(log).read_text().splitlines()
        reasons = [line.split("\t", 2)[2] for line in lines if line.startswith("result\tsdc_error\t")]
        reasons += [line for line in lines if line.startswith(("Error", "[ERROR"))]
        reason = f" ({'; '.join(reasons[:2])})" if reasons else ""
        raise RuntimeError(f"{Path(script).name} ended with {done.returncode}{reason}, see {log}")


def extract(args, env, folder):
    """Parasitics of the layout by the platform's rules, once for all corners."""
    spef = folder / "clock_tree.spef"
    script = folder / "extract.tcl"
    script.write_text(
        "foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }\n"
        "read_def $::env(CHECK_DEF)\n"
        "define_process_corner -ext_model_index 0 rules\n"
        "extract_parasitics -ext_model_file $::env(RCX_RULES)\n"
        f"write_spef {spef}\n")
    run_openroad(args, script, env, args.logs / "clock_tree_extract.log", args.threads)
    return spef


def session(args, env, label, corner, sdc, spef, threads):
    env = dict(env, CHECK_CORNER=corner, CHECK_SDC=str(sdc), CHECK_SPEF=str(spef),
               CHECK_LIBS=" ".join(os.environ[CORNER_LIBS[corner]].split() + os.environ["MACRO_LIBS"].split()))
    log = args.logs / f"clock_tree_{label}_{corner}.log"
    run_openroad(args, SESSION, env, log, threads)
    return [line.split("\t")[1:] for line in Path(log).read_text().splitlines() if line.startswith("result\t")]


def run_sessions(args, env, spef, sessions):
    """{(label, corner): results, or the error that stopped the session}, up to --threads sessions at a time."""
    parallel = max(1, min(args.threads, len(sessions)))
    threads = max(1, args.threads // parallel)
    with ThreadPoolExecutor(parallel) as pool:
        futures = {(label, corner): pool.submit(session, args, env, label, corner, sdc, spef, threads)
                   for label, corner, sdc in sessions}
    outcome = {}
    for key, future in futures.items():
        try:
            outcome[key] = future.result()
        except (RuntimeError, KeyError, OSError) as error:
            outcome[key] = error
    return outcome


def judge_latency(mode, corner, results, max_skew, max_latency, lines, unclocked):
    """Skew and latency rows and faults of one session; registers without a clock edge go to unclocked."""
    faults = []
    latencies = {}
    for fields in results:
        if fields[0] == "latency":
            clock, kind, pin, middle, early, late = fields[1:]
            latencies.setdefault(clock, {}).setdefault(kind, []).append((float(middle), float(early), float(late), pin))
        elif fields[0] == "unclocked":
            unclocked.setdefault((corner, fields[1], fields[2]), set()).add(mode)

    for clock, kinds in sorted(latencies.items()):
        registers = kinds.get("register", [])
        if not registers:
            faults.append(f"{mode} {corner}: {clock} reaches no register")
            continue
        middles = [entry[0] for entry in registers]
        mean = statistics.fmean(middles)
        skew = max(middles) - min(middles)
        spread = max(entry[2] for entry in registers) - min(entry[1] for entry in registers)
        macros = kinds.get("macro", [])
        offset = max((abs(entry[0] - mean) for entry in macros), default=0.0)
        lines.append(f"| {mode:5} | {corner} | {clock:7} | {len(registers):9} | {len(macros):6} | {min(middles):7.1f} "
                     f"| {mean:7.1f} | {max(middles):7.1f} | {skew:6.1f} | {spread:6.1f} | {offset:8.1f} |")
        if skew > max_skew:
            faults.append(f"{mode} {corner}: {clock} skew {skew:.1f} ps over {max_skew} ps")
        if max_latency is not None and max(middles) > max_latency:
            faults.append(f"{mode} {corner}: {clock} latency {max(middles):.1f} ps over {max_latency} ps")
        if macros and offset > max_skew:
            faults.append(f"{mode} {corner}: a {clock} macro clock pin lies {offset:.1f} ps from the registers' mean")
    return faults


def cell_kind(kind):
    if kind in KIND_ORDER:
        return kind
    return next((name for name, pattern in CELL_KINDS if re.search(pattern, kind)), "other cell")


def judge_slew(mode, corner, results):
    """Faults and the summary of the clock-path slew at every pin of the trees in one session."""
    faults = []
    limits = {}
    for fields in results:
        if fields[0] == "clock_limit":
            clock, edge, value = fields[1:]
            limits.setdefault(clock, {})[edge] = None if value == "none" else float(value)
    for clock, edges in sorted(limits.items()):
        absent = [edge for edge in ("rise", "fall") if edges.get(edge) is None]
        if absent:
            faults.append(f"{mode}: the constraints set no clock-path slew limit on {clock} for {' and '.join(absent)} "
                          f"(set_max_transition -clock_path)")

    pins = [fields[1:] for fields in results if fields[0] == "clock_pin"]
    if not pins:
        faults.append(f"{mode} {corner}: no clock-tree pin was read")
    kinds = {}
    unread = []
    over = []
    worst = None
    for pin, kind, clocks, *slews in pins:
        kinds[cell_kind(kind)] = kinds.get(cell_kind(kind), 0) + 1
        if "none" in slews:
            unread.append(pin)
            continue
        pin_over = None
        for edge, slew in zip(("rise", "fall"), map(float, slews)):
            bounds = [limits.get(clock, {}).get(edge) for clock in clocks.split(",")]
            bounds = [bound for bound in bounds if bound is not None]
            limit = min(bounds) if bounds else None
            if worst is None or slew > worst[0]:
                worst = (slew, pin)
            if limit is not None and slew > limit and (pin_over is None or slew > pin_over[0]):
                pin_over = (slew, pin, edge, limit)
        if pin_over:
            over.append(pin_over)
    over.sort(reverse=True)
    if unread:
        faults.append(f"{mode} {corner}: {len(unread)} clock-tree pins have no slew from the timer, such as {unread[0]}")
    if over:
        slew, pin, edge, limit = over[0]
        faults.append(f"{mode} {corner}: {len(over)} clock-tree pins over the clock-path slew limit of {limit:g} ps, "
                      f"worst {slew:.1f} ps ({edge}) at {pin}")
    untraced = [fields[1] for fields in results if fields[0] == "untraced"]
    if untraced:
        faults.append(f"{mode} {corner}: {len(untraced)} register clock pins lie on no clock tree, such as {untraced[0]}")

    values = sorted({value for edges in limits.values() for value in edges.values() if value is not None})
    limit_text = "none" if not values else "/".join(f"{value:g}" for value in values)
    summary = {"mode": mode, "corner": corner, "limit": limit_text, "pins": len(pins), "kinds": kinds,
               "worst": worst, "over": over}
    return faults, summary


def check(args, env, spef, modes, corners):
    """Faults and report lines of every mode at every corner."""
    sessions = [(mode, corner, sdc) for mode, sdc in modes for corner in corners]
    outcome = run_sessions(args, env, spef, sessions)
    rows = ["| mode  | corner | clock | registers | macros | min ps | mean ps | max ps | skew ps | OCV ps | macro ps |",
            "|---|---|---|---|---|---|---|---|---|---|---|"]
    summaries = []
    faults = []
    unclocked = {}
    for mode, sdc in modes:
        for corner in corners:
            results = outcome[(mode, corner)]
            if isinstance(results, Exception):
                faults.append(f"{mode} {corner}: the check could not run: {results}")
                continue
            faults += judge_latency(mode, corner, results, args.max_skew, args.max_latency, rows, unclocked)
            found, summary = judge_slew(mode, corner, results)
            faults += [fault for fault in found if fault not in faults]
            summaries.append(summary)

    # The timer passes no edge through a clock gate whose enable is held by case analysis (scan_en in
    # shift), so such registers are judged in the modes that reach them, and fail only if none does.
    held = {}
    for (corner, clock, pin), seen in unclocked.items():
        if len(seen) == len(modes):
            faults.append(f"{corner}: {pin} gets no {clock} edge in any mode")
        else:
            for mode in seen:
                held[(mode, corner)] = held.get((mode, corner), 0) + 1

    text = rows + ["", "| mode | corner | clock-path slew limit ps | clock-tree pins | worst slew ps | at pin | pins over |",
                   "|---|---|---|---|---|---|---|"]
    for summary in summaries:
        slew, pin = summary["worst"] or (float("nan"), "none")
        text.append(f"| {summary['mode']} | {summary['corner']} | {summary['limit']} | {summary['pins']} | {slew:.1f} "
                    f"| {pin} | {len(summary['over'])} |")
    for summary in summaries:
        text += [f"  {summary['mode']} {summary['corner']} over the limit: {pin} {slew:.1f} ps {edge}, limit {limit:g} ps"
                 for slew, pin, edge, limit in summary["over"][:10]]
    for mode, _ in modes:
        kinds = next((summary["kinds"] for summary in summaries if summary["mode"] == mode), {})
        if kinds:
            counts = ", ".join(f"{kinds[kind]} {kind}" for kind in KIND_ORDER if kind in kinds)
            text.append(f"In {mode} the trees hold these pins: {counts}.")
    if held:
        text.append("")
        text += [f"In {mode} at {corner}, {count} registers get no clock edge from the timer, behind clock gates that "
                 f"the mode's case analysis holds open; another mode measures them." for (mode, corner), count in sorted(held.items())]
    return faults, text


def copy_constraints(sdc, folder):
    """The mode's constraints and the files beside them, which it sources by its own folder."""
    folder.mkdir(parents=True)
    for path in Path(sdc).parent.glob("*.sdc"):
        shutil.copyfile(path, folder / path.name)
    return folder / Path(sdc).name


def self_test(args, env, spef, modes, corners, folder):
    """Copies of the first mode's constraints, and a tight skew limit, each failing for its own reason."""
    mode, sdc = modes[0]
    corner = corners[0]
    cases = {}

    tight = copy_constraints(sdc, folder / "tight")
    with open(tight, "a") as handle:
        handle.write(f"\nset_max_transition -clock_path {TIGHT_SLEW} [all_clocks]\n")
    cases["tight"] = (f"a later clock-path slew limit of {TIGHT_SLEW} ps", tight, args.max_skew,
                      f"over the clock-path slew limit of {TIGHT_SLEW} ps")

    missing = copy_constraints(sdc, folder / "missing")
    removed = 0
    for path in missing.parent.glob("*.sdc"):
        text, count = CLOCK_PATH_LINE.subn("", path.read_text())
        path.write_text(text)
        removed += count
    cases["missing"] = ("no clock-path slew limit", missing, args.max_skew, "set no clock-path slew limit on")

    unreadable = copy_constraints(sdc, folder / "unreadable")
    with open(unreadable, "a") as handle:
        handle.write(f"\n{UNREADABLE_LINE}\n")
    cases["unreadable"] = (f"the line {UNREADABLE_LINE}", unreadable, args.max_skew,
                           "cannot read the slew limit in: set_max_transition -clock_path 80ps")

    cases["skew"] = (f"a skew limit of {TIGHT_SKEW} ps", Path(sdc), TIGHT_SKEW, f"ps over {TIGHT_SKEW} ps")

    sessions = [(f"self_test_{name}", corner, case[1]) for name, case in cases.items()]
    outcome = run_sessions(args, env, spef, sessions)
    text = []
    misses = 0
    if removed == 0:
        text.append(f"SELF-TEST FAIL: {sdc} and the files beside it hold no set_max_transition -clock_path to remove")
        misses += 1
    for name, (label, path, max_skew, reason) in cases.items():
        results = outcome[(f"self_test_{name}", corner)]
        if isinstance(results, Exception):
            faults = [f"{mode} {corner}: the check could not run: {results}"]
        else:
            faults = judge_latency(mode, corner, results, max_skew, args.max_latency, [], {})
            faults += judge_slew(mode, corner, results)[0]
        expected = [fault for fault in faults if reason in fault]
        if expected:
            text.append(f"{label}: fails as it should ({expected[0]})")
        else:
            text += [f"  {fault}" for fault in faults]
            text.append(f"SELF-TEST FAIL: {label} does not fail with '{reason}'")
            misses += 1
    text.append("SELF-TEST FAIL" if misses else "SELF-TEST PASS")
    return misses, text


def main():
    parser = argparse.ArgumentParser(description="Skew, latency and clock-path slew of the routed clock trees.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", help="parasitics of the layout; extracted here when not given")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corner", action="append", choices=sorted(CORNER_LIBS), default=[])
    parser.add_argument("--max-skew", type=float, required=True, help="ps, between registers of one clock")
    parser.add_argument("--max-latency", type=float, help="ps, from the clock's source; not judged when not given")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4, help="in all, shared out over the sessions that run side by side")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds, for each session of the timer")
    parser.add_argument("--self-test", action="store_true",
                        help="judge copies of the first mode's constraints with a tight, a missing and an unreadable "
                             "clock-path slew limit, and a tight skew limit, at the first corner; each must fail")
    args = parser.parse_args()

    corners = args.corner or ["SS", "TT", "FF"]
    modes = [entry.split("=", 1) for entry in args.mode]
    args.logs.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, CHECK_DEF=args.def_path)
    parasitics = f"parasitics from {args.spef}" if args.spef else "parasitics extracted"
    with tempfile.TemporaryDirectory() as folder:
        try:
            spef = Path(args.spef) if args.spef else extract(args, env, Path(folder))
            if args.self_test:
                misses, text = self_test(args, env, spef, modes, corners, Path(folder))
                text = [f"Self-test of the clock check on {args.def_path}, {parasitics}, {modes[0][0]} at {corners[0]}.", ""] + text
            else:
                faults, text = check(args, env, spef, modes, corners)
                text = [f"Clock trees of {args.def_path}, {parasitics}.",
                        "Latency is the arrival midway between early and late, derates included. Skew is its spread over",
                        "the registers of a clock, OCV the spread from the earliest early to the latest late arrival, and",
                        "macro the largest distance of a macro clock pin from the registers' mean. The rise and fall",
                        "slews at every pin of the trees are judged against the clock-path limits of the mode's",
                        f"constraints. Limits: skew {args.max_skew} ps, latency "
                        f"{'none' if args.max_latency is None else str(args.max_latency) + ' ps'}.", ""] + text
                text += [""] + ([f"FAIL: {fault}" for fault in faults] or ["PASS"])
                misses = len(faults)
        except (RuntimeError, KeyError, OSError) as error:
            text = [f"FAIL: the check could not run: {error}"]
            misses = 1
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
