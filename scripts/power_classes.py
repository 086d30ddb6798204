#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="routed netlist from write_verilog")
parser.add_argument("--power", required=True, help="sign-off's per-instance power table (power/instances.tsv)")
parser.add_argument("--report", required=True, help="report.json of the same sign-off run, for its standard-cell figure")
parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEFs")
parser.add_argument("--max-power-mw", type=float)
parser.add_argument("--max-area-um2", type=float)
parser.add_argument("--max-hold-buffers", type=int)
parser.add_argument("--rst", help="write the table as an RST list-table")


def fail(message):
    print(f"power_classes: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: {error}")


# cell views: area, class and pins
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"area": None, "class": "", "pins": {}}
                masters[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if macro["area"] is None:
                    fail(f"{path}:{number}: {name} has no SIZE")
                macro = None
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = {"direction": "", "use": ""}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin_name:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
    return masters


TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}:;,.=])", re.S)


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        position = match.end()
        if match.lastindex:
            yield match.group(match.lastindex), match.lastindex


# flat netlist: ports, instances and each pin's net
def read_netlist(path, masters):
    text = read_text(path)
    stream = list(tokens(text, path))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            fail(f"{path}: ends inside a statement")
        index += 1
        return stream[index - 1]

    def expect(value):
        token = take()
        if token[0] != value:
            fail(f"{path}: expected {value!r}, read {token[0]!r} in statement {statement}")

    def name_of(token):
        return token[0][1:] if token[1] == 1 else token[0]

    # one net expression: name, bit select or concatenation; None where a constant or nothing
    def expression():
        token = take()
        if token[0] == "{":
            items = []
            while True:
                items.extend(expression())
                token = take()
                if token[0] == "}":
                    return items
                if token[0] != ",":
                    fail(f"{path}: unparsed concatenation in statement {statement}")
        if token[1] == 3:
            return [None]
        if token[1] not in (1, 2):
            fail(f"{path}: unparsed net {token[0]!r} in statement {statement}")
        net = name_of(token)
        if index < len(stream) and stream[index][0] == "[":
            take()
            bit = take()[0]
            expect("]")
            net = f"{net}[{bit}]"
        return [net]

    ports = {}
    instances = {}
    aliases = []
    statement = 0
    token = take()
    if token[0] != "module":
        fail(f"{path}: no module")
    while token[0] != ";":
        token = take()
    while True:
        statement += 1
        token = take()
        word = token[0]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            bits = [""]
            token = take()
            if token[0] == "[":
                high = int(take()[0])
                expect(":")
                low = int(take()[0])
                expect("]")
                bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                token = take()
            while True:
                if word != "wire":
                    for bit in bits:
                        ports[name_of(token) + bit] = word
                token = take()
                if token[0] == ";":
                    break
                if token[0] != ",":
                    fail(f"{path}: unparsed declaration in statement {statement}")
                token = take()
            continue
        if word == "assign":
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right) or None in left:
                fail(f"{path}: unparsed assign in statement {statement}")
            aliases.extend(zip(left, right))
            continue
        if token[1] not in (1, 2) or word not in masters:
            fail(f"{path}: statement {statement} starts with {word!r}, which is no cell of the LEFs")
        master = masters[word]
        name = name_of(take())
        if name in instances:
            fail(f"{path}: instance {name} twice")
        pins = {}
        expect("(")
        while True:
            token = take()
            if token[0] == ")":
                break
            if token[0] == ",":
                continue
            if token[0] != ".":
                fail(f"{path}: unparsed connection of {name}")
            pin = take()[0]
            expect("(")
            nets = [] if stream[index][0] == ")" else expression()
            expect(")")
            if pin in master["pins"]:
                if len(nets) > 1:
                    fail(f"{path}: {len(nets)} nets on the scalar pin {name}/{pin}")
                if nets:
                    pins[pin] = nets[0]
                continue
            width = sorted((int(key[len(pin) + 1:-1]) for key in master["pins"]
                            if key.startswith(pin + "[")), reverse=True)
            if len(width) != len(nets):
                fail(f"{path}: {name}/{pin} has {len(nets)} nets for {len(width)} pins of {word}")
            for bit, net in zip(width, nets):
                pins[f"{pin}[{bit}]"] = net
        expect(";")
        instances[name] = {"master": word, "pins": {pin: net for pin, net in pins.items() if net is not None}}
    return ports, instances, aliases


