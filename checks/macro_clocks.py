#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

MONITOR_PREFIX = "macro clocks:"
SUMMARY = re.compile(r"^macro clocks: summary macro=(\w+) judged=([01]) cycles=(\d+) edges=(\d+) reads=(\d+) "
                     r"writes=(\d+) wasted=(\d+) lost=(\d+) extra=(\d+) stray=(\d+) unknown=(\d+) in (.+)$")
VIOLATION = re.compile(r"^macro clocks: (wasted edge|lost access|extra edge|stray edge|unknown enable|unknown clock) "
                       r"at ([\d.]+) ns \(cycle (-?\d+), (.*)\): (.*) in (.+)$")
VIOLATION_COUNTS = ("wasted", "lost", "extra", "stray", "unknown")
SIMULATOR_ERROR = re.compile(r"(^|[\s:])(error|fatal)\b", re.I)
BENCH_PASS = "BENCH PASS"
BENCH_FAIL = re.compile(r"^BENCH FAIL\b")
MONITOR_INSTANCE = "u_clock_monitor"

# the self-test delays the gate enable of this script RAM instance by one clk cycle
LATE_INSTANCE = "u_script_ram"
LATE_MODULE = "sram_256x64"


class Failure(Exception):
    pass


def resolved(root, names):
    return [str((root / name).resolve()) for name in names]


def include_lines(root, folders):
    return [f"+incdir+{(root / folder).resolve()}" for folder in folders or []]


def define_lines(defines):
    defines = defines or {}
    if isinstance(defines, dict):
        return [f"+define+{name}={value}" for name, value in defines.items()]
    return [f"+define+{name}" for name in defines]


def unique(lines):
    seen = set()
    kept = []
    for line in lines:
        if line not in seen:
            seen.add(line)
            kept.append(line)
    return kept


def instance_name(path):
    name = re.sub(r"[\\\s]", "", path)
    name = re.sub(rf"\.{MONITOR_INSTANCE}$", "", name)
    return re.sub(r"^rtx_port_tb\.dut\.", "", name)


def run_name(plusargs):
    words = [word.lstrip("+").replace("test=", "") for word in plusargs.split()]
    return "_".join(re.sub(r"\W", "", word) for word in words)


def read_log(text):
    summaries = {}
    violations = []
    problems = []
    errors = []
    bench_pass = 0
    bench_fail = []
    for line in text.splitlines():
        line = line.rstrip()
        if line.startswith(MONITOR_PREFIX):
            summary = SUMMARY.match(line)
            violation = VIOLATION.match(line)
            if summary:
                fields = summary.groups()
                name = instance_name(fields[-1])
                if name in summaries:
                    problems.append(f"two summaries of {name}")
                summaries[name] = {"macro": fields[0], "judged": fields[1] == "1",
                                   **dict(zip(("cycles", "edges", "reads", "writes") + VIOLATION_COUNTS,
                                              map(int, fields[2:-1])))}
            elif violation:
                kind, at, cycle, step, what, path = violation.groups()
                violations.append({"kind": kind, "ns": float(at), "cycle": int(cycle), "step": step, "what": what,
                                   "instance": instance_name(path)})
            else:
                problems.append(f"unparsed line: {line}")
        elif MONITOR_PREFIX in line:
            problems.append(f"unparsed line: {line}")
        elif line == BENCH_PASS:
            bench_pass += 1
        elif BENCH_FAIL.match(line):
            bench_fail.append(line)
        elif SIMULATOR_ERROR.search(line):
            errors.append(line)
    return {"summaries": summaries, "violations": violations, "problems": problems, "errors": errors,
            "bench_pass": bench_pass, "bench_fail": bench_fail}


def simulate(arguments, sources, plusargs, work):
    work.mkdir(parents=True, exist_ok=True)
    files = work / "files.f"
    files.write_text("\n".join(sources) + "\n")
    # the core clock's period goes last, as the sign-off command adds it to every run
    command = arguments.simulator.format(files=shlex.quote(str(files.resolve())), top=arguments.bench_top,
                                         plusargs=f"{plusargs} +period_ns={arguments.period_ns}")
    log = work / "simulation.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout, cwd=work)
        except subprocess.TimeoutExpired:
            raise Failure(f"{plusargs}: the simulation ran past {arguments.timeout} s, log in {log}")
    outcome = read_log(log.read_text())
    outcome.update({"status": result.returncode, "log": log, "seconds": time.monotonic() - start,
                    "plusargs": plusargs})
    outcome["bench_passed"] = result.returncode == 0 and outcome["bench_pass"] == 1 and not outcome["bench_fail"]
    return outcome


