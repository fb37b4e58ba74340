#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets of the plan."""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# PIN SIDES OF THE PLAN
# Edge names: notch_south (y = H/2, east half), notch_west (x = W/2, north half), north, south_strip (south edge,
# west of the shadow row), west.
PIN_SIDES = [
    ("notch_south", ["core_clk", "core_rst_n", "axi_aw*", "axi_w*", "axi_b*"]),
    ("notch_west", ["axi_ar*", "axi_r*"]),
    ("north", ["throttle"]),
    ("south_strip", ["fail_*", "ring_out_*"]),
    ("west", ["ring_in_*", "ring_clk", "ring_rst_n", "scan_*", "test_mode"]),
]
ALLOWED_ORIENTATIONS = {"N", "FN"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
TAP = {"CORE WELLTAP", "ENDCAP", "CORE ENDCAP"}


class CheckError(Exception):
    """The check can't run: a file, a section or a setting is missing."""


def match(name, patterns):
    bare = name.replace("\\", "")
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), bare) for p in patterns)


def read_settings(path):
    if not os.path.isfile(path):
        raise CheckError(f"no settings file {path}")
    settings = {}
    for line in open(path):
        found = re.match(r"^set (\w+) (.+?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"settings lack {name}")
    return kind(settings[name])


def read_lefs(platform):
    cells = {}
    files = glob.glob(os.path.join(platform, "lef", "*.lef"))
    if not files:
        raise CheckError(f"no LEF files in {platform}/lef")
    for path in files:
        macro = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                cells[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS":
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def orient(x, y, orientation):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x)}[orientation]


def point_in_polygon(x, y, points):
    inside = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < (x1 - x0) * (y - y0) / (y1 - y0) + x0:
            inside = not inside
    return inside