def flavour(master):
    for suffix, name in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return name
    fail(f"{master} has no threshold suffix")


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def classify(netlist, lefs):
    masters = read_lefs(lefs)
    ports, instances, aliases = read_netlist(netlist, masters)

    # write_verilog joins port nets with assigns; both names are one net
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    # drivers and loads of each net
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        (drivers if direction == "input" else loads)[root(port)].append((None, port))
    for name, instance in instances.items():
        pins = masters[instance["master"]]["pins"]
        for pin, net in instance["pins"].items():
            direction = pins[pin]["direction"]
            if direction == "OUTPUT":
                drivers[root(net)].append((name, pin))
            elif direction == "INPUT":
                loads[root(net)].append((name, pin))
            else:
                fail(f"{name}/{pin} is {direction or 'without direction'}, not input or output")
    for net, driving in drivers.items():
        if len(driving) > 1:
            fail(f"net {net} has {len(driving)} drivers: {driving[:3]}")

    def driver(name, pin):
        net = instances[name]["pins"].get(pin)
        found = drivers.get(root(net)) if net is not None else None
        return found[0] if found else None

    def fanout(name, pin):
        net = instances[name]["pins"].get(pin)
        return loads.get(root(net), []) if net is not None else []

    def kind(name):
        master = masters[instances[name]["master"]]
        if master["class"].startswith("BLOCK"):
            return "macro"
        if master["class"] in ("CORE SPACER", "CORE WELLTAP"):
            return "filler" if master["class"] == "CORE SPACER" else "tap"
        family = re.match(r"(ICG|CKINV|HB|BUF|INV)", instances[name]["master"])
        if family:
            return {"CKINV": "INV", "HB": "BUF"}.get(family[1], family[1])
        if any(pin["use"] == "CLOCK" for pin in master["pins"].values()):
            return "register"
        if master["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
            return "tie"
        return "logic"

    kinds = {name: kind(name) for name in instances}
    output_pin = {"BUF": "Y", "INV": "Y", "ICG": "GCLK"}
    input_pin = {"BUF": "A", "INV": "A", "ICG": "CLK"}

    # the clock network: from each input port through buffers, inverters and gates
    clock_ports = []
    tree = {}
    sinks = collections.defaultdict(list)
    for port, direction in sorted(ports.items()):
        if direction != "input":
            continue
        reached = {}
        pending = [(root(port), None, 0)]
        ends = []
        while pending:
            net, above, level = pending.pop()
            for name, pin in loads.get(net, []):
                if name is None:
                    ends.append((name, pin))
                    continue
                kind_name = kinds[name]
                if kind_name in input_pin and pin == input_pin[kind_name] and name not in reached:
                    reached[name] = (above, level)
                    output = instances[name]["pins"].get(output_pin[kind_name])
                    if output is not None:
                        pending.append((root(output), name, level + (kind_name != "ICG")))
                elif kind_name not in input_pin:
                    ends.append((name, pin, above))
        if not any(name and masters[instances[name]["master"]]["pins"][pin]["use"] == "CLOCK" for name, pin, *_ in ends):
            continue
        clock_ports.append(port)
        for name, place in reached.items():
            tree[name] = (port, *place)
        for name, pin, above in (end for end in ends if end[0]):
            use = masters[instances[name]["master"]]["pins"][pin]["use"]
            if kinds[name] == "register" and use != "CLOCK":
                fail(f"clock port {port} reaches {name}/{pin}, which is no clock pin")
            if kinds[name] not in ("register", "macro"):
                fail(f"clock port {port} reaches {name}/{pin}, a {kinds[name]} cell")
            sinks[above].append((name, pin))
    if not clock_ports:
        fail("no input port reaches a register clock pin")

    def gates_above(name):
        chain = []
        above = tree[name][1]
        while above is not None:
            if kinds[above] == "ICG":
                chain.append(above)
            above = tree[above][1]
        return chain

    # root gates by the RTL's instance names (u_gpu_root_gate, u_fabric_root_gate)
    root_gates = {name for name in tree if kinds[name] == "ICG" and re.search(r"(^|\.)u_\w*root_gate\.", name)}
    if not root_gates:
        fail("no root clock gate (u_*root_gate) on the clock network")
    children = collections.defaultdict(list)
    for name, place in tree.items():
        children[place[1]].append(name)
    above_root = set()
    for gate in root_gates:
        above = tree[gate][1]
        while above is not None:
            above_root.add(above)
            above = tree[above][1]

    def clock_row(name):
        loads_here = sinks.get(name, [])
        if name.startswith("clock_macro_buffer_") or (loads_here and not children[name]
                                                     and all(kinds[load] == "macro" for load, _ in loads_here)):
            return "clock tree: macro clock buffers"
        if re.match(r"clock_(sink_buffer|port_trim)_", name):
            return "clock tree: slew and port-trim buffers"
        if name in above_root:
            return "clock tree: trunk to the root gates"
        gates = gates_above(name)
        if not gates:
            return "clock tree: free clock (no gate above)"
        if gates[-1] not in root_gates:
            return "clock tree: below gates on the free clock"
        return "clock tree: below the root gates"

    # units for the logic: a cell takes the unit of most of its loads, registers by their names
    unit = {}
    for name, kind_name in kinds.items():
        if kind_name in ("register", "macro") or (kind_name == "logic" and "." in name):
            unit[name] = unit_of(name)
        elif kind_name == "ICG":
            unit[name] = unit_of(name.rsplit(".", 1)[0])
    waiting = {}
    ready = []
    users = collections.defaultdict(list)
    for name in instances:
        if name in unit:
            continue
        outputs = [net for pin, net in instances[name]["pins"].items()
                   if masters[instances[name]["master"]]["pins"][pin]["direction"] == "OUTPUT"]
        after = {load for net in outputs for load, _ in loads.get(root(net), []) if load is not None and load not in unit}
        waiting[name] = len(after)
        for load in after:
            users[load].append(name)
        if not after:
            ready.append(name)
    while ready:
        name = ready.pop()
        votes = collections.Counter()
        for pin, net in instances[name]["pins"].items():
            if masters[instances[name]["master"]]["pins"][pin]["direction"] == "OUTPUT":
                votes.update(unit[load] for load, _ in loads.get(root(net), []) if load is not None and unit.get(load))
        unit[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0] if votes else ""
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)

    # cells that reach only ports, or sit in a loop, take the unit of their drivers
    for name in sorted(instances):
        if unit.get(name):
            continue
        votes = collections.Counter()
        pending = [name]
        seen = {name}
        while pending and not votes:
            step = []
            for current in pending:
                for pin, net in instances[current]["pins"].items():
                    if masters[instances[current]["master"]]["pins"][pin]["direction"] != "INPUT":
                        continue
                    for source, _ in drivers.get(root(net), []):
                        if source is None or source in seen:
                            continue
                        seen.add(source)
                        if unit.get(source):
                            votes[unit[source]] += 1
                        else:
                            step.append(source)
            pending = step
        unit[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0] if votes else "top"

    # chains of hold buffers, from the driver at the start to the loads at the end
    hold = {name for name in instances if re.match(r"(hold\d+|eco_sram_hold_\d+|hold_eco_\d+)$", name)}
    for name in hold:
        if kinds[name] != "BUF":
            fail(f"hold buffer {name} is a {instances[name]['master']}")
    hold_row = {}
    chains = collections.Counter()
    for name in sorted(hold):
        if name in hold_row:
            continue
        start = name
        while driver(start, "A") and driver(start, "A")[0] in hold:
            start = driver(start, "A")[0]
        members = []
        ends = []
        pending = [start]
        while pending:
            current = pending.pop()
            members.append(current)
            for load, pin in fanout(current, "Y"):
                if load in hold:
                    pending.append(load)
                else:
                    ends.append((load, pin))

        # the start through port buffers to a port or a cell
        source = driver(start, "A")
        while source and source[0] is not None and kinds[source[0]] == "BUF" and source[0] not in tree:
            source = driver(source[0], "A")
        if source is None:
            fail(f"hold chain at {start} has no driver")
        if source[0] is None:
            row = "hold buffers: input ports"
        elif any(load is not None and kinds[load] == "macro" for load, _ in ends):
            row = "hold buffers: SRAM pins"
        elif ends and all(load is not None and kinds[load] == "register" and pin == "SI" for load, pin in ends):
            row = "hold buffers: scan Q to SI"
        else:
            row = "hold buffers: register to register"
        chains[row] += 1
        for member in members:
            hold_row[member] = row

    # buffers that the flow adds, by the names that each step gives them
    flow_groups = [
        (r"place\d+$", "flow buffers: placement repair (place)"),
        (r"rebuffer\d+$", "flow buffers: setup rebuffering (rebuffer)"),
        (r"split\d+$", "flow buffers: load splitting (split)"),
        (r"wire\d+$", "flow buffers: long wires (wire)"),
        (r"load_slew\d+$", "flow buffers: load slew (load_slew)"),
        (r"clone\d+$", "flow cells: gate cloning (clone)"),
        (r"input\d+$", "flow buffers: input ports (input)"),
        (r"output\d+$", "flow buffers: output ports (output)"),
        (r"scan_en_buffer_\d+_\d+$", "flow buffers: scan enable tree"),
        (r"scan_mode_buffer\d*$", "flow buffers: scan mode"),
        (r"scan_out_invert_\d+$", "flow buffers: scan output inverters"),
        (r"eco_reset_(fabric|gpu)_\d+$", "flow cells: reset-handshake ECO patch"),
    ]

    rows = {}
    for name, instance in instances.items():
        kind_name = kinds[name]
        if kind_name in ("macro", "filler", "tap"):
            row = kind_name + "s"
        elif name in tree and kind_name in ("BUF", "INV"):
            row = clock_row(name)
        elif kind_name == "ICG":
            row = "clock gates: root" if name in root_gates else "clock gates: units"
        elif kind_name == "tie":
            row = "ties"
        elif name in hold_row:
            row = hold_row[name]
        elif kind_name == "register":
            row = f"registers: {unit[name]}"
        elif any(re.match(pattern, name) for pattern, _ in flow_groups):
            row = next(group for pattern, group in flow_groups if re.match(pattern, name))
        elif re.match(r"_\d+_$", name) or "." in name:
            row = f"logic: {unit[name]}"
        else:
            fail(f"no class takes {name} ({instance['master']})")
        rows[name] = row
    return {"masters": masters, "ports": ports, "instances": instances, "kinds": kinds, "rows": rows,
            "tree": tree, "sinks": sinks, "units": unit, "chains": chains, "hold_rows": hold_row,
            "drivers": drivers, "loads": loads, "net": root}


