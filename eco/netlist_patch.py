#!/usr/bin/env python3
"""Functional patch of a placed and routed netlist from the synthesis of changed RTL.

The layout's netlist and the new synthesis are simulated on the same random patterns at their leaves: ports,
constants and the outputs of registers, clock gates, latches and macros, which keep their names. A register, clock gate
or macro pin whose input differs between the two is an endpoint of the change, and a register that only the new
synthesis has is new. Each endpoint's cone of the new synthesis is built in the layout from those leaves. The result
is a Tcl file of edits for the layout stage.
"""

import argparse
import collections
import gzip
import random
import re
import sys

BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
STATE_PREFIXES = ("DFF", "SDF", "ICG", "DLL", "DHL", "DLH", "ASYNC")
CLOCK_PINS = {"CLK"}


def read_lef_pins(paths):
    """Pin directions of every master, and bus widths of the macros."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == master:
                    master = None
                    pin = None
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){}.,;\[\]:=]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Netlist:
    """A flat structural netlist: ports, instances and the bits on each pin."""

    def __init__(self, path, directions):
        self.ports = {}
        self.port_bits = collections.OrderedDict()
        self.instances = collections.OrderedDict()
        self.assigns = []
        self.directions = directions
        self.parse(path)
        self.index()

    def parse(self, path):
        with open(path) as source:
            stream = list(tokens(source.read()))
        position = 0

        def take():
            nonlocal position
            token = stream[position]
            position += 1
            return token

        def peek():
            return stream[position]

        def expression():
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(expression())
                    token = take()
                    if token == "}":
                        return bits
                    if token != ",":
                        raise ValueError(f"{path}: expected ',' in a concatenation, got {token!r}")
            if re.match(r"\d+'b", token):
                value = token.split("'b")[1]
                return [f"1'b{bit}" for bit in value]
            if peek() == "[":
                take()
                high = int(take())
                if peek() == ":":
                    take()
                    low = int(take())
                    take()
                    step = -1 if high >= low else 1
                    return [f"{token}[{i}]" for i in range(high, low + step, step)]
                take()
                return [f"{token}[{high}]"]
            if token in self.ports and self.ports[token][1] > 1:
                return [f"{token}[{i}]" for i in range(self.ports[token][1] - 1, -1, -1)]
            return [token]

        while position < len(stream):
            token = take()
            if token in ("module",):
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                width = 1
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = high - low + 1
                names = [take()]
                while peek() == ",":
                    take()
                    names.append(take())
                take()
                if token != "wire":
                    for name in names:
                        self.ports[name] = (token, width)
                        for i in range(width - 1, -1, -1):
                            bit = f"{name}[{i}]" if width > 1 else name
                            self.port_bits[bit] = token
            elif token == "assign":
                left = expression()
                if take() != "=":
                    raise ValueError(f"{path}: expected '=' in assign")
                right = expression()
                take()
                self.assigns.extend(zip(left, right))
            elif token == "endmodule":
                break
            else:
                master = token
                name = take()
                if take() != "(":
                    raise ValueError(f"{path}: expected '(' after instance {name}")
                pins = {}
                while peek() != ")":
                    if take() != ".":
                        raise ValueError(f"{path}: expected a named connection in {name}")
                    pin = take()
                    take()
                    bits = [] if peek() == ")" else expression()
                    take()
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for i, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - i}]"] = bit
                    if peek() == ",":
                        take()
                take()
                take()
                self.instances[name] = (master, pins)

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise KeyError(f"no LEF view of {master}")
        if pin not in pins:
            raise KeyError(f"{master} has no pin {pin}")
        return pins[pin]

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for bit, direction in self.port_bits.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in self.assigns:
            self.driver.setdefault(left, ("assign", right))

    def is_state(self, name):
        master = self.instances[name][0]
        return master.startswith(STATE_PREFIXES) or self.directions.get(master, {}).get("__block__", False)


def is_block(directions, master):
    return master.startswith("fake")


def read_functions(paths):
    """Output functions of every cell, as Python expressions over its input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


