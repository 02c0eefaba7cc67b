#!/usr/bin/env python3
"""The bench's capture run over periods and seeds, beside the sign-off run (Test plan, Capture port).

Four sets of short runs of +test=capture on the RTL, each with its expectation:

  aimed      the checkout's RTL and bench at every period and seed given: every run passes
  unaimed    the bench with no aimed trial after the nine (EIGHTH_BEAT_EXTRA_TRIALS = 0), at the first
             period and seed given: the run fails the bench's check that offsets -1 and 0 were reached
  fault      the RTL with capture_full registered one cycle late into STATUS, at each period of
             --fault-periods with the first seed: the run fails, on STATUS checks and on no check of the
             bench's own (a message with 'bench:')
  reference  rtl/ and the model of --reference (a commit, read with git) with the checkout's tests file,
             at 1.0 ns with every seed given: every run passes

The unaimed and fault copies are made by replacing one exact text, which must occur once. The report
lists each run with its verdict, the offsets that the eighth-beat trials reached and the aimed trials.
"""
import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

BENCH_TOP = "rtx_port_tb"
TESTS_FILE = "rtx_port_tests.svh"
MODEL_FILE = "tb/rtx_port_model.sv"
AIMING_TEXT = "localparam int EIGHTH_BEAT_EXTRA_TRIALS = 8;"
UNAIMED_TEXT = "localparam int EIGHTH_BEAT_EXTRA_TRIALS = 0;"
FAULT_FILE = "rtl/csr.sv"
FAULT_ANCHOR = "  // read select\n  always_comb begin\n"
FAULT_LOGIC = ("  // planted fault: capture_full one cycle late in STATUS\n  logic capture_full_late;\n"
               "  always_ff @(posedge clk) capture_full_late <= capture_full;\n\n")
FAULT_USE = ("2'd0, capture_full, window_empty,", "2'd0, capture_full_late, window_empty,")
PLACEMENT_STEP = "capture_full eighth beat around the sampled cycle"
PLACEMENT_CHECK = "bench: the eighth beat was never admitted in the cycle before the sampled cycle or in it"

VERDICT = re.compile(r"^BENCH (PASS|FAIL)(.*)$", re.M)
FAILURE = re.compile(r"^BENCH FAIL (?!\d+ checks failed)(.*?)(?: \(cycle \d+\))?$", re.M)
OFFSETS = re.compile(r"^eighth capture beat admitted at((?: -?\d+)*) cycles from the sampled cycle$", re.M)
AIMED = re.compile(r"^eighth capture beat: (\d+) aimed trials after the nine, of at most (\d+)$", re.M)


class Failure(Exception):
    pass


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise Failure(f"{where}: the text to replace occurs {count} times, expected once: {old.strip()!r}")
    return text.replace(old, new)


def sources(design, tree, models):
    """The file list of the bench on the RTL, with paths counted from the tree's root."""
    lines = [f"+incdir+{tree / folder}" for folder in design["bench"].get("inc") or []]
    lines += [str(tree / name) for name in design["files"] + design["bench"]["files"]]
    lines += [str(model.resolve()) for model in models]
    return lines


def copy_tree(root, work, name):
    target = work / "trees" / name
    if target.exists():
        shutil.rmtree(target)
    (target / "rtl").parent.mkdir(parents=True, exist_ok=True)
    shutil.copytree(root / "rtl", target / "rtl")
    shutil.copytree(root / "tb", target / "tb")
    return target


def reference_tree(commit, root, work):
    target = work / "trees" / "reference"
    if target.exists():
        shutil.rmtree(target)
    listing = subprocess.run(["git", "-C", str(root), "ls-tree", "-r", "--name-only", commit, "rtl", "tb"],
                             capture_output=True, text=True)
    if listing.returncode != 0 or not listing.stdout.strip():
        raise Failure(f"git cannot list rtl/ and tb/ at {commit}: {listing.stderr.strip()}")
    for name in listing.stdout.split() + ["design.json"]:
        content = subprocess.run(["git", "-C", str(root), "show", f"{commit}:{name}"], capture_output=True)
        if content.returncode != 0:
            raise Failure(f"git cannot read {name} at {commit}")
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        (target / name).write_bytes(content.stdout)
    # the reference keeps its own RTL and model; the tests file is the checkout's
    shutil.copy(root / "tb" / TESTS_FILE, target / "tb" / TESTS_FILE)
    return target


