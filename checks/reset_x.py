#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as verilog  # noqa: E402
from common import CannotRun, cannot_run, log_tail, need_file, run, verdict  # noqa: E402

CHECK = "reset-x"
OUTPUTS = ["throttle", "fail_valid", "ring_out_valid", "scan_out", "fail_data", "ring_out_data"]
RESULT = re.compile(r"^output (\w+) kind (control|data) samples (\d+) unknown_samples (\d+) unknown_bits_at_end (\d+)$")


def simulate(label, netlist_path, arguments):
    need_file(netlist_path, "netlist")
    out = os.path.join(arguments.out, label)
    file_list = verilog.simulation_files(netlist_path, out, arguments.flow_home, arguments.macro_models,
                                         "reset_x_tb.sv")
    log = os.path.join(out, "simulation.log")
    code = run(arguments.simulator, ["-f", file_list, "--top", "reset_x_tb"], log, arguments.timeout)
    results = {}
    for line in open(log, errors="replace"):
        found = RESULT.match(line.strip())
        if found:
            results[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)), int(found.group(5)))
    if sorted(results) != sorted(OUTPUTS):
        raise CannotRun(f"{label}: the simulation reported {sorted(results)}, exit {code} (log {log}):\n"
                        f"{log_tail(log)}")
    if any(samples == 0 for _, samples, _, _ in results.values()):
        raise CannotRun(f"{label}: no output was sampled after reset (log {log})")
    unknown_controls = [name for name, (kind, _, unknown, _) in results.items() if kind == "control" and unknown]
    if not unknown_controls and code != 0:
        raise CannotRun(f"{label}: the simulation exited {code} with every control output known (log {log})")
    return results, unknown_controls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], metavar="LABEL=PATH")
    parser.add_argument("--db", action="append", default=[], metavar="LABEL=PATH",
                        help="layout database whose netlist is written to the output folder")
    parser.add_argument("--layout", help="command line of the layout tool, with --db")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command line of the four-state gate-level simulator")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    failed = []
    summaries = []
    try:
        netlists = []
        for entry in arguments.netlist + arguments.db:
            label, _, path = entry.partition("=")
            if not path:
                raise CannotRun(f"{entry}: expected LABEL=PATH")
            netlists.append((label, path, entry in arguments.db))
        if not netlists:
            raise CannotRun("no netlist or database to simulate")
        for label, path, is_database in netlists:
            need_file(path, "database" if is_database else "netlist")
        for label, path, is_database in netlists:
            netlist_path = path
            if is_database:
                netlist_path = verilog.from_database(path, os.path.join(arguments.out, f"{label}.v"), arguments.layout)
            results, unknown_controls = simulate(label, netlist_path, arguments)
            for name in OUTPUTS:
                kind, samples, unknown, at_end = results[name]
                print(f"  {label} {name} ({kind}): unknown in {unknown} of {samples} samples after reset, "
                      f"{at_end} unknown bits at the end")
            if unknown_controls:
                failed.append(f"{label} {path}: " + ", ".join(
                    f"{name} unknown in {results[name][2]} of {results[name][1]} samples" for name in unknown_controls))
            data = ", ".join(f"{name} {results[name][3]} unknown bits" for name in OUTPUTS if results[name][0] == "data")
            summaries.append(f"{label} {path} ({data} at the end)")
    except (CannotRun, verilog.NetlistError) as error:
        cannot_run(CHECK, error)

    if failed:
        verdict(CHECK, False, "control outputs unknown after reset in " + "; ".join(failed))
    verdict(CHECK, True, "throttle, fail_valid, ring_out_valid and scan_out known after reset in "
            + "; ".join(summaries))


if __name__ == "__main__":
    main()
