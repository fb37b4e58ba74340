#!/usr/bin/env python3
# Copies a timing model with the clock-to-output tables of one output pin scaled up by a tenth, as if the model had
# been written from a slower layout of that one path.
import argparse
import re
import sys

SCALE = 1.10


def pin_group(text, pin):
    """The span of the pin's group, from its name to its closing brace."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    sys.exit(f"the group of {pin} does not close")


def scaled(match):
    numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group()) * SCALE:.2f}",
                     match.group(2))
    return match.group(1) + numbers + match.group(3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    parser.add_argument("--pin", required=True)
    arguments = parser.parse_args()

    text = open(arguments.good).read()
    start, end = pin_group(text, arguments.pin)
    group, count = re.subn(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)", scaled,
                           text[start:end], flags=re.S)
    if count == 0:
        sys.exit(f"{arguments.pin} has no clock-to-output table")
    open(arguments.bad, "w").write(text[:start] + group + text[end:])
    print(f"{arguments.pin}: {count} clock-to-output tables scaled by {SCALE}")


if __name__ == "__main__":
    main()