def def_statements(text, section):
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        raise CheckError(f"the DEF has no {section} section")
    return [s.strip() for s in found.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF file {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise CheckError("the DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    layout = {"points": points, "components": {}, "pins": {}, "nets": {}, "blockages": []}

    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        layout["components"][words[1]] = {
            "master": words[2],
            "place": (float(placed.group(2)) / scale, float(placed.group(3)) / scale) if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shape = None
        if layer and placed:
            x, y = int(placed.group(2)), int(placed.group(3))
            corners = [orient(int(layer.group(i)), int(layer.group(j)), placed.group(4)) for i, j in ((2, 3), (4, 5))]
            shape = [(x + cx) / scale for cx, _ in corners] + [(y + cy) / scale for _, cy in corners]
            shape = (min(shape[:2]), min(shape[2:]), max(shape[:2]), max(shape[2:]))
        layout["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "shape": shape,
            "place": (float(placed.group(2)) / scale, float(placed.group(3)) / scale) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for statement in (blockages.group(1).split(";") if blockages else []):
        if "PLACEMENT" not in statement:
            continue
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            layout["blockages"].append(([float(v) / scale for v in box], "SOFT" in statement))

    for statement in def_statements(text, "NETS"):
        words = statement.split()
        layout["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    return layout


def read_netlist_area(path, cells):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    area = 0.0
    count = 0
    for master in re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", open(path).read(), re.M):
        cell = cells.get(master)
        if cell and not cell["class"].startswith("BLOCK"):
            area += cell["size"][0] * cell["size"][1]
            count += 1
    if not count:
        raise CheckError(f"{path} holds no cells of the kit")
    return area


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, faults, figure=""):
        if faults:
            self.failed += 1
            print(f"FAIL  {name}  {figure}")
            for fault in faults[:10]:
                print(f"      {fault}")
            if len(faults) > 10:
                print(f"      and {len(faults) - 10} more")
        else:
            self.passed += 1
            print(f"PASS  {name}  {figure}")


def inside(box, outer):
    return box[0] >= outer[0] - 1e-3 and box[1] >= outer[1] - 1e-3 and box[2] <= outer[2] + 1e-3 and box[3] <= outer[3] + 1e-3


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    cells = read_lefs(args.platform)
    layout = read_def(args.def_file)
    synthesized_area = read_netlist_area(args.netlist, cells)
    report = Report()

    def size(master):
        if master not in cells:
            raise CheckError(f"no LEF for {master}")
        return cells[master]["size"]

    def box_of(component):
        width, height = size(component["master"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["place"]
        return (x, y, x + width, y + height)

    macros = {name: c for name, c in layout["components"].items() if cells.get(c["master"], {}).get("class", "").startswith("BLOCK")}

    # OUTLINE
    points = layout["points"]
    xs = sorted({p[0] for p in points})
    ys = sorted({p[1] for p in points})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    notch = (xs[0] + width / 2, ys[0] + height / 2)
    faults = []
    aspect = width / height if height else 0
    if len(points) != 6:
        faults.append(f"the die has {len(points)} corners, an L has 6")
    elif not any(abs(p[0] - notch[0]) < 1 and abs(p[1] - notch[1]) < 1 for p in points):
        faults.append("no inner corner at the middle of the box")
    elif any(p[0] > notch[0] + 1 and p[1] > notch[1] + 1 for p in points):
        faults.append("the cut corner is not the northeast quarter")
    aspect_target = setting(settings, "box_aspect", float)
    if abs(aspect - aspect_target) > 0.1:
        faults.append(f"box aspect {aspect:.2f}, target {aspect_target}")
    report.item("outline", faults, f"box {width:.1f} x {height:.1f} um, aspect {aspect:.2f}")

    # UTILIZATION
    l_area = 0.75 * width * height if len(points) == 6 else width * height
    macro_area = sum(size(c["master"])[0] * size(c["master"])[1] for c in macros.values())
    utilization = (macro_area + synthesized_area) / l_area
    target = setting(settings, "start_utilization", float)
    faults = [] if abs(utilization - target) <= 0.02 else [f"starting utilization {utilization:.3f}, target {target}"]
    report.item("utilization", faults,
                f"{utilization * 100:.1f}% ({macro_area:.0f} um2 macros + {synthesized_area:.0f} um2 cells over {l_area:.0f} um2)")

    # MACROS
    faults = []
    for name, component in macros.items():
        if component["place"] is None:
            faults.append(f"{name} is not placed")
        elif component["orient"] not in ALLOWED_ORIENTATIONS:
            faults.append(f"{name} has orientation {component['orient']}")
    shadows = sorted((box_of(c)[0], name, c) for name, c in macros.items()
                     if c["master"] == setting(settings, "shadow_master") and c["place"])
    if len(shadows) != 16:
        faults.append(f"{len(shadows)} shadow macros, 16 planned")
    elif len({round(box_of(c)[1], 3) for _, _, c in shadows}) != 1:
        faults.append("the shadow macros do not stand in one row")
    else:
        channel = setting(settings, "bank_channel", float)
        for pair in range(8):
            low, high = shadows[2 * pair][2], shadows[2 * pair + 1][2]
            if (low["orient"], high["orient"]) != ("FN", "N"):
                faults.append(f"pair {pair}: orientations {low['orient']} {high['orient']}, pins must face the channel")
            gap = box_of(high)[0] - box_of(low)[2]
            if abs(gap - channel) > 0.2:
                faults.append(f"pair {pair}: channel {gap:.2f} um, planned {channel}")
            if pair and box_of(low)[0] - box_of(shadows[2 * pair - 1][2])[2] > 0.01:
                faults.append(f"pair {pair} does not abut pair {pair - 1}")
        if box_of(shadows[0][2])[3] > notch[1]:
            faults.append("the shadow row leaves the long leg")
    report.item("macros", faults, f"{len(macros)} macros")

    # KEEP-OUTS
    halo = setting(settings, "macro_halo", float)
    faults = []
    hard = [box for box, soft in layout["blockages"] if not soft]
    keep_outs = []
    for name, component in macros.items():
        if component["place"] is None:
            continue
        x0, y0, x1, y1 = box_of(component)
        keep_out = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        keep_outs.append(keep_out)
        if not any(inside(keep_out, (b[0] - 0.01, b[1] - 0.01, b[2] + 0.01, b[3] + 0.01)) for b in hard):
            faults.append(f"{name} has no keep-out of {halo} um")
    for name, component in layout["components"].items():
        cell = cells.get(component["master"], {})
        if component["place"] is None or name in macros or cell.get("class") in TAP:
            continue
        box = box_of(component)
        if any(overlap(box, k) for k in keep_outs):
            faults.append(f"{name} lies in a macro keep-out")
    corner = (notch[0] - 1, notch[1] - 1)
    if not any(soft and box[0] < corner[0] < box[2] + 2 and box[1] < corner[1] < box[3] + 2 for box, soft in layout["blockages"]):
        faults.append("no sparse region at the inside corner")
    report.item("keep-outs", faults, f"{len(hard)} hard, {len(layout['blockages']) - len(hard)} soft")

    # PIN SIDES
    row_start = min((box_of(c)[0] for _, _, c in shadows), default=xs[-1])
    faults = []
    for port, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = next((edge for edge, patterns in PIN_SIDES if match(port, patterns)), None)
        if pin["place"] is None:
            faults.append(f"{port} is not placed")
            continue
        x, y = pin["place"]
        edges = {
            "notch_south": abs(y - notch[1]) < 0.5 and x >= notch[0] - 0.5,
            "notch_west": abs(x - notch[0]) < 0.5 and y >= notch[1] - 0.5,
            "north": abs(y - ys[-1]) < 0.5 and x <= notch[0],
            "south_strip": abs(y - ys[0]) < 0.5 and x <= row_start,
            "west": abs(x - xs[0]) < 0.5,
        }
        if expected is None:
            faults.append(f"{port} has no side in the plan")
        elif not edges[expected]:
            faults.append(f"{port} at ({x:.2f}, {y:.2f}) is not on the {expected} edge")
        if pin["layer"] not in SIGNAL_LAYERS:
            faults.append(f"{port} is on {pin['layer']}")
        if pin["shape"]:
            x0, y0, x1, y1 = pin["shape"]
            probe = [(x0 + 0.001, y0 + 0.001), (x1 - 0.001, y0 + 0.001), (x1 - 0.001, y1 - 0.001), (x0 + 0.001, y1 - 0.001)]
            if not all(point_in_polygon(px, py, points) for px, py in probe):
                faults.append(f"{port} reaches outside the die")
    report.item("pin sides", faults, f"{len(layout['pins'])} pins")

    # ROUTING LAYERS
    faults = []
    for name in ("signal_layers", "clock_layers"):
        for layer in setting(settings, name).split():
            if layer not in SIGNAL_LAYERS:
                faults.append(f"{name} names {layer}, outside M1 to M7")
    report.item("routing layers", faults, f"signals {setting(settings, 'signal_layers')}")

    # THRESHOLD VOLTAGES
    logic = [c["master"] for c in layout["components"].values()
             if cells.get(c["master"], {}).get("class", "") == "CORE"]
    slvt = sum(1 for m in logic if m.endswith("_SL"))
    share = slvt / len(logic) if logic else 1.0
    limit = setting(settings, "max_slvt_share", float)
    report.item("slvt share", [] if share <= limit else [f"{share:.1%} of cells are SLVT, at most {limit:.0%}"],
                f"{slvt} of {len(logic)} ({share:.1%})")

    # SCAN CHAINS
    report.item(*check_chains(layout, cells, settings))

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def check_chains(layout, cells, settings):
    """Trace every chain from scan_out back to scan_in through SI and QN, and find each flop's tree from its clock."""
    net_of = {}
    members = defaultdict(list)
    for net, terminals in layout["nets"].items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            members[net].append((inst, pin))

    def master(inst):
        return layout["components"][inst]["master"]

    def direction(inst, pin):
        return cells.get(master(inst), {}).get("pins", {}).get(pin)

    drivers = {}
    for net, terminals in members.items():
        for inst, pin in terminals:
            if inst == "PIN":
                if pin in layout["pins"]:
                    drivers[net] = ("PIN", pin)
            elif direction(inst, pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def inputs_of(inst):
        return [p for p, d in cells[master(inst)]["pins"].items() if d == "INPUT"]

    # The functional clock ports behind a net, through the clock muxes, buffers and clock gates (CLK pin only).
    clock_ports = {}

    def clocks_behind(net, depth=0):
        if net is None or depth > 32:
            return frozenset()
        if net in clock_ports:
            return clock_ports[net]
        clock_ports[net] = frozenset()
        source = drivers.get(net)
        found = set()
        if source and source[0] == "PIN":
            found.add(source[1])
        elif source and not SCAN_FLOP.match(master(source[0])) and not LATCH.match(master(source[0])):
            pins = ["CLK"] if master(source[0]).startswith("ICG") else inputs_of(source[0])
            for pin in pins:
                found |= clocks_behind(net_of.get((source[0], pin)), depth + 1)
        clock_ports[net] = frozenset(found)
        return clock_ports[net]

    def tree(inst):
        trees = clocks_behind(net_of.get((inst, "CLK"))) & {"core_clk", "ring_clk"}
        return "ring" if trees == {"ring_clk"} else "core" if trees == {"core_clk"} else "unknown"

    # The scan element that drives a net, through buffers and inverters that repair may have added.
    def scan_source(net):
        for _ in range(16):
            source = drivers.get(net) if net else None
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return source
            if SCAN_FLOP.match(master(inst)) or LATCH.match(master(inst)):
                return source
            inputs = ["A"] if inst.startswith("scan_out_gate_") else inputs_of(inst)
            if len(inputs) != 1:
                return None
            net = net_of.get((inst, inputs[0]))
        return None

    asynchronous = setting(settings, "asynchronous_inputs").split()

    def first_stage(inst):
        net = net_of.get((inst, "D"))
        for _ in range(4):
            source = drivers.get(net) if net else None
            if source is None:
                return False
            if source[0] == "PIN":
                return source[1] in asynchronous
            if SCAN_FLOP.match(master(source[0])):
                return tree(source[0]) != tree(inst)
            inputs = inputs_of(source[0])
            if len(inputs) != 1:
                return False
            net = net_of.get((source[0], inputs[0]))
        return False

    flops = [i for i, c in layout["components"].items() if SCAN_FLOP.match(c["master"])]
    latches = [i for i, c in layout["components"].items() if LATCH.match(c["master"])]
    previous = {}
    faults = []
    for inst in flops:
        previous[inst] = scan_source(net_of.get((inst, "SI")))
    for inst in latches:
        previous[inst] = scan_source(net_of.get((inst, "D")))
    following = {}
    for inst, source in previous.items():
        if source is None:
            faults.append(f"{inst}: no scan source")
            continue
        key = source[1] if source[0] == "PIN" else source[0]
        if key in following:
            faults.append(f"{key} feeds both {following[key]} and {inst}")
        following[key] = inst

    count = setting(settings, "scan_chain_count", int)
    chains = []
    for index in range(count):
        port = f"scan_out[{index}]"
        end = scan_source(net_of.get(("PIN", port)))
        chain = []
        element = following.get(f"scan_in[{index}]")
        held_by_latch = False
        while element is not None and len(chain) <= len(flops):
            if LATCH.match(master(element)):
                held_by_latch = True
            else:
                if chain and tree(chain[-1]) != tree(element) and not held_by_latch:
                    faults.append(f"chain {index}: {chain[-1]} to {element} changes tree without a lockup latch")
                held_by_latch = False
                chain.append(element)
            if end and element == end[0]:
                break
            element = following.get(element)
        if not chain or end is None or chain[-1] != end[0]:
            faults.append(f"chain {index} does not run from scan_in[{index}] to {port}")
        elif first_stage(chain[-1]):
            faults.append(f"chain {index} ends on the synchronizer first stage {chain[-1]}")
        chains.append(chain)

    lengths = [len(c) for c in chains]
    stitched = sum(lengths)
    if stitched != len(flops):
        faults.append(f"{stitched} flops in chains, {len(flops)} scan flops placed")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains hold {min(lengths)} to {max(lengths)} flops")
    ring = [i for i in flops if tree(i) == "ring"]
    unknown = [i for i in flops if tree(i) == "unknown"]
    if unknown:
        faults.append(f"{len(unknown)} flops on no functional clock tree, such as {unknown[0]}")
    holders = [n for n, c in enumerate(chains) if any(tree(i) == "ring" for i in c)]
    if ring and len(holders) != 1:
        faults.append(f"ring flops spread over chains {holders}")
    elif ring:
        head = chains[holders[0]][:len(ring)]
        if any(tree(i) != "ring" for i in head):
            faults.append(f"chain {holders[0]} does not hold the ring flops together at its head")
    figure = (f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
              f"{len(ring)} ring flops, {len(latches)} lockup latches")
    return "scan chains", faults, figure


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  can't run: {error}")
        print("0 passed, 1 failed")
        sys.exit(2)