# a run must end in its bench's verdict with every macro monitored; the gating itself is judged apart
def run_problems(outcome, expected):
    where = f"{outcome['plusargs']}: "
    problems = [where + problem for problem in outcome["problems"]]
    problems += [where + f"simulator: {line}" for line in outcome["errors"]]
    summaries = outcome["summaries"]
    if not summaries:
        problems.append(where + f"no monitor summary, the run did not end (exit {outcome['status']}), see {outcome['log']}")
    for macro, count in expected.items():
        found = sum(1 for summary in summaries.values() if summary["macro"] == macro)
        if found != count:
            problems.append(where + f"{found} instances of {macro} monitored, expected {count}")
    for macro in sorted({summary["macro"] for summary in summaries.values()} - set(expected)):
        problems.append(where + f"monitored macro {macro} is not expected")
    for name, summary in sorted(summaries.items()):
        if not summary["judged"] or summary["cycles"] == 0:
            problems.append(where + f"{name} was never judged, the bench's reset did not end")
    return problems


def gating_problems(outcome):
    where = f"{outcome['plusargs']}: "
    problems = []
    for violation in outcome["violations"]:
        problems.append(where + f"{violation['kind']} at {violation['instance']} at {violation['ns']:.3f} ns "
                        f"(cycle {violation['cycle']}, {violation['step']}): {violation['what']}")
    for name, summary in sorted(outcome["summaries"].items()):
        counts = ", ".join(f"{summary[kind]} {kind}" for kind in VIOLATION_COUNTS if summary[kind])
        if counts:
            problems.append(where + f"{name}: {counts}")
        elif summary["edges"] != summary["reads"] + summary["writes"]:
            problems.append(where + f"{name}: {summary['edges']} clock edges for "
                            f"{summary['reads'] + summary['writes']} accesses")
    return problems


def bench_problems(outcome):
    where = f"{outcome['plusargs']}: "
    problems = [where + line for line in outcome["bench_fail"][:10]]
    if outcome["status"] != 0:
        problems.append(where + f"the simulator exited {outcome['status']}, see {outcome['log']}")
    if outcome["bench_pass"] != 1 or outcome["bench_fail"]:
        problems.append(where + f"the bench did not end in {BENCH_PASS}, see {outcome['log']}")
    return problems


