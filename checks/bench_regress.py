import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from common import CANNOT_RUN, FAILED, CannotRun, log_tail, run
from netlist import NetlistError, model_files

# The sign-off's build of the bench: two states from a random start, assertions left out, one thread.
BUILD_OPTIONS = ["--binary", "--timing", "--threads", "1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                 "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                 "--x-initial", "unique", "--x-assign", "unique"]
FAILURE = re.compile(r"BENCH FAIL|%Error|%Fatal")
PASS_LINE = "BENCH PASS"
TEST = re.compile(r"\+test=(\S+)")


def seed_range(text):
    first, _, last = text.partition("-")
    first = int(first)
    last = int(last) if last else first
    if first < 1 or last < first:
        raise ValueError(f"bad seed range {text}")
    return list(range(first, last + 1))


def build(arguments, design):
    bench = design["bench"]
    rtl = [os.path.join(arguments.rtl_root, path) for path in design["files"]]
    includes = [f"-I{path}" for path in design["inc"] + bench["inc"]]
    obj = os.path.join(arguments.out, "obj")
    binary = os.path.join(obj, "bench")
    options = BUILD_OPTIONS + ["-j", str(arguments.build_jobs), "--timescale", bench.get("timescale") or "1ns/1ps",
                               "--top-module", bench["top"], "--Mdir", obj, "-o", "bench"]

    # The RTL instantiates a few library cells (clock gate, clock mux), which take the kit's models.
    files = model_files(arguments.flow_home) + rtl + bench["files"]
    log = os.path.join(arguments.out, "build.log")
    if os.path.exists(binary):
        os.remove(binary)
    started = time.time()
    code = run(arguments.simulator, options + includes + files, log, arguments.build_timeout)
    if code != 0 or not os.path.isfile(binary):
        raise CannotRun(f"the bench was not built, exit {code} (log {log}):\n{log_tail(log)}")
    print(f"regress: bench built in {time.time() - started:.1f} s")
    return binary


def judge(code, log):
    """Return None for a passing run, else the reason: the first failing line where there is one."""
    if isinstance(code, str):
        return code
    with open(log, errors="replace") as lines:
        text = [line.rstrip() for line in lines]
    failures = [line.strip() for line in text if FAILURE.search(line)]
    if failures:
        return failures[0]
    if code != 0:
        return f"exit {code} with no failing line"

    # The simulator's own closing lines start with a dash.
    printed = [line for line in text if line and not line.startswith("- ")]
    if not printed or printed[-1].strip() != PASS_LINE:
        return f"last line is not {PASS_LINE}: {printed[-1] if printed else '(no output)'}"
    return None


def run_one(binary, test, seed, period, timeout, out):
    name = f"test={test},seed={seed}"
    log = os.path.join(out, "runs", f"{name}.log")
    words = ["+verilator+seed+1", f"+test={test}", f"+seed={seed}", f"+period_ns={period:g}"]
    started = time.time()
    try:
        code = run(binary, words, log, timeout)
    except CannotRun as error:
        code = str(error)
    return test, seed, judge(code, log), time.time() - started, log


def main():
    parser = argparse.ArgumentParser(description="Run every test of design.json's bench over a range of seeds.")
    parser.add_argument("--simulator", required=True, help="build command that takes Verilator's options")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the RTL files of design.json")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--seeds", default="1-100", help="first-last")
    parser.add_argument("--tests", nargs="*", help="a subset of the tests in design.json")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--build-jobs", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=600)
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as source:
            design = json.load(source)
        seeds = seed_range(arguments.seeds)
        tests = []
        for plusargs in design["bench"]["plusargs"]:
            found = TEST.search(plusargs)
            if found and found.group(1) not in tests:
                tests.append(found.group(1))
        for test in arguments.tests or []:
            if test not in tests:
                raise ValueError(f"no test {test} in {arguments.design}")
        if arguments.tests:
            tests = arguments.tests
        os.makedirs(os.path.join(arguments.out, "runs"), exist_ok=True)
        binary = build(arguments, design)
    except (CannotRun, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"regress: FAIL could not run: {error}")
        sys.exit(CANNOT_RUN)

    # A run may take the time that the sign-off gives all runs together.
    timeout = design["bench"].get("seconds") or 60
    period = design["clocks"][0]["period_ns"]
    started = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(run_one, binary, test, seed, period, timeout, arguments.out)
                for test in tests for seed in seeds]
        results = [job.result() for job in jobs]

    passed = {test: 0 for test in tests}
    failed = []
    slowest = 0.0
    for test, seed, reason, seconds, log in results:
        slowest = max(slowest, seconds)
        if reason is None:
            passed[test] += 1
        else:
            failed.append((test, seed, reason, log))

    print(f"regress: {len(results)} runs in {time.time() - started:.0f} s, {arguments.jobs} side by side, "
          f"slowest {slowest:.1f} s")
    width = max(len(test) for test in tests)
    for test in tests:
        print(f"regress: {test:<{width}} {passed[test]:4d} of {len(seeds)} seeds pass")
    for test, seed, reason, log in failed:
        print(f"regress: FAILED test={test} seed={seed}: {reason} (log {log})")
    total = sum(passed.values())
    print(f"regress: {'PASS' if not failed else 'FAIL'} {total} of {len(results)} runs passed")
    sys.exit(0 if not failed else FAILED)


if __name__ == "__main__":
    main()
