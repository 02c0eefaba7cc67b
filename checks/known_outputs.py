#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

BENCH_TOP = "known_outputs_tb"
BENCH_LINE = re.compile(r"^(known outputs: .*|.*known outputs: .*)$", re.M)
BROKEN_PLUSARG = "+undriven_ready"
BROKEN_OUTPUT = "pcs_tx_valid"


class Failure(Exception):
    pass


def design_sources(path):
    design = json.loads(path.read_text())
    # paths in a design description count from the project's root, as sign-off reads them
    root = pathlib.Path.cwd()
    lines = [f"+incdir+{(root / folder).resolve()}" for folder in design.get("inc") or []]
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        lines += [f"+define+{name}={value}" for name, value in defines.items()]
    else:
        lines += [f"+define+{name}" for name in defines]
    lines += [str((root / name).resolve()) for name in design["files"]]
    return lines


def run(arguments, sources, plusargs, name):
    work = arguments.work / name
    work.mkdir(parents=True, exist_ok=True)
    files = work / "files.f"
    files.write_text("\n".join(sources + [str(arguments.bench.resolve())]) + "\n")
    command = arguments.simulator.format(files=shlex.quote(str(files.resolve())), top=BENCH_TOP,
                                         plusargs=" ".join(plusargs))
    log = work / "simulation.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout, cwd=work)
        except subprocess.TimeoutExpired:
            raise Failure(f"{name}: the simulation ran past {arguments.timeout} s, log in {log}")
    seconds = time.monotonic() - start
    text = log.read_text()
    lines = [line.strip() for line in BENCH_LINE.findall(text)]
    summary = [line for line in lines if re.search(r"known outputs: \d+ checks", line)]
    unknown = [line for line in lines if re.search(r"known outputs: \w+ is [01xz]+ at", line)]
    return {"status": result.returncode, "lines": lines, "summary": summary, "unknown": unknown,
            "passed": "known outputs: passed" in lines, "seconds": seconds, "log": log}


# pcs_tx_ready left undriven must make pcs_tx_valid unknown, and the run must say so
def self_test(arguments, sources):
    broken = run(arguments, sources, [BROKEN_PLUSARG], "self_test")
    named = [line for line in broken["unknown"] if line.startswith(f"known outputs: {BROKEN_OUTPUT} is")]
    print(f"self-test: with pcs_tx_ready undriven the run exits {broken['status']}, "
          f"{named[0] if named else 'no unknown ' + BROKEN_OUTPUT}")
    if not broken["summary"]:
        raise Failure(f"self-test: the run did not reach its end, see {broken['log']}")
    if broken["status"] == 0 or broken["passed"] or not named:
        raise Failure(f"self-test: the run missed the unknown {BROKEN_OUTPUT}, see {broken['log']}")
    print(f"self-test: passed, simulated in {broken['seconds']:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Four-state run in which no control output may be unknown after reset.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", type=pathlib.Path, help="design.json, for the RTL")
    source.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--cells-listing", type=pathlib.Path, help="file list of the cell models, for a netlist")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro or clock gate")
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--self-test", action="store_true", help="leave pcs_tx_ready undriven and expect a failure")
    arguments = parser.parse_args()

    start = time.monotonic()
    label = "RTL" if arguments.design else str(arguments.netlist)
    try:
        if arguments.design:
            sources = design_sources(arguments.design)
        else:
            if not arguments.netlist.is_file():
                raise Failure(f"no netlist {arguments.netlist}")
            if not arguments.cells_listing:
                raise Failure("a netlist needs --cells-listing")
            sources = arguments.cells_listing.read_text().splitlines() + [str(arguments.netlist.resolve())]
        for path in arguments.model:
            if not pathlib.Path(path).is_file():
                raise Failure(f"no model {path}")
        sources += [str(pathlib.Path(path).resolve()) for path in arguments.model]

        if arguments.self_test:
            self_test(arguments, sources)
        else:
            outcome = run(arguments, sources, [], "run")
            for line in outcome["lines"]:
                print(line)
            print(f"known outputs: {label} simulated in {outcome['seconds']:.1f} s, log in {outcome['log']}")
            if not outcome["summary"]:
                raise Failure(f"the simulation did not run the bench to its end (exit {outcome['status']}), see {outcome['log']}")
            if outcome["status"] != 0 or not outcome["passed"]:
                raise Failure(f"{label}: a control output is unknown after reset or the traffic failed (exit {outcome['status']})")
    except Failure as failure:
        print(f"known outputs: FAILED: {failure}", file=sys.stderr)
        return 1
    print(f"known outputs: {label} {'self-test' if arguments.self_test else 'check'} passed in {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
