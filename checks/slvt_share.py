#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as verilog  # noqa: E402
from common import CannotRun, cannot_run, need_file, verdict  # noqa: E402

CHECK = "slvt-share"
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
# Taps, fill and decap have no function and are left out of the count.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist to check, or to write from --db")
    parser.add_argument("--db", help="layout database to take the netlist from")
    parser.add_argument("--layout", help="command line of the layout tool, with --db")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--max-share", type=float, required=True)
    arguments = parser.parse_args()

    try:
        if arguments.db:
            verilog.from_database(arguments.db, arguments.netlist, arguments.layout)
        design = verilog.read(need_file(arguments.netlist, "netlist"))
        flavours = Counter()
        skipped = 0
        for cell, name, _ in design.instances:
            found = STANDARD_CELL.match(cell)
            if found:
                if PHYSICAL_ONLY.match(found.group(1)):
                    skipped += 1
                else:
                    flavours[found.group(2)] += 1
            elif cell not in arguments.macros:
                raise CannotRun(f"{name} is a {cell}, neither a standard cell of the kit nor a macro")
        total = sum(flavours.values())
        if total == 0:
            raise CannotRun(f"no standard cells in {arguments.netlist}")
    except (CannotRun, verilog.NetlistError) as error:
        cannot_run(CHECK, error)

    share = flavours["SL"] / total
    mix = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("R", "L", "SL", "SRAM") if flavours[flavour])
    verdict(CHECK, share <= arguments.max_share,
            f"SLVT {flavours['SL']} of {total} standard cells, {100 * share:.1f}% (limit {100 * arguments.max_share:g}%; "
            f"{mix}; {skipped} tap, fill and decap cells not counted) in {arguments.db or arguments.netlist}")


if __name__ == "__main__":
    main()