def parse(text):
    verdicts = VERDICT.findall(text)
    if not verdicts:
        return {"verdict": "none", "failures": [], "offsets": None, "aimed": None}
    offsets = OFFSETS.findall(text)
    aimed = AIMED.findall(text)
    return {"verdict": verdicts[-1][0].lower(), "failures": FAILURE.findall(text),
            "offsets": offsets[-1].split() if offsets else None,
            "aimed": f"{aimed[-1][0]} of {aimed[-1][1]}" if aimed else None}


def simulate(arguments, tree, name, period, seed):
    # a reference tree runs the file list of its own design description
    if tree is not None and (tree / "design.json").exists():
        design = json.loads((tree / "design.json").read_text())
    else:
        design = arguments.design_description
    work = arguments.work / "runs" / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    files = work / "files.f"
    files.write_text("\n".join(sources(design, tree or arguments.root, arguments.model)) + "\n")
    plusargs = f"+test=capture +period_ns={period} +seed={seed}"
    command = arguments.simulator.format(files=shlex.quote(str(files.resolve())), top=BENCH_TOP, plusargs=plusargs)
    log = work / "simulation.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout, cwd=work)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    outcome = parse(log.read_text())
    outcome.update({"name": name, "period": period, "seed": seed, "status": status,
                    "seconds": time.monotonic() - start, "log": str(log)})
    return outcome


def judge(kind, outcome):
    """The reason why a run missed its expectation, or None."""
    if outcome["status"] == "timeout":
        return f"ran past the time-out, log in {outcome['log']}"
    if outcome["verdict"] == "none":
        return f"no BENCH verdict line (exit {outcome['status']}), log in {outcome['log']}"
    if kind in ("aimed", "reference"):
        if outcome["verdict"] != "pass" or outcome["status"] != 0:
            return f"expected BENCH PASS: {'; '.join(outcome['failures'][:3]) or 'exit ' + str(outcome['status'])}"
        if outcome["offsets"] is None or "-1" not in outcome["offsets"] or "0" not in outcome["offsets"]:
            return "passed without the offsets line or without -1 and 0 in it"
        return None
    if outcome["verdict"] != "fail":
        return "expected BENCH FAIL, the run passed"
    if kind == "unaimed":
        if not any(line.startswith(PLACEMENT_STEP + ": " + PLACEMENT_CHECK) for line in outcome["failures"]):
            return "failed, but not on the bench's check that offsets -1 and 0 were reached"
        return None
    # fault
    own = [line for line in outcome["failures"] if ": bench: " in line]
    if own:
        return f"failed on a check of the bench's own: {own[0]}"
    if not any(": STATUS capture_full" in line for line in outcome["failures"]):
        return "failed, but on no STATUS capture_full check"
    return None


def row(kind, outcome, reason):
    offsets = " ".join(outcome["offsets"]) if outcome["offsets"] is not None else "-"
    first = outcome["failures"][0] if outcome["failures"] else ""
    placement = sum(line.startswith(PLACEMENT_STEP + ": ") for line in outcome["failures"])
    return (f"{kind:9} {outcome['period']:>5} {outcome['seed']:>4}  BENCH {outcome['verdict'].upper():4}  "
            f"{len(outcome['failures']):>3} failed  aimed {outcome['aimed'] or '-':7}  offsets {offsets:28}  "
            f"{'as expected' if reason is None else 'MISS: ' + reason}"
            + (f"\n{'':22}first failure: {first}" if kind in ("unaimed", "fault") and first else "")
            + (f"\n{'':22}failures in the eighth-beat trials: {placement}" if kind == "fault" else ""))


