import argparse
import glob
import os
import re
import sys
import time

from common import CANNOT_RUN, FAILED, CannotRun, log_tail, run
from netlist import NetlistError, model_files

BENCH_TOP = "rsb_write_path_tb"
BENCH_FILES = ["tb/write_path/rsb_write_path_tb.sv"]
MACRO_MODELS = ["sim/macros/fakeram_256x128.sv", "sim/macros/fakeram7_64x256.sv", "sim/macros/fakeregfile_64x64.sv"]
TESTS = ["bypass_timing", "long_burst", "short_burst", "pool_order"]

# Two states from a random start, with the RTL's immediate assertions evaluated, as the bench with assertions.
BUILD_OPTIONS = ["--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                 "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps"]

# A failed assertion does not stop the run, so that the bench still reaches its own checks and verdict.
RUN_OPTIONS = ["+verilator+seed+1", "+verilator+error+limit+1000"]
FAILURE = re.compile(r"BENCH FAIL|Assertion failed|%Error|%Fatal")
PASS_LINE = "BENCH PASS"


def build(arguments):
    rtl = sorted(glob.glob(os.path.join(arguments.rtl, "*.sv")))
    if not rtl:
        raise CannotRun(f"no RTL in {arguments.rtl}")
    obj = os.path.join(arguments.out, "obj")
    binary = os.path.join(obj, "bench")
    if os.path.exists(binary):
        os.remove(binary)
    bench = [os.path.join(arguments.bench_root, path) for path in BENCH_FILES]
    files = model_files(arguments.flow_home) + MACRO_MODELS + rtl + bench
    options = BUILD_OPTIONS + ["--top-module", BENCH_TOP, "--Mdir", obj, "-o", "bench"]
    log = os.path.join(arguments.out, "build.log")
    started = time.time()
    code = run(arguments.simulator, options + files, log, arguments.build_timeout)
    if code != 0 or not os.path.isfile(binary):
        raise CannotRun(f"the bench was not built, exit {code} (log {log}):\n{log_tail(log)}")
    print(f"directed: bench built from {arguments.rtl} in {time.time() - started:.1f} s")
    return binary


def run_test(binary, test, out, timeout):
    """Return the run's outcome (passed, failed or cannot run) and its lines of note."""
    log = os.path.join(out, f"{test}.log")
    try:
        code = run(binary, RUN_OPTIONS + [f"+test={test}"], log, timeout)
    except CannotRun as error:
        return "cannot run", [str(error)]
    with open(log, errors="replace") as lines:
        text = [line.rstrip() for line in lines]
    failures = [line for line in text if FAILURE.search(line)]
    notes = [line for line in text if line.startswith(("CHAIN", "INFO"))]
    if failures:
        return "failed", notes + failures
    if code != 0 or PASS_LINE not in text:
        return "cannot run", [f"exit {code} without {PASS_LINE} or BENCH FAIL (log {log})"]
    return "passed", notes


def main():
    parser = argparse.ArgumentParser(description="Build the directed bench of the write path on an RTL folder "
                                                 "and run its tests.")
    parser.add_argument("--simulator", required=True, help="build command that takes Verilator's options")
    parser.add_argument("--rtl", required=True, help="folder of the RTL files")
    parser.add_argument("--bench-root", default=".", help="folder that holds the bench's tb/ folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pass", dest="expect_pass", nargs="*", default=[], help="tests that must pass")
    parser.add_argument("--fail", dest="expect_fail", nargs="*", default=[],
                        help="tests that must end on BENCH FAIL")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--build-timeout", type=int, default=600)
    parser.add_argument("--timeout", type=int, default=60)
    arguments = parser.parse_args()

    unknown = [test for test in arguments.expect_pass + arguments.expect_fail if test not in TESTS]
    if unknown:
        print(f"directed: FAIL could not run: unknown tests {' '.join(unknown)}")
        sys.exit(CANNOT_RUN)
    try:
        os.makedirs(arguments.out, exist_ok=True)
        binary = build(arguments)
    except (CannotRun, NetlistError, OSError) as error:
        print(f"directed: FAIL could not run: {error}")
        sys.exit(CANNOT_RUN)

    # Every test runs. Those in neither list are reported and not judged, unless they can't run.
    wrong = []
    for test in TESTS:
        started = time.time()
        outcome, lines = run_test(binary, test, arguments.out, arguments.timeout)
        if test in arguments.expect_pass:
            expected = "passed"
        elif test in arguments.expect_fail:
            expected = "failed"
        else:
            expected = None
        if outcome == "cannot run" or (expected and outcome != expected):
            wrong.append(test)
            judged = f"expected {expected or 'to run'}"
        else:
            judged = "as expected" if expected else "not judged"
        print(f"directed: {test} {outcome} in {time.time() - started:.1f} s, {judged}")
        for line in lines:
            print(f"  {line}")

    ok = not wrong
    print(f"directed: {'PASS' if ok else 'FAIL'} on {arguments.rtl}, "
          f"{len(TESTS) - len(wrong)} of {len(TESTS)} runs as expected"
          + (f", not as expected: {' '.join(wrong)}" if wrong else ""))
    sys.exit(0 if ok else FAILED)


if __name__ == "__main__":
    main()
