import glob
import os
import re

from common import log_tail, run

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KIT_MODELS = "platforms/asap7/verilog/stdcell"
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class NetlistError(Exception):
    """The netlist or a cell model can't be read."""


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port bit -> "input" or "output"
        self.instances = []      # (cell, instance, {pin: [net, ...]})
        self.aliases = {}        # net -> net it is assigned from

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def _tokens(path):
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def _statements(path):
    statement = []
    for token in _tokens(path):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield [token]
        else:
            statement.append(token)
    if any(statement):
        raise NetlistError(f"{path}: text after the last statement")


def _bit_names(words):
    msb = lsb = None
    names = []
    position = 0
    while position < len(words):
        word = words[position]
        if word == "[":
            close = words.index("]", position)
            msb, lsb = int(words[position + 1]), int(words[position + 3])
            position = close + 1
            continue
        if word != ",":
            if msb is None:
                names.append(word)
            else:
                step = 1 if lsb <= msb else -1
                names.extend(f"{word}[{bit}]" for bit in range(lsb, msb + step, step))
        position += 1
    return names


def _expression(words, position):
    """One connection: a net, a bit of a bus, a constant or a concatenation. Returns (nets, next position)."""
    word = words[position]
    if word == "{":
        nets = []
        position += 1
        while words[position] != "}":
            if words[position] == ",":
                position += 1
                continue
            part, position = _expression(words, position)
            nets.extend(part)
        return nets, position + 1
    if word == ")":
        return [], position
    if position + 3 < len(words) and words[position + 1] == "[" and words[position + 3] == "]":
        return [f"{word}[{words[position + 2]}]"], position + 4
    return [word], position + 1


def read(path):
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist {path}")
    netlist = None
    for words in _statements(path):
        if not words:
            continue
        head = words[0]
        if head == "module":
            if netlist is not None:
                raise NetlistError(f"{path}: more than one module; a flat netlist is expected")
            netlist = Netlist(words[1])
        elif netlist is None:
            raise NetlistError(f"{path}: '{' '.join(words[:4])}' before the module")
        elif head in ("input", "output"):
            for name in _bit_names(words[1:]):
                netlist.ports[name] = head
        elif head in ("wire", "endmodule"):
            continue
        elif head == "assign":
            equals = words.index("=")
            target, _ = _expression(words, 1)
            source, _ = _expression(words, equals + 1)
            if len(target) != 1 or len(source) != 1:
                raise NetlistError(f"{path}: assign of a bus: {' '.join(words)}")
            netlist.aliases[target[0]] = source[0]
        elif len(words) >= 3 and words[2] == "(":
            pins = {}
            position = 3
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != "." or words[position + 2] != "(":
                    raise NetlistError(f"{path}: instance {words[1]} has a connection that is not by name")
                pin = words[position + 1]
                nets, position = _expression(words, position + 3)
                if words[position] != ")":
                    raise NetlistError(f"{path}: can't read pin {pin} of {words[1]}")
                pins[pin] = nets
                position += 1
            netlist.instances.append((words[0], words[1], pins))
        else:
            raise NetlistError(f"{path}: can't read '{' '.join(words[:6])}'")
    if netlist is None:
        raise NetlistError(f"{path}: no module")
    return netlist


def kit_cell(cell):
    """The kit's model name of a cell: every threshold flavour shares the regular one's model."""
    return THRESHOLD.sub("_ASAP7_75t_R", cell)


def model_files(flow_home):
    files = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS, "asap7sc7p5t_*.v")))
    if len(files) < 5:
        raise NetlistError(f"the kit's cell models are missing in {os.path.join(flow_home, KIT_MODELS)}")
    return files + [os.path.join(flow_home, KIT_MODELS, "empty.v")]


def model_outputs(paths):
    """Output pins of every module in the given model files."""
    outputs = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"no model file {path}")
        module = None
        for line in open(path, errors="replace"):
            if re.match(r"\s*(endmodule|primitive)\b", line):
                module = None
                continue
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs[module] = set()
                continue
            found = re.match(r"\s*output\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
            if found and module:
                outputs[module].update(name.strip() for name in found.group(1).split(",") if name.strip())
    return outputs


def simulation_files(netlist_path, out, flow_home, macro_models, testbench):
    """Write the simulator's file list: the kit's cells, the macro models, a copy of the netlist and the testbench."""
    os.makedirs(out, exist_ok=True)
    kit = model_files(flow_home)
    for path in macro_models:
        if not os.path.isfile(path):
            raise NetlistError(f"no macro model {path}")

    # Every threshold flavour runs on the regular cell's model, which has the same function.
    copy = os.path.join(out, "netlist.v")
    with open(netlist_path) as source, open(copy, "w") as output:
        for line in source:
            output.write(re.sub(r"^(\s*\w+)_ASAP7_75t_(L|SL|SRAM)\b", r"\1_ASAP7_75t_R", line))

    here = os.path.dirname(os.path.abspath(__file__))
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as output:
        output.write(f"+incdir+{here}\n")
        for path in kit + [os.path.abspath(path) for path in macro_models]:
            output.write(f"{path}\n")
        output.write(f"{os.path.abspath(copy)}\n{os.path.join(here, testbench)}\n")
    return file_list


def from_database(database, path, layout, timeout=900):
    """Write the netlist of a layout database with the layout tool, every time, so it never lags the database."""
    if not os.path.isfile(database):
        raise NetlistError(f"no database {database}")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    if os.path.exists(path):
        os.remove(path)
    log = os.path.splitext(path)[0] + ".log"
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    code = run(layout, [script], log, timeout, {"CHECK_DB": database, "CHECK_NETLIST": path})
    if code != 0 or not os.path.isfile(path):
        raise NetlistError(f"the netlist of {database} was not written, exit {code} (log {log}):\n{log_tail(log)}")
    return path
