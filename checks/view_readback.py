#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CannotRun, cannot_run, log_tail, need_file, run, verdict  # noqa: E402

CHECK = "view-readback"
MODES = ["func", "shift"]
CORNERS = ["ss", "tt", "ff"]
INPUTS = ["axi_*", "fail_*", "ring_in_*"]
OUTPUTS = ["throttle", "fail_*", "ring_out_*"]
FIGURES = {"input": ("setup", "hold"), "output": ("late", "early")}
GROUPS = [("AXI taps", "input", "axi_*"), ("fail_ready", "input", "fail_*"), ("ring inputs", "input", "ring_in_*"),
          ("throttle", "output", "throttle"), ("fail stream", "output", "fail_*"),
          ("ring outputs", "output", "ring_out_*")]
TOP = "view_top"
HERE = os.path.dirname(os.path.abspath(__file__))


def abstract_pins(lef, design):
    """Signal pins of the design's macro in the abstract, {name: direction}, in the abstract's order."""
    text = open(need_file(lef, "abstract")).read()
    macro = re.search(r"^MACRO " + re.escape(design) + r"\s*$(.*?)^END " + re.escape(design) + r"\s*$", text,
                      re.S | re.M)
    if not macro:
        raise CannotRun(f"{lef} has no macro {design}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"\bUSE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION (\w+)", body)
        if not direction or direction.group(1) not in ("INPUT", "OUTPUT"):
            raise CannotRun(f"{lef}: pin {name} has no input or output direction")
        pins[name] = direction.group(1).lower()
    if not pins:
        raise CannotRun(f"{lef}: macro {design} has no signal pins")
    return pins


def top_netlist(pins, design, path):
    """A top with one instance of the design, every pin wired to a top port of the same name."""
    ports = {}
    for name, direction in pins.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = bit.group(1) if bit else name
        if not re.fullmatch(r"\w+", base):
            raise CannotRun(f"pin name {name} can't be a top port")
        entry = ports.setdefault(base, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            raise CannotRun(f"the bits of {base} differ in direction")
        if bit:
            entry["bits"].append(int(bit.group(2)))
    lines = [f"module {TOP} ({', '.join(ports)});"]
    for base, entry in ports.items():
        bits = sorted(entry["bits"])
        if bits and bits != list(range(len(bits))):
            raise CannotRun(f"bus {base} of the abstract has bits {bits[0]} to {bits[-1]} with gaps")
        width = f"[{bits[-1]}:0] " if bits else ""
        lines.append(f"  {entry['direction']} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in ports)
    lines.append(f"  {design} u_block ({connections});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def in_scope(name, direction):
    patterns = INPUTS if direction == "input" else OUTPUTS
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def measure(arguments, pairs):
    """The top sessions, one for each mode and corner, and the flat sessions, one for each corner."""
    os.makedirs(arguments.out, exist_ok=True)
    views = arguments.views
    design = arguments.design
    lef = need_file(os.path.join(views, f"{design}.lef"), "abstract")
    pins = abstract_pins(lef, design)
    netlist = top_netlist(pins, design, os.path.join(arguments.out, f"{TOP}.v"))
    need_file(arguments.db, "routed database")
    flat_sdc = dict(zip(MODES, arguments.sdc))
    liberty = {}
    for mode, corner in pairs:
        liberty[mode, corner] = os.path.join(views, f"{design}_{mode}_{corner}.lib")
    for override in arguments.liberty or []:
        key, _, path = override.partition("=")
        mode, _, corner = key.partition("_")
        if (mode, corner) not in liberty:
            raise CannotRun(f"--liberty {override} names no mode and corner that is checked")
        liberty[mode, corner] = path
    for (mode, corner), path in liberty.items():
        need_file(path, f"{mode} {corner} timing model")
    for mode in {mode for mode, _ in pairs}:
        need_file(os.path.join(views, f"{design}_{mode}.sdc"), f"{mode} hand-off constraints")
        need_file(flat_sdc[mode], f"{mode} constraints")
    corners = [corner for corner in CORNERS if any(pair[1] == corner for pair in pairs)]
    for corner in corners:
        need_file(os.path.join(views, f"{design}_{corner}.spef"), f"{corner} parasitics")

    reports = {}
    for mode, corner in pairs:
        reports[mode, corner] = (os.path.join(arguments.out, f"view_{mode}_{corner}.rpt"),
                                 os.path.join(arguments.out, f"flat_{mode}_{corner}.rpt"))
    for paths in reports.values():
        for path in paths:
            if os.path.exists(path):
                os.remove(path)
    common = {"CHECK_INPUTS": " ".join(INPUTS), "CHECK_OUTPUTS": " ".join(OUTPUTS), "CHECK_OUT": arguments.out}

    def session(task):
        role, mode, corner = task
        name = f"{role}_{mode}_{corner}" if mode else f"{role}_{corner}"
        log = os.path.join(arguments.out, f"{name}.log")
        environment = dict(common, CHECK_CORNER=corner)
        if role == "view":
            environment.update(CHECK_MODE=mode, CHECK_LEF=lef, CHECK_LIBERTY=liberty[mode, corner],
                               CHECK_TOP_NETLIST=netlist, CHECK_TOP=TOP,
                               CHECK_SDC=os.path.join(views, f"{design}_{mode}.sdc"),
                               CHECK_REPORT=reports[mode, corner][0])
            script = "view_readback_top.tcl"
        else:
            modes = [pair[0] for pair in pairs if pair[1] == corner]
            environment.update(CHECK_MODES=" ".join(modes), CHECK_DB=arguments.db,
                               CHECK_PARASITICS=os.path.join(views, f"{design}_{corner}.spef"),
                               **{f"CHECK_SDC_{mode.upper()}": flat_sdc[mode] for mode in modes})
            script = "view_readback_flat.tcl"
        code = run(arguments.layout, [os.path.join(HERE, script)], log, arguments.timeout, environment)
        if code != 0:
            raise CannotRun(f"the {name.replace('_', ' ')} session exited {code} (log {log}):\n{log_tail(log)}")

    # The flat sessions take longest, so they start first.
    tasks = [("flat", None, corner) for corner in corners] + [("view", mode, corner) for mode, corner in pairs]
    with ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
        list(pool.map(session, tasks))
    return pins, reports


def number(text, where):
    if text == "untimed":
        return None
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number") from None


def read_report(path, mode, corner, source):
    """{port: (direction, clock, first figure, second figure)} of one session's report."""
    need_file(path, f"{source} report")
    figures = {}
    header = None
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        where = f"{path}:{line_number}"
        if not words:
            continue
        if header is None:
            header = words
            if words != ["mode", mode, "corner", corner, "source", source]:
                raise CannotRun(f"{where}: header '{line.strip()}' is not for {mode} {corner} {source}")
            continue
        if len(words) != 7 or words[0] not in FIGURES or tuple(words[3::2]) != FIGURES[words[0]]:
            raise CannotRun(f"{where}: can't read '{line.strip()}'")
        direction, port, clock = words[:3]
        if port in figures:
            raise CannotRun(f"{where}: {port} appears twice")
        figures[port] = (direction, clock, number(words[4], where), number(words[6], where))
    if header is None:
        raise CannotRun(f"{path} has no header")
    return figures


def compare(pins, view, flat, max_ps, max_share):
    """Rows of (port, figure, view clock, flat clock, view, flat, difference, limit, fault) for every figure."""
    rows = []
    expected = {name: direction for name, direction in pins.items() if in_scope(name, direction)}
    for name in sorted(set(expected) | set(view) | set(flat)):
        if name not in expected:
            rows.append((name, "-", "-", "-", None, None, None, None, "not a pin of the abstract"))
            continue
        direction = expected[name]
        missing = [source for source, figures in (("view", view), ("flat", flat)) if name not in figures]
        if missing:
            fault = f"missing from the {' and '.join(missing)} report"
            rows.append((name, "-", "-", "-", None, None, None, None, fault))
            continue
        if view[name][0] != direction or flat[name][0] != direction:
            rows.append((name, "-", view[name][1], flat[name][1], None, None, None, None,
                         f"is an {view[name][0]} in the view and an {flat[name][0]} flat"))
            continue
        for index, figure in enumerate(FIGURES[direction]):
            view_time, flat_time = view[name][2 + index], flat[name][2 + index]
            fault = ""
            difference = limit = None
            if view_time is None or flat_time is None:
                untimed = [source for source, time in (("view", view_time), ("flat", flat_time)) if time is None]
                fault = f"untimed in the {' and '.join(untimed)}"
            else:
                difference = view_time - flat_time
                limit = max(max_ps, max_share * abs(flat_time))
                if view[name][1] != flat[name][1]:
                    fault = f"is on {view[name][1]} in the view and on {flat[name][1]} flat"
                elif abs(difference) > limit:
                    fault = "differs"
            rows.append((name, figure, view[name][1], flat[name][1], view_time, flat_time, difference, limit, fault))
    return rows


def text(value, sign=""):
    return "-" if value is None else f"{value:{sign}.1f}"


def write_rows(path, rows):
    with open(path, "w") as out:
        out.write(f"{'port':<20} {'figure':<6} {'clock':<9} {'view':>9} {'flat':>9} {'diff':>7} {'limit':>6}  result\n")
        for name, figure, view_clock, flat_clock, view_time, flat_time, difference, limit, fault in rows:
            clock = view_clock if view_clock == flat_clock else f"{view_clock}/{flat_clock}"
            out.write(f"{name:<20} {figure:<6} {clock:<9} {text(view_time):>9} {text(flat_time):>9} "
                      f"{text(difference, '+'):>7} {text(limit):>6}  {fault or 'ok'}\n")


def group_of(name, direction):
    for label, group_direction, pattern in GROUPS:
        if direction == group_direction and fnmatch.fnmatchcase(name, pattern):
            return label
    return "other"


def summary(mode, corner, rows, pins):
    """Prints the pair's table of port groups and returns its faults and its worst row."""
    print(f"{mode} {corner}: view against flat, ps")
    print(f"  {'ports':<13} {'figure':<6} {'count':>5}  {'worst port':<20} {'view':>8} {'flat':>8} {'diff':>7} "
          f"{'limit':>6} {'over':>5}")
    for label, direction, _ in GROUPS:
        for figure in FIGURES[direction]:
            group = [row for row in rows if row[1] == figure and group_of(row[0], pins.get(row[0])) == label]
            timed = [row for row in group if row[6] is not None]
            over = sum(1 for row in group if row[8])
            if timed:
                worst = max(timed, key=lambda row: abs(row[6]))
                print(f"  {label:<13} {figure:<6} {len(group):>5}  {worst[0]:<20} {text(worst[4]):>8} "
                      f"{text(worst[5]):>8} {text(worst[6], '+'):>7} {text(worst[7]):>6} {over:>5}")
            else:
                print(f"  {label:<13} {figure:<6} {len(group):>5}  {'(none timed)':<20} {'':>8} {'':>8} {'':>7} "
                      f"{'':>6} {over:>5}")
    faults = [row for row in rows if row[8]]
    shown = 20
    for name, figure, view_clock, flat_clock, view_time, flat_time, difference, limit, fault in faults[:shown]:
        figures = ""
        if difference is not None:
            figures = f" view {view_time:.1f} flat {flat_time:.1f} diff {difference:+.1f} limit {limit:.1f}"
        what = name if figure == "-" else f"{name} {figure}"
        print(f"  fails: {mode} {corner} {what} {fault}{figures}")
    if len(faults) > shown:
        print(f"  fails: {mode} {corner} and {len(faults) - shown} more")
    timed = [row for row in rows if row[6] is not None]
    worst = max(timed, key=lambda row: abs(row[6])) if timed else None
    return faults, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--db", required=True, help="routed database of the flat timing")
    parser.add_argument("--sdc", nargs=2, metavar=("FUNC", "SHIFT"), required=True)
    parser.add_argument("--layout", required=True, help="command line of the layout tool")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pairs", nargs="+", metavar="MODE_CORNER", help="default: both modes at every corner")
    parser.add_argument("--liberty", nargs="+", metavar="MODE_CORNER=FILE",
                        help="a timing model in place of the view's")
    parser.add_argument("--sessions", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--max-difference-ps", type=float, required=True)
    parser.add_argument("--max-difference-share", type=float, required=True)
    arguments = parser.parse_args()

    try:
        pairs = [(mode, corner) for mode in MODES for corner in CORNERS]
        if arguments.pairs:
            pairs = [tuple(pair.partition("_")[::2]) for pair in arguments.pairs]
            unknown = [f"{mode}_{corner}" for mode, corner in pairs if mode not in MODES or corner not in CORNERS]
            if unknown:
                raise CannotRun(f"no mode and corner {', '.join(unknown)}")
        pins, reports = measure(arguments, pairs)
        results = {}
        for mode, corner in pairs:
            view_report, flat_report = reports[mode, corner]
            view = read_report(view_report, mode, corner, "view")
            flat = read_report(flat_report, mode, corner, "flat")
            results[mode, corner] = compare(pins, view, flat, arguments.max_difference_ps,
                                            arguments.max_difference_share)
    except CannotRun as error:
        cannot_run(CHECK, error)

    # TABLES
    failed = []
    worst_lines = []
    for mode, corner in pairs:
        rows = results[mode, corner]
        write_rows(os.path.join(arguments.out, f"{mode}_{corner}.txt"), rows)
        faults, worst = summary(mode, corner, rows, pins)
        if not worst:
            print(f"  {mode} {corner}: FAIL, nothing timed")
            failed.append(f"{mode} {corner}")
            continue
        worst_lines.append(f"{mode} {corner} {worst[6]:+.1f} ({worst[0]} {worst[1]})")
        print(f"  {mode} {corner}: {'FAIL' if faults else 'PASS'}, {len(faults)} of {len(rows)} figures off; "
              f"worst {worst[6]:+.1f} ps at {worst[0]} {worst[1]} (limit {worst[7]:.1f})")
        if faults:
            failed.append(f"{mode} {corner}")

    ports = sum(1 for name, direction in pins.items() if in_scope(name, direction))
    summary_text = (f"{len(pairs) - len(failed)} of {len(pairs)} mode and corner pairs within "
                    f"{arguments.max_difference_ps:g} ps or {100 * arguments.max_difference_share:g}% of flat timing "
                    f"at {ports} ports")
    if failed:
        summary_text += f"; off: {', '.join(failed)}"
    summary_text += f"; worst {'; '.join(worst_lines)}; {arguments.views} against {arguments.db}"
    if arguments.liberty:
        summary_text += f", timing models replaced: {' '.join(arguments.liberty)}"
    verdict(CHECK, not failed, summary_text)


if __name__ == "__main__":
    main()
