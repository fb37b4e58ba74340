#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from common import CannotRun, cannot_run, need_file  # noqa: E402

CHECK = "power-units"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
POWERS = COLUMNS[2:]
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")

# Cells at the top level, by the names that the tree builder, the hold repair and the port buffering give them
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clknet|eco_clock_buffer)")
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_BUFFER_NAME = re.compile(r"^(eco_)?port_(output_)?buffer_?\d+$")
# The clock muxes are wrappers whose cell lies on the tree.
CLOCK_MUX_UNIT = re.compile(r"clock_mux")

CLOCK_TREE = "clock tree buffers"
HOLD = "hold buffers"
PORT = "port buffers"
OTHER = "other"
GROUPS = ("macros", "clock tree", "sequential", "combinational")


def read_rows(path):
    with open(need_file(path, "power table"), newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header is None:
            raise CannotRun(f"{path} has no header")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise CannotRun(f"{path} lacks the columns {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header) or not fields[index["instance"]] or not fields[index["cell"]]:
                raise CannotRun(f"{path} line {number} not parsed: {fields}")
            try:
                powers = [float(fields[index[column]]) for column in POWERS]
            except ValueError:
                raise CannotRun(f"{path} line {number} not parsed: {fields}") from None
            rows.append((fields[index["instance"]], fields[index["cell"]], powers))
    if not rows:
        raise CannotRun(f"{path} has no instances")
    return rows


def unit_of(instance):
    path = re.split(r"[./]", instance, maxsplit=1)
    if len(path) == 2:
        return path[0]
    if CLOCK_TREE_NAME.match(instance):
        return CLOCK_TREE
    if HOLD_NAME.match(instance):
        return HOLD
    if PORT_BUFFER_NAME.match(instance):
        return PORT
    return OTHER


def group_of(unit, cell):
    if not STANDARD_CELL.match(cell):
        return "macros"
    if unit == CLOCK_TREE or CLOCK_GATE.match(cell) or CLOCK_MUX_UNIT.search(unit):
        return "clock tree"
    if SEQUENTIAL.match(cell):
        return "sequential"
    return "combinational"


def unit_order(unit):
    bank = re.match(r"^g_bank\[(\d+)\]$", unit)
    if bank:
        return (0, int(bank.group(1)), unit)
    if unit in (CLOCK_TREE, HOLD, PORT, OTHER):
        return (2, (CLOCK_TREE, HOLD, PORT, OTHER).index(unit), unit)
    return (1, 0, unit)


def print_table(title, totals, order):
    print(f"{title:<24} {'cells':>7} {'internal_uw':>12} {'switching_uw':>12} {'leakage_uw':>11} {'total_uw':>11}")
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for key in order:
        count, powers = totals[key]
        print(f"{key:<24} {count:>7} " + " ".join(f"{value * 1e6:>{width}.2f}"
                                                  for value, width in zip(powers, (12, 12, 11, 11))))
        sums[0] += count
        sums[1:] = [total + value for total, value in zip(sums[1:], powers)]
    print(f"{'all':<24} {sums[0]:>7} " + " ".join(f"{value * 1e6:>{width}.2f}"
                                                  for value, width in zip(sums[1:], (12, 12, 11, 11))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instances.tsv of sign-off's power step")
    parser.add_argument("--unattributed", type=int, default=12, help="name patterns of other rows to list")
    arguments = parser.parse_args()

    try:
        rows = read_rows(arguments.instances)
    except (CannotRun, OSError, csv.Error) as error:
        cannot_run(CHECK, error)

    units = defaultdict(lambda: [0, [0.0] * 4])
    groups = defaultdict(lambda: [0, [0.0] * 4])
    patterns = defaultdict(lambda: [0, [0.0] * 4])
    physical = [0, [0.0] * 4]
    for instance, cell, powers in rows:
        if PHYSICAL_ONLY.match(cell):
            physical[0] += 1
            physical[1] = [total + value for total, value in zip(physical[1], powers)]
            continue
        unit = unit_of(instance)
        for table, key in ((units, unit), (groups, group_of(unit, cell))):
            table[key][0] += 1
            table[key][1] = [total + value for total, value in zip(table[key][1], powers)]
        if unit == OTHER:
            pattern = re.sub(r"\d+", "N", instance)
            patterns[pattern][0] += 1
            patterns[pattern][1] = [total + value for total, value in zip(patterns[pattern][1], powers)]

    print(f"power by unit from {arguments.instances}")
    print_table("unit", units, sorted(units, key=unit_order))
    print()
    print_table("group", groups, [group for group in GROUPS if group in groups])
    print()
    print(f"{physical[0]} tap, fill and decap cells left out, {physical[1][3] * 1e6:.2f} uW in all")
    other = units.get(OTHER, [0, [0.0] * 4])
    print(f"not attributed to a unit: {other[0]} cells at the top level without a unit's name, "
          f"{other[1][3] * 1e6:.2f} uW; their names, largest power first:")
    listed = sorted(patterns.items(), key=lambda item: -item[1][1][3])
    for pattern, (count, powers) in listed[:arguments.unattributed]:
        print(f"  {pattern:<32} {count:>7} cells {powers[3] * 1e6:>11.2f} uW")
    if len(listed) > arguments.unattributed:
        rest = listed[arguments.unattributed:]
        print(f"  {len(rest)} other patterns, {sum(count for _, (count, _) in rest)} cells, "
              f"{sum(powers[3] for _, (_, powers) in rest) * 1e6:.2f} uW")


if __name__ == "__main__":
    main()
