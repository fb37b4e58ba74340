#!/usr/bin/env python3
# Exchanges the scan inputs of the 100th and 200th flops of chain 5 in a copy of a netlist. The 100 flops
# between them then shift in a closed loop, and the chain is 100 flops short.
import argparse
import glob
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import netlist as verilog  # noqa: E402
from scan_shift import trace_chains  # noqa: E402

CHAIN = 5
POSITIONS = (100, 200)


def scan_input(text, instance):
    """The span of the text that connects the instance's SI pin."""
    statement = re.compile(r"\s\\?" + re.escape(instance) + r"\s*\((?:[^;])*?\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    found = statement.search(text)
    if not found:
        sys.exit(f"no SI connection of {instance}")
    return found.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good")
    parser.add_argument("bad")
    arguments = parser.parse_args()

    design = verilog.read(arguments.good)
    models = verilog.model_files(os.environ["FLOW_HOME"]) + glob.glob(os.path.join(ROOT, "sim", "macros", "*.sv"))
    flops = trace_chains(design, verilog.model_outputs(models))[CHAIN]["flops"]
    first, second = (flops[position] for position in POSITIONS)
    text = open(arguments.good).read()
    spans = sorted([scan_input(text, first), scan_input(text, second)])
    (start_one, end_one), (start_two, end_two) = spans
    text = (text[:start_one] + text[start_two:end_two] + text[end_one:start_two] + text[start_one:end_one]
            + text[end_two:])
    open(arguments.bad, "w").write(text)
    print(f"chain {CHAIN}: scan inputs of {first} and {second} exchanged")


if __name__ == "__main__":
    main()
