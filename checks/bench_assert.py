import argparse
import json
import os
import re
import sys
import time
from collections import Counter

from common import CANNOT_RUN, FAILED, CannotRun, log_tail, run
from netlist import NetlistError, model_files

# The sign-off's build of the bench, two states from a random start, with the immediate assertions evaluated.
BUILD_OPTIONS = ["--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                 "--x-initial", "unique", "--x-assign", "unique"]
FAILURE = re.compile(r"BENCH FAIL|Assertion failed|%Error|%Fatal")
ASSERTION = re.compile(r"%Error: (\S+\.sv:\d+): Assertion failed in ")
FATAL = re.compile(r"%Fatal")
PASS_LINE = "BENCH PASS"

# A case run goes on past its first failed assertion, so that every assertion that the fault reaches can fire.
# The bench stops itself after 30 errors of its own, and the run time-out bounds the rest.
CASE_ERROR_LIMIT = 100000


def build(arguments, design, out):
    bench = design["bench"]
    rtl = [os.path.join(arguments.rtl_root, path) for path in design["files"]]
    includes = [f"-I{path}" for path in design["inc"] + bench["inc"]]
    binary = os.path.join(out, "obj", "bench")
    options = BUILD_OPTIONS + ["--timescale", bench.get("timescale") or "1ns/1ps", "--top-module", bench["top"],
                               "--Mdir", os.path.join(out, "obj"), "-o", "bench"]

    # The RTL instantiates a few library cells (clock gate, clock mux), which take the kit's models.
    files = model_files(arguments.flow_home) + rtl + bench["files"]
    log = os.path.join(out, "build.log")
    if os.path.exists(binary):
        os.remove(binary)
    started = time.time()
    code = run(arguments.simulator, options + includes + files, log, arguments.build_timeout)
    if code != 0 or not os.path.isfile(binary):
        raise CannotRun(f"the bench was not built, exit {code} (log {log}):\n{log_tail(log)}")
    print(f"{arguments.name}: bench built in {time.time() - started:.1f} s")
    return binary


def failing_lines(log):
    with open(log, errors="replace") as lines:
        return [line.strip() for line in lines if FAILURE.search(line)]


def run_bench(binary, plusargs, period, timeout, log, extra):
    """Return the exit code, or the reason why the run did not end by itself."""
    words = ["+verilator+seed+1"] + extra + plusargs.split() + [f"+period_ns={period:g}"]
    try:
        return run(binary, words, log, timeout)
    except CannotRun as error:
        return str(error)


def judge(code, failures, log):
    """Return None for a passing run, else the reason, which is the first failing line where there is one."""
    if failures:
        return failures[0]
    if code != 0:
        return f"exit {code} with no failing line (log {log})"
    with open(log, errors="replace") as lines:
        if PASS_LINE not in (line.strip() for line in lines):
            return f"ended without {PASS_LINE} (log {log})"
    return None


def judge_case(code, failures, log, expected):
    """Sort a run of a faulty design into passed, caught, other (failed assertions, none expected) or wrong."""
    if isinstance(code, str):
        return "wrong", code
    if not failures:
        reason = judge(code, failures, log)
        return ("passed", "") if reason is None else ("wrong", reason)

    # The run must first fail at an assertion. The bench's own failures after it follow from the fault.
    if not ASSERTION.search(failures[0]):
        return "wrong", failures[0]
    unrelated = [line for line in failures if FATAL.search(line) and not expected.search(line)]
    if unrelated:
        return "wrong", unrelated[0]
    matched = [line for line in failures if expected.search(line)]
    if matched:
        return "caught", matched[0]
    return "other", failures[0]


def assertion_sites(failures):
    return Counter(match.group(1) for match in map(ASSERTION.search, failures) if match)


def listing(sites):
    return ", ".join(f"{site} {count}" for site, count in sorted(sites.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description="Build the bench with assertions and run every run of design.json.")
    parser.add_argument("--simulator", required=True, help="build command that takes Verilator's options")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the RTL files of design.json")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--expect", help="failing runs must fail first at an assertion, and one at least on a line "
                                          "that matches this expression")
    parser.add_argument("--name", default="bench-assert")
    parser.add_argument("--build-timeout", type=int, default=600)
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as source:
            design = json.load(source)
        os.makedirs(os.path.join(arguments.out, "runs"), exist_ok=True)
        binary = build(arguments, design, arguments.out)
    except (CannotRun, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"{arguments.name}: FAIL could not run: {error}")
        sys.exit(CANNOT_RUN)

    # Each run may take the time that the sign-off gives all of them together.
    bench = design["bench"]
    timeout = bench.get("seconds") or 60
    period = design["clocks"][0]["period_ns"]
    expected = re.compile(arguments.expect) if arguments.expect else None
    extra = [f"+verilator+error+limit+{CASE_ERROR_LIMIT}"] if expected else []
    runs = {"passed": [], "caught": [], "other": [], "wrong": []}
    fired = Counter()
    for plusargs in bench["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        log = os.path.join(arguments.out, "runs", f"{name}.log")
        started = time.time()
        code = run_bench(binary, plusargs, period, timeout, log, extra)
        seconds = time.time() - started
        failures = failing_lines(log) if os.path.isfile(log) else []
        if expected:
            kind, text = judge_case(code, failures, log, expected)
        else:
            reason = code if isinstance(code, str) else judge(code, failures, log)
            kind, text = ("passed", "") if reason is None else ("wrong", reason)
        runs[kind].append(name)
        sites = assertion_sites(failures)
        fired.update(sites)
        if kind == "passed":
            print(f"{arguments.name}: {name} passed in {seconds:.1f} s")
        elif kind == "caught":
            print(f"{arguments.name}: {name} failed as expected in {seconds:.1f} s: {text} (assertions: {listing(sites)})")
        elif kind == "other":
            print(f"{arguments.name}: {name} failed on other assertions in {seconds:.1f} s (assertions: {listing(sites)})")
        else:
            print(f"{arguments.name}: {name} FAILED in {seconds:.1f} s: {text}")

    total = len(bench["plusargs"])
    if expected:
        ok = runs["caught"] and not runs["wrong"]
        print(f"{arguments.name}: assertions over all runs: {listing(fired)}")
        print(f"{arguments.name}: {'PASS' if ok else 'FAIL'} {len(runs['caught'])} of {total} runs failed on the "
              f"expected message, {len(runs['other'])} on other assertions only, {len(runs['passed'])} passed, "
              f"{len(runs['wrong'])} failed otherwise")
    else:
        ok = not runs["wrong"]
        print(f"{arguments.name}: {'PASS' if ok else 'FAIL'} {len(runs['passed'])} of {total} runs passed")
    sys.exit(0 if ok else FAILED)


if __name__ == "__main__":
    main()