def main():
    args = parser.parse_args()
    design = classify(args.netlist, args.lef)
    masters, instances, rows, chains = (design[key] for key in ("masters", "instances", "rows", "chains"))

    # power of every instance, fillers and taps apart
    power = {}
    path = args.power
    try:
        with open(path, newline="") as stream:
            table = csv.reader(stream, delimiter="\t")
            header = next(table, None)
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: header {header}")
            for number, line in enumerate(table, 2):
                try:
                    if len(line) != 6:
                        raise ValueError(f"{len(line)} fields")
                    values = [float(value) for value in line[2:]]
                    if not all(math.isfinite(value) for value in values):
                        raise ValueError("not finite")
                except ValueError as error:
                    fail(f"{path}:{number}: unparsed line ({error})")
                if line[0] in power:
                    fail(f"{path}:{number}: {line[0]} twice")
                power[line[0]] = (line[1], values)
    except OSError as error:
        fail(f"{path}: {error}")
    physical = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, values) in power.items():
        if cell not in masters:
            fail(f"{name} of {path} ({cell}) is in no LEF")
        if name in instances and cell != instances[name]["master"]:
            fail(f"{name} is {instances[name]['master']} in the netlist and {cell} in {path}")
        cell_class = masters[cell]["class"]
        if cell_class in ("CORE SPACER", "CORE WELLTAP"):
            label = "fillers" if cell_class == "CORE SPACER" else "taps"
            physical[label][0] += 1
            physical[label][1] += masters[cell]["area"]
            if any(values):
                fail(f"{name} ({cell}) of {path} draws power")
        elif name not in instances:
            fail(f"{name} ({cell}) of {path} is not in the netlist")
    missing = sorted(name for name in instances if name not in power and rows[name] not in ("fillers", "taps"))
    if missing:
        fail(f"{len(missing)} netlist instances have no power in {path}, first {missing[0]}")

    # the table
    order = ["clock tree: trunk to the root gates", "clock tree: free clock (no gate above)",
             "clock tree: below the root gates", "clock tree: below gates on the free clock",
             "clock tree: macro clock buffers", "clock tree: slew and port-trim buffers", "clock gates",
             "registers", "logic", "hold buffers: input ports", "hold buffers: SRAM pins",
             "hold buffers: scan Q to SI", "hold buffers: register to register", "flow buffers", "flow cells", "ties"]
    sums = {}
    for name, row in rows.items():
        if row in ("fillers", "taps"):
            continue
        entry = sums.setdefault(row, {"count": 0, "area": 0.0, "power": [0.0] * 4,
                                      "flavour": collections.Counter(), "flavour_area": collections.Counter()})
        area = masters[instances[name]["master"]]["area"]
        entry["count"] += 1
        entry["area"] += area
        entry["power"] = [total + 1e3 * value for total, value in zip(entry["power"], power[name][1])]
        if row != "macros":
            entry["flavour"][flavour(instances[name]["master"])] += 1
            entry["flavour_area"][flavour(instances[name]["master"])] += area
    listed = sorted((row for row in sums if row != "macros"),
                    key=lambda row: (next(index for index, start in enumerate(order) if row.startswith(start)), row))
    total = {"count": 0, "area": 0.0, "power": [0.0] * 4, "flavour": collections.Counter(), "flavour_area": collections.Counter()}
    for row in listed:
        total["count"] += sums[row]["count"]
        total["area"] += sums[row]["area"]
        total["power"] = [a + b for a, b in zip(total["power"], sums[row]["power"])]
        total["flavour"].update(sums[row]["flavour"])
        total["flavour_area"].update(sums[row]["flavour_area"])

    def shares(counter, whole):
        return "/".join(f"{100 * counter[name] / whole:.0f}" for name in ("SLVT", "LVT", "RVT")) if whole else "-"

    header = ["class", "cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW",
              "SLVT/LVT/RVT % cells", "SLVT/LVT/RVT % area"]
    lines = []
    for row, entry in [(row, sums[row]) for row in listed] + [("standard cells", total)]:
        lines.append([row, str(entry["count"]), f"{entry['area']:.1f}", *(f"{value:.3f}" for value in entry["power"]),
                      shares(entry["flavour"], entry["count"]), shares(entry["flavour_area"], entry["area"])])
    apart = []
    if "macros" in sums:
        apart.append(["macros (Liberty power only)", str(sums["macros"]["count"]), f"{sums['macros']['area']:.1f}",
                      *(f"{value:.3f}" for value in sums["macros"]["power"]), "-", "-"])
    for label in ("fillers", "taps"):
        apart.append([label, str(physical[label][0]), f"{physical[label][1]:.1f}", "0", "0", "0", "0", "-", "-"])
    widths = [max(len(line[column]) for line in [header] + lines + apart) for column in range(len(header))]
    for line in [header] + lines + apart:
        print("  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(line, widths))))
    for row, count in sorted(chains.items()):
        print(f"power_classes: {row}: {count} chains")
    if args.rst:
        with open(args.rst, "w") as stream:
            stream.write(".. list-table::\n   :header-rows: 1\n\n")
            for line in [header] + lines + apart:
                stream.write("".join(f"   {'*' if column == 0 else ' '} - {text}\n" for column, text in enumerate(line)))

    # sign-off's own standard-cell figure: the run's power less the macros' (set and Liberty)
    try:
        with open(args.report) as stream:
            figures = json.load(stream).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"{args.report}: {error}")
    values = [figures.get(key) for key in ("power_mw", "macro_power_mw")]
    if not all(isinstance(value, (int, float)) for value in values):
        fail(f"{args.report} lacks power_mw or macro_power_mw")
    signoff_cells = values[0] - values[1]
    cells_power = total["power"][3]
    print(f"power_classes: standard-cell power {cells_power:.3f} mW in the table, sign-off {signoff_cells:.3f} mW "
          f"({values[0]:.3f} less {values[1]:.3f} mW of macros)")
    if abs(cells_power - signoff_cells) > 0.005:
        fail(f"the table's standard cells differ from sign-off's figure by {cells_power - signoff_cells:.3f} mW")

    # judged figures
    hold_count = sum(sums[row]["count"] for row in listed if row.startswith("hold buffers"))
    failed = False
    for label, value, bound, unit_name in (("standard-cell power", cells_power, args.max_power_mw, "mW"),
                                           ("standard-cell area", total["area"], args.max_area_um2, "um2"),
                                           ("hold buffers", hold_count, args.max_hold_buffers, "")):
        figure = f"{value:.3f} mW" if unit_name == "mW" else f"{value:.1f} um2" if unit_name else str(value)
        if bound is None:
            print(f"power_classes: {label} {figure}, no bound given")
            continue
        state = "pass" if value <= bound else "FAIL"
        failed |= state == "FAIL"
        line = f"{label} {figure}, at most {bound:g} {unit_name}".rstrip()
        print(f"power_classes: FAIL {line}" if state == "FAIL" else f"power_classes: {line}: pass")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
