#!/usr/bin/env python3
import argparse
import os
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CannotRun, cannot_run, log_tail, need_file, run, verdict  # noqa: E402

CHECK = "clock-tree"
CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["core_clk", "ring_clk"]


def measure(arguments):
    """One layout session a corner, side by side. Returns the report files."""
    os.makedirs(arguments.out, exist_ok=True)

    def session(corner):
        report = os.path.join(arguments.out, f"{corner}.rpt")
        log = os.path.join(arguments.out, f"{corner}.log")
        if os.path.exists(report):
            os.remove(report)
        parasitics = arguments.parasitics.replace("{corner}", corner)
        if parasitics != "placement":
            need_file(parasitics, f"{corner} parasitics")
        environment = {"CHECK_DB": arguments.db, "CHECK_CORNER": corner, "CHECK_SDC": arguments.sdc,
                       "CHECK_PARASITICS": parasitics, "CHECK_REPORT": report,
                       "CHECK_CLOCKS": arguments.clocks}
        code = run(arguments.layout, [os.path.join(os.path.dirname(__file__), "clock_tree.tcl")], log,
                   arguments.timeout, environment)
        if code != 0:
            raise CannotRun(f"the {corner} session exited {code} (log {log}):\n{log_tail(log)}")
        return need_file(report, f"{corner} latency report")

    need_file(arguments.db, "database")
    need_file(arguments.sdc, "constraints")
    with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        return list(pool.map(session, CORNERS))


def read_reports(paths):
    """Sections of 'corner C parasitics ...' followed by 'sink CLOCK PIN EARLY LATE' lines for registers and
    'macro CLOCK PIN EARLY LATE' lines for macro clock pins, in ps."""
    corners = {}
    for path in paths:
        need_file(path, "latency report")
        corner = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "corner" and len(words) >= 4 and words[2] == "parasitics":
                corner = words[1]
                if corner in corners:
                    raise CannotRun(f"{path}:{number}: corner {corner} appears twice")
                corners[corner] = {"parasitics": " ".join(words[3:]), "sinks": {clock: [] for clock in CLOCKS}}
                continue
            if corner is None or words[0] not in ("sink", "macro") or len(words) != 5 or words[1] not in CLOCKS:
                raise CannotRun(f"{path}:{number}: can't read '{line.strip()}'")
            try:
                early, late = float(words[3]), float(words[4])
            except ValueError:
                raise CannotRun(f"{path}:{number}: no arrival in '{line.strip()}'") from None
            if not (abs(early) < 1e6 and abs(late) < 1e6):
                raise CannotRun(f"{path}:{number}: {words[2]} has no clock arrival")
            corners[corner]["sinks"][words[1]].append((words[2], early, late, words[0] == "macro"))
    if sorted(corners) != sorted(CORNERS):
        raise CannotRun(f"the reports hold corners {sorted(corners)}, not {CORNERS}")
    for corner, data in corners.items():
        for clock in CLOCKS:
            if not [sink for sink in data["sinks"][clock] if not sink[3]]:
                raise CannotRun(f"corner {corner} has no register sinks of {clock}")
            if not [sink for sink in data["sinks"][clock] if sink[3]]:
                raise CannotRun(f"corner {corner} has no macro clock pins of {clock}")
    return corners


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", nargs="+", help="judge these latency reports instead of measuring")
    parser.add_argument("--db")
    parser.add_argument("--sdc")
    parser.add_argument("--parasitics", help="SPEF path with {corner} for the corner name, or 'placement'")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--layout", help="command line of the layout tool")
    parser.add_argument("--out")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--core-skew", type=float, required=True, help="ps, every corner")
    parser.add_argument("--core-insertion", type=float, required=True, help="ps, at SS")
    parser.add_argument("--ring-skew", type=float, required=True, help="ps, every corner")
    arguments = parser.parse_args()

    try:
        if arguments.reports:
            reports = arguments.reports
            source = " ".join(reports)
        else:
            if not all([arguments.db, arguments.sdc, arguments.parasitics, arguments.layout, arguments.out]):
                raise CannotRun("measuring needs --db, --sdc, --parasitics, --layout and --out")
            reports = measure(arguments)
            source = arguments.db
        corners = read_reports(reports)
    except CannotRun as error:
        cannot_run(CHECK, error)

    # FIGURES
    # Skew is the latest late arrival less the earliest early one over all sinks of a clock, macros included, derates
    # removed. A macro clock pin must not arrive after the mean late arrival of its clock's registers.
    faults = []
    figures = {}
    leads = {}
    for corner in CORNERS:
        for clock in CLOCKS:
            sinks = corners[corner]["sinks"][clock]
            registers = [sink[2] for sink in sinks if not sink[3]]
            mean = sum(registers) / len(registers)
            lead, pin = min((mean - sink[2], sink[0]) for sink in sinks if sink[3])
            leads[corner, clock] = lead
            print(f"  {corner} {clock}: register mean {mean:.1f} ps, macro pins lead it by {lead:.1f} ps or more "
                  f"(least {pin})")
            for sink in sinks:
                if sink[3] and sink[2] > mean:
                    faults.append(f"{sink[0]} trails the mean {clock} register by {sink[2] - mean:.1f} ps at {corner}")
            earliest = min(sinks, key=lambda sink: sink[1])
            latest = max(sinks, key=lambda sink: sink[2])
            skew = latest[2] - earliest[1]
            figures[corner, clock] = (skew, latest[2])
            print(f"  {corner} {clock}: {len(sinks)} sinks, insertion {earliest[1]:.1f} to {latest[2]:.1f} ps, "
                  f"skew {skew:.1f} ps (earliest {earliest[0]}, latest {latest[0]})")
            limit = arguments.core_skew if clock == "core_clk" else arguments.ring_skew
            if skew > limit:
                faults.append(f"{clock} skew {skew:.1f} ps at {corner} (limit {limit:g})")
        if corner == "SS" and figures["SS", "core_clk"][1] > arguments.core_insertion:
            faults.append(f"core_clk insertion {figures['SS', 'core_clk'][1]:.1f} ps at SS "
                          f"(limit {arguments.core_insertion:g})")

    def row(clock, index):
        return "/".join(f"{figures[corner, clock][index]:.1f}" for corner in CORNERS)

    parasitics = sorted({corners[corner]["parasitics"] for corner in CORNERS})
    least_lead = "/".join(f"{min(leads[corner, clock] for clock in CLOCKS):.1f}" for corner in CORNERS)
    text = (f"core skew {row('core_clk', 0)} ps, core insertion {row('core_clk', 1)} ps, "
            f"ring skew {row('ring_clk', 0)} ps, macro clock pins at least {least_lead} ps before the mean "
            f"register at SS/TT/FF (limits {arguments.core_skew:g}, "
            f"{arguments.core_insertion:g} at SS, {arguments.ring_skew:g}); {source}, parasitics "
            f"{'; '.join(parasitics)}")
    for fault in faults:
        print(f"  fails: {fault}")
    verdict(CHECK, not faults, text)


if __name__ == "__main__":
    main()
