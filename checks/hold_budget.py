#!/usr/bin/env python3
import argparse
import math
import os
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CannotRun, cannot_run, log_tail, need_file, run, verdict  # noqa: E402

CHECK = "hold-budget"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]


def measure(arguments):
    """One layout session for each corner and mode, side by side. Returns the report files."""
    os.makedirs(arguments.out, exist_ok=True)
    need_file(arguments.db, "database")
    sdc = dict(zip(MODES, arguments.sdc))
    for mode in MODES:
        need_file(sdc[mode], f"{mode} constraints")

    def session(corner_mode):
        corner, mode = corner_mode
        report = os.path.join(arguments.out, f"{corner}_{mode}.rpt")
        log = os.path.join(arguments.out, f"{corner}_{mode}.log")
        if os.path.exists(report):
            os.remove(report)
        parasitics = arguments.parasitics.replace("{corner}", corner)
        if parasitics != "placement":
            need_file(parasitics, f"{corner} parasitics")
        environment = {"CHECK_DB": arguments.db, "CHECK_CORNER": corner, "CHECK_MODE": mode,
                       "CHECK_SDC": sdc[mode], "CHECK_PARASITICS": parasitics, "CHECK_CLOCKS": arguments.clocks,
                       "CHECK_REPORT": report}
        code = run(arguments.layout, [os.path.join(os.path.dirname(__file__), "hold_budget.tcl")], log,
                   arguments.timeout, environment)
        if code != 0:
            raise CannotRun(f"the {corner} {mode} session exited {code} (log {log}):\n{log_tail(log)}")
        return need_file(report, f"{corner} {mode} report")

    sessions = [(corner, mode) for corner in CORNERS for mode in MODES]
    with ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
        return list(pool.map(session, sessions))


def number(text, where, untimed=False):
    if untimed and text == "untimed":
        return None
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number") from None
    if math.isnan(value):
        raise CannotRun(f"{where}: '{text}' is not a number")
    return value


def read_reports(paths):
    """Sections of a header, an area line, a hold_slack line and string lines, one for each corner and mode."""
    sections = {}
    for path in paths:
        need_file(path, "hold report")
        section = None
        for line_number, line in enumerate(open(path), 1):
            words = line.split()
            where = f"{path}:{line_number}"
            if not words:
                continue
            if words[0] == "corner" and len(words) >= 8 and words[2] == "mode" and words[4] == "parasitics":
                key = (words[1], words[3])
                if key in sections:
                    raise CannotRun(f"{where}: {key[0]} {key[1]} appears twice")
                section = sections[key] = {"source": " ".join(words[5:]), "strings": []}
            elif section is None:
                raise CannotRun(f"{where}: can't read '{line.strip()}' before a header")
            elif words[0] == "area" and len(words) == 7 and words[1::2] == ["standard_cells", "hold_buffers", "count"]:
                section["cell_area"] = number(words[2], where)
                section["hold_area"] = number(words[4], where)
                section["count"] = int(number(words[6], where))
            elif words[0] == "hold_slack" and len(words) == 2:
                section["slack"] = number(words[1], where, untimed=True)
            elif words[0] == "string" and len(words) == 6:
                section["strings"].append((words[1], int(number(words[2], where)), number(words[3], where),
                                           number(words[4], where, untimed=True),
                                           number(words[5], where, untimed=True)))
            else:
                raise CannotRun(f"{where}: can't read '{line.strip()}'")
    wanted = [(corner, mode) for corner in CORNERS for mode in MODES]
    if sorted(sections) != sorted(wanted):
        raise CannotRun(f"the reports hold {sorted(sections)}, not every corner in both modes")
    for key, section in sections.items():
        missing = [name for name in ("cell_area", "hold_area", "count", "slack") if name not in section]
        if missing:
            raise CannotRun(f"{key[0]} {key[1]} lacks {', '.join(missing)}")
        if section["cell_area"] <= 0:
            raise CannotRun(f"{key[0]} {key[1]} has no standard-cell area")
    return sections


def needed_area(strings_by_mode):
    """Area of the hold buffers that a corner needs: of each string, as many buffers as cover its shortfall."""
    total = 0.0
    for name in strings_by_mode[MODES[0]]:
        count, area = strings_by_mode[MODES[0]][name][:2]
        delays = [strings_by_mode[mode][name][2] for mode in MODES if strings_by_mode[mode][name][2] is not None]
        slacks = [strings_by_mode[mode][name][3] for mode in MODES if strings_by_mode[mode][name][3] is not None]
        if not delays or not slacks:
            continue
        delay = max(delays)
        shortfall = delay - min(slacks)
        if shortfall <= 0 or delay <= 0:
            continue
        buffers = min(count, math.ceil(shortfall / (delay / count)))
        total += area * buffers / count
    return total


def slack_text(slack):
    return "untimed" if slack is None else f"{slack:.1f} ps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", nargs="+", help="judge these reports instead of measuring")
    parser.add_argument("--db")
    parser.add_argument("--sdc", nargs=2, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--parasitics", help="SPEF path with {corner} for the corner name, or 'placement'")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--layout", help="command line of the layout tool")
    parser.add_argument("--out")
    parser.add_argument("--sessions", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--max-share", type=float, required=True, help="hold-buffer area over standard-cell area")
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
        sections = read_reports(reports)
        areas = {(section["cell_area"], section["hold_area"], section["count"]) for section in sections.values()}
        if len(areas) != 1:
            raise CannotRun(f"the sessions disagree on the areas: {sorted(areas)}")
        cell_area, hold_area, count = areas.pop()
        strings = {}
        for (corner, mode), section in sections.items():
            strings.setdefault(corner, {})[mode] = {name: values for name, *values in section["strings"]}
        for corner in CORNERS:
            if len({frozenset(strings[corner][mode]) for mode in MODES}) != 1:
                raise CannotRun(f"the {corner} sessions list different hold buffer strings")
    except CannotRun as error:
        cannot_run(CHECK, error)

    # FIGURES
    # Every corner sees the same buffers; what differs is how much of them it needs.
    share = hold_area / cell_area
    needed = {corner: needed_area(strings[corner]) / cell_area for corner in CORNERS}
    for corner in CORNERS:
        slacks = ", ".join(f"{mode} {slack_text(sections[corner, mode]['slack'])}" for mode in MODES)
        print(f"  {corner}: hold buffers needed {100 * needed[corner]:.2f}% of standard-cell area, "
              f"worst hold slack {slacks}")
    faults = []
    if share >= arguments.max_share:
        faults.append(f"hold buffers take {100 * share:.2f}% of standard-cell area")
    for mode in MODES:
        if sections["TT", mode]["slack"] is None:
            faults.append(f"no hold check is timed at TT in {mode}")
        elif sections["TT", mode]["slack"] < 0:
            faults.append(f"TT hold slack {sections['TT', mode]['slack']:.1f} ps in {mode}")
    for fault in faults:
        print(f"  fails: {fault}")

    tt_slack = ", ".join(f"{mode} {slack_text(sections['TT', mode]['slack'])}" for mode in MODES)
    needed_row = "/".join(f"{100 * needed[corner]:.2f}" for corner in CORNERS)
    text = (f"{count} hold buffers, {hold_area:.1f} um2, {100 * share:.2f}% of {cell_area:.0f} um2 of standard cells "
            f"(limit {100 * arguments.max_share:g}%), needed at SS/TT/FF {needed_row}%; TT hold slack {tt_slack}; "
            f"{source}, parasitics {sections['TT', 'func']['source'].replace(' clocks ', ', clocks ')}")
    verdict(CHECK, not faults, text)


if __name__ == "__main__":
    main()