class Simulation:
    """Values of every net over the same random patterns at the leaves of several netlists."""

    def __init__(self, functions, width, salt=""):
        self.functions = functions
        self.salt = salt
        self.width = width
        self.mask = (1 << width) - 1

    def leaf(self, name):
        generator = random.Random(name + self.salt)
        if not self.salt:
            return generator.getrandbits(self.width)
        # Biased patterns: each leaf is 1 with its own probability, so that rare conditions occur.
        value = generator.getrandbits(self.width)
        for _ in range(generator.choice((0, 1, 2, 3))):
            value = (value & generator.getrandbits(self.width)) if generator.random() < 0.5 else \
                (value | generator.getrandbits(self.width))
        return value

    def of_netlist(self, netlist):
        values = {}
        sys.setrecursionlimit(100000)

        def value(net):
            if net in values:
                return values[net]
            if net.startswith("1'b"):
                result = self.mask if net[-1] == "1" else 0
            elif net not in netlist.driver:
                result = self.leaf(("undriven", net).__repr__())
            else:
                source = netlist.driver[net]
                if source[0] == "port":
                    result = self.leaf(repr(("port", source[1])))
                elif source[0] == "assign":
                    result = value(source[1])
                else:
                    name, pin = source
                    master, pins = netlist.instances[name]
                    if master.startswith("TIE"):
                        result = self.mask if master.startswith("TIEHI") else 0
                    elif state_master(master):
                        result = self.leaf(repr(("state", name, pin)))
                    else:
                        inputs = {p: value(n) for p, n in pins.items() if netlist.direction(master, p) != "OUTPUT"}
                        code = self.functions.get(master, {}).get(pin)
                        if code is None:
                            raise KeyError(f"no function for {master}/{pin}")
                        result = eval(code, {}, inputs) & self.mask
            values[net] = result
            return result

        for net in list(netlist.driver) + list(netlist.loads):
            value(net)
        return values


def state_master(master):
    return master.startswith(STATE_PREFIXES) or master.startswith("fake")


