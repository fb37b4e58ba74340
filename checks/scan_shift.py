#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as verilog  # noqa: E402
from common import CannotRun, cannot_run, log_tail, need_file, run, verdict  # noqa: E402

CHECK = "scan-shift"
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^(DLL|DHL)")
OUTPUT_GATE = re.compile(r"^AND2x")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
RESULT = re.compile(r"^chain (\d+) length (\d+) inverted ([01]) compared (\d+) mismatches (\d+) unknown (\d+) "
                    r"first_mismatch (-?\d+)$")


def plain(name):
    return name.replace("\\", "")


def read_chain_report(path):
    need_file(path, "chain report")
    chains = {}
    lines = [line for line in open(path) if line.strip()]
    if not lines or lines[0].split()[:3] != ["chain", "flops", "hops"]:
        raise CannotRun(f"{path}: no header 'chain flops hops first last'")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 5 or not all(word.isdigit() for word in words[:3]):
            raise CannotRun(f"{path}: can't read '{line.strip()}'")
        chains[int(words[0])] = {"flops": int(words[1]), "hops": int(words[2]),
                                 "first": plain(words[3]), "last": plain(words[4])}
    return chains


# TRACING
# A chain is followed backwards from its scan output, through buffers, inverters, lockup latches and the output
# gate on test_mode, to its scan input. Every net has one driver, so the walk is unique. Any other cell on the
# way is a fault of the chain.
def trace_chains(design, outputs):
    drivers = {}
    for cell, name, pins in design.instances:
        model = verilog.kit_cell(cell)
        if model not in outputs and cell not in outputs:
            raise CannotRun(f"no model for cell {cell} ({name})")
        for pin in outputs.get(model, outputs.get(cell, ())):
            for net in pins.get(pin, []):
                drivers[net] = (cell, name, pin)
    instances = {name: (cell, pins) for cell, name, pins in design.instances}

    scan_outputs = sorted((port for port in design.ports if port.startswith("scan_out[")),
                          key=lambda port: int(port[9:-1]))
    if not scan_outputs:
        raise CannotRun("the netlist has no scan_out port")
    chains = {}
    for port in scan_outputs:
        index = int(port[9:-1])
        net = design.resolve(port)
        flops = []
        inversions = 0
        latches = 0
        problem = None
        seen = set()
        while True:
            if net == f"scan_in[{index}]":
                break
            if net in design.ports and design.ports[net] == "input":
                problem = f"reaches input {net}"
                break
            if net in seen:
                problem = f"loops at net {net}"
                break
            seen.add(net)
            if net not in drivers:
                problem = f"net {net} has no driver" if not re.match(r"\d*'", net) else f"is tied to {net}"
                break
            cell, name, pin = drivers[net]
            pins = instances[name][1]
            if SCAN_FLOP.match(cell):
                flops.append(name)
                inversions += 1
                source = "SI"
            elif LATCH.match(cell):
                latches += 1
                source = "D"
            elif BUFFER.match(cell):
                source = "A"
            elif OUTPUT_GATE.match(cell) and name.startswith("scan_out_gate_"):
                source = "A"
            elif INVERTER.match(cell):
                inversions += 1
                source = "A"
            else:
                problem = f"passes {cell} {name}"
                break
            if len(pins.get(source, [])) != 1:
                problem = f"{name} has no {source} connection"
                break
            net = design.resolve(pins[source][0])
        flops.reverse()
        chains[index] = {"flops": flops, "inverted": inversions % 2, "latches": latches, "problem": problem}
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist to check, or to write from --db")
    parser.add_argument("--db", help="layout database to take the netlist from")
    parser.add_argument("--layout", help="command line of the layout tool, with --db")
    parser.add_argument("--chains", required=True, help="chain report of the stitching step")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command line of the gate-level simulator")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    try:
        if arguments.db:
            verilog.from_database(arguments.db, arguments.netlist, arguments.layout)
        need_file(arguments.netlist, "netlist")
        expected = read_chain_report(arguments.chains)
        for path in arguments.macro_models:
            need_file(path, "macro model")
        outputs = verilog.model_outputs(verilog.model_files(arguments.flow_home) + arguments.macro_models)
        design = verilog.read(arguments.netlist)
        traced = trace_chains(design, outputs)
        if sorted(traced) != sorted(expected):
            raise CannotRun(f"the netlist has chains {sorted(traced)} and the report {sorted(expected)}")

        # STRUCTURE
        faults = []
        for index, chain in sorted(traced.items()):
            report = expected[index]
            if chain["problem"]:
                faults.append(f"chain {index} {chain['problem']}")
                continue
            if len(chain["flops"]) != report["flops"]:
                faults.append(f"chain {index} traces {len(chain['flops'])} flops, the report {report['flops']}")
            elif (plain(chain["flops"][0]), plain(chain["flops"][-1])) != (report["first"], report["last"]):
                faults.append(f"chain {index} runs from {chain['flops'][0]} to {chain['flops'][-1]}, "
                              f"the report from {report['first']} to {report['last']}")
            if chain["latches"] != report["hops"]:
                faults.append(f"chain {index} has {chain['latches']} lockup latches, the report {report['hops']} hops")

        # SIMULATION
        # Lengths come from the report, so a chain that the netlist shortens or lengthens fails in simulation too.
        os.makedirs(arguments.out, exist_ok=True)
        chain_file = os.path.join(arguments.out, "chains.txt")
        with open(chain_file, "w") as output:
            for index, chain in sorted(traced.items()):
                output.write(f"{index} {expected[index]['flops']} {chain['inverted']}\n")

        file_list = verilog.simulation_files(arguments.netlist, arguments.out, arguments.flow_home,
                                             arguments.macro_models, "scan_shift_tb.sv")
        log = os.path.join(arguments.out, "simulation.log")
        code = run(arguments.simulator, ["-f", file_list, "--top", "scan_shift_tb", f"+chains={chain_file}"],
                   log, arguments.timeout)
        results = {}
        for line in open(log, errors="replace"):
            found = RESULT.match(line.strip())
            if found:
                results[int(found.group(1))] = [int(value) for value in found.groups()[1:]]
        if sorted(results) != sorted(traced):
            raise CannotRun(f"the simulation reported {len(results)} of {len(traced)} chains, exit {code} "
                            f"(log {log}):\n{log_tail(log)}")
        for index, (length, inverted, compared, mismatches, unknown, first) in sorted(results.items()):
            if mismatches:
                faults.append(f"chain {index} of {length} flops: {mismatches} of {compared} bits wrong "
                              f"({unknown} unknown), first at shift cycle {first}")
        if not faults and code != 0:
            raise CannotRun(f"the simulation exited {code} with every chain matching (log {log})")
    except (CannotRun, verilog.NetlistError) as error:
        cannot_run(CHECK, error)

    lengths = [expected[index]["flops"] for index in traced]
    summary = (f"{len(traced)} chains of {min(lengths)} to {max(lengths)} flops, "
               f"{sum(chain['inverted'] for chain in traced.values())} inverting, in {arguments.db or arguments.netlist}")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        more = f" and {len(faults) - 1} more" if len(faults) > 1 else ""
        verdict(CHECK, False, f"{faults[0]}{more}; {summary}")
    verdict(CHECK, True, f"every chain shifts its pattern out after exactly its length; {summary}")


if __name__ == "__main__":
    main()