def self_test():
    """The judgement on written logs: each bad case must be refused, each good one taken."""
    good = ("eighth capture beat admitted at -5 -4 -3 -2 -1 0 1 2 3 cycles from the sampled cycle\n"
            "eighth capture beat: 2 aimed trials after the nine, of at most 8\nBENCH PASS\n")
    unaimed = (f"BENCH FAIL {PLACEMENT_STEP}: {PLACEMENT_CHECK} (cycle 25934)\n"
               "eighth capture beat admitted at -5 -4 -3 -2 0 1 2 3 cycles from the sampled cycle\n"
               "eighth capture beat: 0 aimed trials after the nine, of at most 0\nBENCH FAIL 1 checks failed\n")
    fault = (f"BENCH FAIL {PLACEMENT_STEP}: STATUS capture_full 0 with the eighth beat admitted -1 cycles from "
             "the sampled cycle, expected 1 (cycle 26256)\nBENCH FAIL 1 checks failed\n")
    cases = [
        ("aimed", good, True, "a passing run"),
        ("aimed", good.replace(" -1 0", " 0"), False, "a pass without -1 among the offsets"),
        ("aimed", good.replace("BENCH PASS\n", ""), False, "a log without a verdict line"),
        ("aimed", unaimed, False, "a failing run"),
        ("unaimed", unaimed, True, "the placement check failing"),
        ("unaimed", good, False, "a passing run"),
        ("unaimed", fault, False, "a failure on another check"),
        ("fault", fault, True, "a STATUS failure"),
        ("fault", unaimed, False, "a failure of the bench's own"),
        ("fault", fault + unaimed, False, "a STATUS failure beside one of the bench's own"),
        ("fault", good, False, "a passing run"),
    ]
    missed = 0
    for kind, text, taken, what in cases:
        outcome = parse(text)
        outcome.update({"status": 0 if outcome["verdict"] == "pass" else 1, "log": "(written case)"})
        reason = judge(kind, outcome)
        right = (reason is None) == taken
        missed += not right
        print(f"self-test {kind:9} {what}: {'taken' if reason is None else 'refused (' + reason + ')'}"
              f"{'' if right else '  WRONG'}")
    if missed:
        raise Failure(f"{missed} of {len(cases)} written cases judged wrongly")
    print(f"capture runs: self-test passed, {len(cases)} of {len(cases)} written cases judged as expected")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--model", type=pathlib.Path, action="append", default=[],
                        help="a cell or macro model that the RTL needs beside the bench's files")
    parser.add_argument("--simulator", help="command with {files}, {top} and {plusargs}")
    parser.add_argument("--periods", default="0.8,0.833,0.9,1.0")
    parser.add_argument("--seeds", default="1,2,3,4,5")
    parser.add_argument("--fault-periods", default="0.833,1.0")
    parser.add_argument("--reference", help="a commit whose rtl/ and model run with this tests file at 1.0 ns")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/checks/capture_runs"))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            self_test()
            return 0
        if not arguments.simulator:
            raise Failure("no --simulator given")
        start = time.monotonic()
        arguments.root = pathlib.Path.cwd().resolve()
        arguments.work = arguments.work.resolve()
        arguments.work.mkdir(parents=True, exist_ok=True)
        arguments.design_description = json.loads(arguments.design.read_text())
        periods = arguments.periods.split(",")
        seeds = arguments.seeds.split(",")

        unaimed = copy_tree(arguments.root, arguments.work, "unaimed")
        tests = unaimed / "tb" / TESTS_FILE
        tests.write_text(replace_once(tests.read_text(), AIMING_TEXT, UNAIMED_TEXT, str(tests)))
        fault = copy_tree(arguments.root, arguments.work, "fault")
        csr = fault / FAULT_FILE
        text = replace_once(csr.read_text(), FAULT_ANCHOR, FAULT_LOGIC + FAULT_ANCHOR, str(csr))
        csr.write_text(replace_once(text, FAULT_USE[0], FAULT_USE[1], str(csr)))

        plan = [("aimed", None, p, s) for p in periods for s in seeds]
        plan.append(("unaimed", unaimed, periods[1] if len(periods) > 1 else periods[0], seeds[0]))
        plan += [("fault", fault, p, seeds[0]) for p in arguments.fault_periods.split(",")]
        if arguments.reference:
            reference = reference_tree(arguments.reference, arguments.root, arguments.work)
            plan += [("reference", reference, "1.0", s) for s in seeds]

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [(kind, pool.submit(simulate, arguments, tree, f"{kind}_{p}_{s}", p, s))
                       for kind, tree, p, s in plan]
            results = [(kind, future.result()) for kind, future in futures]

        lines = [f"capture runs of +test=capture on the RTL; reference {arguments.reference or 'not run'}"]
        misses = 0
        for kind, outcome in results:
            reason = judge(kind, outcome)
            misses += reason is not None
            lines.append(row(kind, outcome, reason))
        lines.append(f"capture runs: {len(results) - misses} of {len(results)} runs as expected, "
                     f"{time.monotonic() - start:.0f} s")
        report = arguments.work / "capture_runs.rpt"
        report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        if misses:
            raise Failure(f"{misses} runs missed their expectation; report in {report}")
        return 0
    except Failure as failure:
        print(f"capture runs: FAILED: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