def function(master):
    """The logic of a master, without its drive strength and threshold."""
    match = re.match(r"^([A-Z0-9]+?)(?:x[0-9p]+[a-z]*)?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


def check(arguments, directions):
    """Random simulation of the patched layout against the new synthesis, pin by pin."""
    new = Netlist(arguments.new, directions)
    layout = Netlist(arguments.layout, directions)
    simulation = Simulation(read_functions(arguments.liberty), arguments.patterns)
    layout_keys = simulation.of_netlist(layout)
    new_keys = simulation.of_netlist(new)
    compared = 0
    faults = []
    for name, (master, pins) in new.instances.items():
        if not state_master(master):
            continue
        if name not in layout.instances:
            faults.append(f"{name} is missing from the layout")
            continue
        layout_pins = layout.instances[name][1]
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT":
                continue
            compared += 1
            if layout_keys.get(layout_pins.get(pin)) != new_keys[net]:
                faults.append(f"{name}/{pin} differs")
    for bit, direction in new.port_bits.items():
        if direction == "output" and not bit.startswith("scan_out"):
            compared += 1
            if layout_keys.get(bit) != new_keys.get(bit):
                faults.append(f"output {bit} differs")
    with open(arguments.report, "w") as report:
        report.write(f"compared {compared} state cell inputs and outputs on {arguments.patterns} random patterns\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
    if compared == 0:
        print("patch check: FAIL nothing was compared")
        return 1
    if faults:
        print(f"patch check: FAIL {len(faults)} of {compared} pins differ, first {faults[0]}")
        return 1
    print(f"patch check: PASS {compared} state cell inputs and outputs equal on {arguments.patterns} patterns")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--tcl", help="edits for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--check", action="store_true",
                        help="compare the inputs of every state cell and output of the patched layout with the new "
                             "synthesis, and write no edits")
    arguments = parser.parse_args()

    directions = read_lef_pins(arguments.lef)
    if arguments.check:
        sys.exit(check(arguments, directions))
    if not arguments.tcl:
        parser.error("--tcl is needed to write edits")
    new = Netlist(arguments.new, directions)
    layout = Netlist(arguments.layout, directions)
    simulation = Simulation(read_functions(arguments.liberty), arguments.patterns)
    layout_keys = simulation.of_netlist(layout)
    new_keys = simulation.of_netlist(new)

    faults = []

    # ENDPOINTS
    # Input pins of state cells and output ports whose cone differs, and state cells that are new.
    endpoints = []
    new_states = []
    for name, (master, pins) in new.instances.items():
        if not state_master(master):
            continue
        if name not in layout.instances:
            new_states.append(name)
            continue
        old_master, old_pins = layout.instances[name]
        if function(old_master).replace("SDFH", "DFFHQN") != function(master):
            faults.append(f"{name} is {old_master} in the start and {master} now")
            continue
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "OUTPUT":
                continue
            if pin not in old_pins:
                faults.append(f"{name} has no pin {pin} in the start")
                continue
            if layout_keys.get(old_pins[pin]) != new_keys[net]:
                if pin in CLOCK_PINS:
                    faults.append(f"the clock of {name} changed")
                endpoints.append((name, pin, net))
    removed_states = [name for name, (master, _) in layout.instances.items()
                      if state_master(master) and name not in new.instances and not name.startswith("scan_lockup_")]
    for name in removed_states:
        faults.append(f"state cell {name} is gone from the new synthesis")
    changed_ports = []
    for bit, direction in new.port_bits.items():
        if direction != "output":
            continue
        if bit.startswith("scan_out"):
            continue
        if layout_keys.get(bit) != new_keys.get(bit):
            changed_ports.append(bit)

    # SOURCES IN THE LAYOUT
    # A changed cone is rebuilt from the outputs of registers, clock gates and macros, by their names, and from the
    # ports. Nothing is matched by value: a net can carry the same values on every pattern and still differ on a rare
    # state (a layout net that also depended on the 48 write table entries being all free did so, and a gate of
    # the new synthesis that equals the register allocating but for a rare state). Clocks are taken from the
    # layout's tree, which only buffers them.
    clock_sources = {}
    for net, driver in layout.driver.items():
        if driver[0] in ("port", "assign"):
            continue
        name, pin = driver
        key = layout_keys[net]
        rank = 1 if function(layout.instances[name][0]) in BUFFERS else 0
        if key not in clock_sources or rank < clock_sources[key][0]:
            clock_sources[key] = (rank, ("pin", name, pin))
    clock_sources = {key: source for key, (rank, source) in clock_sources.items()}

    # Input ports reach the logic through their buffer in the layout.
    port_source = {}
    for bit, direction in layout.port_bits.items():
        if direction != "input":
            continue
        loads = layout.loads.get(bit, [])
        if len(loads) == 1 and loads[0][0] != "port" and \
                function(layout.instances[loads[0][0]][0]) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            port_source[bit] = ("pin", loads[0][0], "Y")
        else:
            port_source[bit] = ("port", bit)

    # PATCH
    lines = []
    created = {}
    made_nets = {}
    counts = collections.Counter()

    def source_of(net):
        if net.startswith("1'b"):
            return tie(net[-1])
        driver = new.driver.get(net)
        if driver is None:
            faults.append(f"net {net} of the new synthesis has no driver")
            return ("net", "undriven")
        if driver[0] == "port":
            return port_source[driver[1]]
        if driver[0] == "assign":
            return source_of(driver[1])
        name, pin = driver
        master = new.instances[name][0]
        if master.startswith("TIE"):
            return tie("1" if master.startswith("TIEHI") else "0")
        if state_master(master):
            if name in layout.instances:
                return ("pin", name, pin)
            return ("pin", build(name), pin)
        return ("pin", build(name), pin)

    def tie(value):
        name = f"eco_tie_{'high' if value == '1' else 'low'}"
        if name not in created:
            master = "TIEHIx1_ASAP7_75t_R" if value == "1" else "TIELOx1_ASAP7_75t_R"
            created[name] = name
            lines.append(f"patch_cell {name} {master}")
            counts["cells"] += 1
        return ("pin", name, "H" if value == "1" else "L")

    def build(name):
        """Creates the new cell behind a net of the new synthesis, with its input cone."""
        if name in created:
            return created[name]
        master, pins = new.instances[name]
        state = state_master(master)
        if state:
            cell_name = name
            if master.startswith("DFFHQN"):
                master = master.replace("DFFHQN", "SDFH", 1)
                lines.append(f"patch_cell {{{cell_name}}} {master} scan")
            else:
                lines.append(f"patch_cell {{{cell_name}}} {master}")
        else:
            cell_name = f"eco_cell_{counts['cells']}"
            lines.append(f"patch_cell {cell_name} {master}")
        counts["cells"] += 1
        created[name] = cell_name
        for pin, net in sorted(pins.items()):
            if new.direction(master if not state else new.instances[name][0], pin) == "OUTPUT":
                continue
            if pin in CLOCK_PINS and state:
                clock_source = source_of_clock(net)
                lines.append(f"patch_clock {{{cell_name}}} {pin} {{{clock_source}}}")
                continue
            connect(cell_name, pin, source_of(net))
        return cell_name

    def source_of_clock(net):
        key = new_keys[net]
        driver = new.driver.get(net)
        if driver and driver[0] in new.instances and state_master(new.instances[driver[0]][0]):
            if driver[0] in layout.instances:
                return " ".join(("pin", driver[0], driver[1]))
            return " ".join(("pin", build(driver[0]), driver[1]))
        if key in clock_sources:
            return " ".join(clock_sources[key])
        faults.append(f"clock net {net} has no source in the layout")
        return "none"

    def connect(cell_name, pin, source, command="patch_connect"):
        lines.append(f"{command} {{{cell_name}}} {pin} {{{' '.join(source)}}}")

    for name, pin, net in endpoints:
        if name in created:
            continue
        connect(name, pin, source_of(net), "patch_reconnect")
        counts["endpoints"] += 1
    for name in new_states:
        build(name)
        counts["new_states"] += 1
    for bit in changed_ports:
        driver = layout.driver.get(bit)
        if driver is None or driver[0] in ("port", "assign"):
            faults.append(f"output {bit} has no cell driver in the layout")
            continue
        buffer_name, _ = driver
        if function(layout.instances[buffer_name][0]) not in ("BUF",):
            faults.append(f"output {bit} is driven by {buffer_name}, not a buffer")
            continue
        connect(buffer_name, "A", source_of(bit), "patch_reconnect")
        counts["ports"] += 1

    with open(arguments.report, "w") as report:
        report.write(f"registers and other state cells with a changed input: "
                     f"{len({name for name, _, _ in endpoints})}\n")
        report.write(f"endpoint pins: {len(endpoints)}\n")
        report.write(f"new state cells: {len(new_states)}\n")
        report.write(f"changed output ports: {len(changed_ports)}\n")
        report.write(f"cells created: {counts['cells']}\n")
        for name, pin, _ in endpoints:
            report.write(f"endpoint {name}/{pin}\n")
        for name in new_states:
            report.write(f"new {name} {new.instances[name][0]}\n")
        for bit in changed_ports:
            report.write(f"port {bit}\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
    with open(arguments.tcl, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")
    print(f"patch: {len({name for name, _, _ in endpoints})} changed state cells, {len(endpoints)} endpoint pins, "
          f"{len(new_states)} new state cells, {len(changed_ports)} output ports, {counts['cells']} cells created")
    if faults:
        for fault in faults:
            print(f"patch: FAULT {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()
