#!/usr/bin/env python3
"""Writes the cells that the ECO removed from the start layout into the sign-off configuration's [frozen] except list.

Fill cells are left out: the finish stage fills every row again. Start cells that moved are listed as well, and
counted apart, since only the repair of the flow's ECO round moves any.
"""

import argparse
import re

BEGIN = "# BEGIN REMOVED CELLS (written by eco/frozen_except.py from the ECO's final DEF)"
END = "# END REMOVED CELLS"


def components(path):
    cells = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            cells[name] = (master, place.groups() if place else None)
    if not cells:
        raise SystemExit(f"frozen_except: no components in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)
    removed = []
    moved = []
    for name, (master, place) in start.items():
        if master.startswith("FILLER"):
            continue
        if name not in final:
            removed.append(name.replace("\\", ""))
        elif final[name][1] != place:
            moved.append(name.replace("\\", ""))

    with open(arguments.config) as config:
        text = config.read()
    if BEGIN not in text or END not in text:
        raise SystemExit(f"frozen_except: {arguments.config} has no marked list")
    entries = "".join(f'  "{name}",\n' for name in sorted(removed + moved))
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    with open(arguments.config, "w") as config:
        config.write(f"{head}{BEGIN}\nexcept = [\n{entries}]\n{END}{tail}")
    print(f"frozen_except: {len(removed)} removed and {len(moved)} moved start cells listed")
    for name in moved:
        print(f"frozen_except: moved {name}")


if __name__ == "__main__":
    main()