def rate_table(outcome):
    rows = [("instance", "macro", "clk cycles", "clock edges", "reads", "writes", "edges per cycle")]
    for name, summary in sorted(outcome["summaries"].items()):
        rate = summary["edges"] / summary["cycles"] if summary["cycles"] else 0.0
        rows.append((name, summary["macro"], str(summary["cycles"]), str(summary["edges"]), str(summary["reads"]),
                     str(summary["writes"]), f"{rate:.4f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for index, row in enumerate(rows):
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
        cells += [cell.rjust(width) for cell, width in zip(row[2:], widths[2:])]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def write_report(path, label, outcomes, rates_run):
    lines = [f"macro clock gating of {label}", ""]
    for outcome in outcomes:
        verdict = "gating clean" if not gating_problems(outcome) else "gating FAILED"
        bench = BENCH_PASS if outcome["bench_passed"] else "bench failed"
        lines.append(f"{outcome['plusargs']}: {verdict}, {bench}, {len(outcome['summaries'])} macros, "
                     f"{outcome['seconds']:.1f} s")
    rates = next((outcome for outcome in outcomes if outcome["plusargs"] == rates_run), None)
    if rates:
        lines += ["", f"access rates over the whole run {rates_run}", ""] + rate_table(rates)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return lines


def bench_setup(arguments):
    design = json.loads(arguments.design.read_text())
    # paths in a design description count from the project's root, as sign-off reads them
    root = pathlib.Path.cwd()
    bench = design.get("bench") or {}
    if not bench.get("files") or not bench.get("top"):
        raise Failure(f"{arguments.design} names no bench")
    arguments.bench_top = bench["top"]
    clocks = design.get("clocks") or []
    if not clocks or not clocks[0].get("period_ns"):
        raise Failure(f"{arguments.design} gives no period for its first clock")
    arguments.period_ns = clocks[0]["period_ns"]
    for plusargs in arguments.run:
        if plusargs not in (bench.get("plusargs") or []):
            raise Failure(f"the run '{plusargs}' is not a run of the bench in {arguments.design}")
    if arguments.rates_run not in arguments.run:
        raise Failure(f"the rates come from '{arguments.rates_run}', which is not among the runs")
    bench_lines = include_lines(root, bench.get("inc")) + resolved(root, bench["files"])
    return design, root, bench_lines


def design_lines(design, root, files=None):
    return include_lines(root, design.get("inc")) + define_lines(design.get("defines")) + (files or resolved(root, design["files"]))


def check_models(paths):
    for path in paths:
        if not pathlib.Path(path).is_file():
            raise Failure(f"no model {path}")
    return [str(pathlib.Path(path).resolve()) for path in paths]


def run_all(arguments, sources, work):
    return [simulate(arguments, sources, plusargs, work / run_name(plusargs)) for plusargs in arguments.run]


def check(arguments, sources, label):
    outcomes = run_all(arguments, sources, arguments.work)
    report = arguments.report or arguments.work / "report.txt"
    for line in write_report(report, label, outcomes, arguments.rates_run):
        print(f"{MONITOR_PREFIX} {line}" if line else MONITOR_PREFIX)
    print(f"{MONITOR_PREFIX} report in {report}")
    problems = []
    for outcome in outcomes:
        problems += run_problems(outcome, arguments.expect)
        problems += gating_problems(outcome)
        problems += bench_problems(outcome)
    if problems:
        raise Failure(f"{label}:\n  " + "\n  ".join(problems))


def late_copy(design, root, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name in design["files"]:
        source = root / name
        target = folder / source.name
        shutil.copyfile(source, target)
        files.append(target)
    wrapper = folder / f"{LATE_MODULE}.sv"
    top = folder / f"{design['top']}.sv"
    if not wrapper.is_file() or not top.is_file():
        raise Failure(f"self-test: the design has no {wrapper.name} or {top.name}")

    def replace_once(text, old, new, where):
        if text.count(old) != 1:
            raise Failure(f"self-test: '{old.strip()}' is not found exactly once in {where}")
        return text.replace(old, new)

    text = wrapper.read_text()
    text = replace_once(text, f"module {LATE_MODULE} (", f"module {LATE_MODULE}_late (", wrapper.name)
    text = replace_once(text, "  clock_gate u_clock_gate (",
                        "  logic late_enable;\n\n  always_ff @(posedge clk)\n    late_enable <= enable;\n\n"
                        "  clock_gate u_clock_gate (", wrapper.name)
    text = re.sub(r"(\.enable\s*)\(enable\)(,\s*\.test_enable)", r"\1(late_enable)\2", text, count=1)
    if "(late_enable)" not in text:
        raise Failure(f"self-test: the clock gate's enable is not found in {wrapper.name}")
    late = folder / f"{LATE_MODULE}_late.sv"
    late.write_text(text)
    files.insert(files.index(wrapper) + 1, late)
    top.write_text(replace_once(top.read_text(), f"{LATE_MODULE} {LATE_INSTANCE} (",
                                f"{LATE_MODULE}_late {LATE_INSTANCE} (", top.name))
    return [str(path.resolve()) for path in files]


def self_test(arguments, design, root, bench_lines, models):
    work = arguments.work / "self_test"

    # unchanged RTL
    sources = unique(design_lines(design, root) + bench_lines + models + [str(arguments.monitor.resolve())])
    clean = simulate(arguments, sources, arguments.rates_run, work / "unchanged" / run_name(arguments.rates_run))
    problems = run_problems(clean, arguments.expect) + gating_problems(clean) + bench_problems(clean)
    if problems:
        raise Failure("self-test: the unchanged RTL fails:\n  " + "\n  ".join(problems))
    print(f"{MONITOR_PREFIX} self-test: unchanged RTL passes {arguments.rates_run}, "
          f"{len(clean['summaries'])} macros clean, {BENCH_PASS}")

    # late gate enable at one instance
    files = late_copy(design, root, work / "late_rtl")
    sources = unique(design_lines(design, root, files) + bench_lines + models + [str(arguments.monitor.resolve())])
    outcomes = run_all(arguments, sources, work / "late")
    failed = []
    for outcome in outcomes:
        problems = run_problems(outcome, arguments.expect)
        if problems:
            raise Failure("self-test: a run of the late copy did not complete:\n  " + "\n  ".join(problems))
        hits = [violation for violation in outcome["violations"]
                if violation["kind"] in ("lost access", "wasted edge")]
        named = sorted({violation["instance"] for violation in hits})
        others = sorted(name for name, summary in outcome["summaries"].items()
                        if any(summary[kind] for kind in VIOLATION_COUNTS) and not name.endswith(LATE_INSTANCE + ".u_macro"))
        late = [summary for name, summary in outcome["summaries"].items() if name.endswith(LATE_INSTANCE + ".u_macro")]
        if len(late) != 1:
            raise Failure(f"self-test: {outcome['plusargs']}: no summary of {LATE_INSTANCE}")
        counts = ", ".join(f"{late[0][kind]} {kind}" for kind in VIOLATION_COUNTS if late[0][kind])
        print(f"{MONITOR_PREFIX} self-test: late {LATE_INSTANCE} in {outcome['plusargs']}: {counts or 'no violation'}")
        for violation in hits[:2]:
            print(f"{MONITOR_PREFIX} self-test:   {violation['kind']} at {violation['instance']} at "
                  f"{violation['ns']:.3f} ns (cycle {violation['cycle']}, {violation['step']})")
        bench = BENCH_PASS if outcome["bench_passed"] else (outcome["bench_fail"][0] if outcome["bench_fail"]
                                                             else f"no {BENCH_PASS}, exit {outcome['status']}")
        print(f"{MONITOR_PREFIX} self-test: the bench on the late copy in {outcome['plusargs']}: {bench}")
        if not hits or any(not name.endswith(LATE_INSTANCE + ".u_macro") for name in named) or others:
            failed.append(f"{outcome['plusargs']}: messages at {named or 'no instance'}, violations also at {others or 'none'}")
    if failed:
        raise Failure("self-test: the check missed the late enable or blamed another macro:\n  " + "\n  ".join(failed))


def main():
    parser = argparse.ArgumentParser(description="Bench runs with a monitor at every macro clock pin.")
    parser.add_argument("--design", required=True, type=pathlib.Path, help="design.json, for the bench and the RTL")
    parser.add_argument("--netlist", type=pathlib.Path, help="netlist in place of the RTL")
    parser.add_argument("--cells-listing", type=pathlib.Path, help="file list of the cell models, for a netlist")
    parser.add_argument("--model", action="append", default=[], help="behavioural model of a macro, clock gate or tie")
    parser.add_argument("--monitor", required=True, type=pathlib.Path)
    parser.add_argument("--run", action="append", required=True, help="plusargs of one run of the bench")
    parser.add_argument("--rates-run", default="+test=workload", help="the run whose access rates are reported")
    parser.add_argument("--expect", action="append", required=True, help="MACRO=COUNT of monitored instances")
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path, help="rate table, by default report.txt in the work folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    parser.add_argument("--self-test", action="store_true", help="delay one gate enable in a copy of the RTL")
    arguments = parser.parse_args()

    start = time.monotonic()
    label = "RTL" if not arguments.netlist else str(arguments.netlist)
    try:
        expected = {}
        for item in arguments.expect:
            macro, _, count = item.partition("=")
            if not count.isdigit():
                raise Failure(f"--expect {item} is not MACRO=COUNT")
            expected[macro] = int(count)
        arguments.expect = expected
        if not arguments.monitor.is_file():
            raise Failure(f"no monitor {arguments.monitor}")
        design, root, bench_lines = bench_setup(arguments)
        models = check_models(arguments.model)

        if arguments.self_test:
            if arguments.netlist:
                raise Failure("the self-test runs on the RTL")
            self_test(arguments, design, root, bench_lines, models)
        else:
            if arguments.netlist:
                if not arguments.netlist.is_file():
                    raise Failure(f"no netlist {arguments.netlist}")
                if not arguments.cells_listing or not arguments.cells_listing.is_file():
                    raise Failure("a netlist needs --cells-listing")
                design_part = arguments.cells_listing.read_text().split() + [str(arguments.netlist.resolve())]
            else:
                design_part = design_lines(design, root)
            sources = unique(design_part + bench_lines + models + [str(arguments.monitor.resolve())])
            check(arguments, sources, label)
    except Failure as failure:
        print(f"{MONITOR_PREFIX} FAILED: {failure}", file=sys.stderr)
        return 1
    kind = "self-test" if arguments.self_test else "check"
    print(f"{MONITOR_PREFIX} {label} {kind} passed in {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
