#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys


class Fault(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(path):
    tokens = [t for t in LIBERTY_TOKEN.findall(open(path).read()) if not t.startswith("/*") and t != "\\\n"]
    tokens.append("}")
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        while True:
            if position >= len(tokens):
                raise Fault(f"{path}: group {kind} ({','.join(args)}) is not closed")
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            if token == ";":
                position += 1
                continue
            name = token
            position += 1
            mark = tokens[position] if position < len(tokens) else None
            if mark == ":":
                # One value token, with or without its semicolon: the SRAM files leave some out.
                node["attrs"][name] = tokens[position + 1].strip('"')
                position += 2
            elif mark == "(":
                inner = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        inner.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, inner))
            else:
                raise Fault(f"{path}: unexpected '{token} {mark}'")

    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise Fault(f"{path}: not a Liberty library")
    return group("file", [])["groups"][0]


def read_cells(path, macro):
    cells = {}
    for cell in liberty_groups(path)["groups"]:
        if cell["kind"] != "cell":
            continue
        pins = {}
        clocks = set()
        functions = {}
        for child in cell["groups"]:
            members = [child] + [g for g in child["groups"] if g["kind"] == "pin"] if child["kind"] == "bus" else [child]
            if child["kind"] not in ("pin", "bus"):
                continue
            direction = child["attrs"].get("direction")
            name = child["args"][0]
            if direction not in ("input", "output", "inout", "internal"):
                raise Fault(f"{path}: {cell['args'][0]} pin {name} has no direction")
            if direction == "internal":
                continue
            pins[name] = direction
            for member in members:
                if member["attrs"].get("clock") == "true":
                    clocks.add(name)
            if "function" in child["attrs"]:
                functions[name] = child["attrs"]["function"].replace(" ", "")
        kinds = {g["kind"] for g in cell["groups"]}
        inputs = [p for p, d in pins.items() if d == "input"]
        outputs = [p for p, d in pins.items() if d != "input"]
        if macro:
            kind = "macro"
        elif "clock_gating_integrated_cell" in cell["attrs"]:
            kind = "clock gate"
        elif kinds & {"ff", "latch", "statetable"}:
            kind = "register"
        elif not outputs:
            kind = "physical"
        elif not inputs and len(outputs) == 1 and functions.get(outputs[0]) in ("0", "1"):
            kind = "tie"
        elif len(inputs) == 1 and len(outputs) == 1 and functions.get(outputs[0]) == inputs[0]:
            kind = "buffer"
        elif len(inputs) == 1 and len(outputs) == 1 and functions.get(outputs[0]) in (f"!{inputs[0]}", f"{inputs[0]}'"):
            kind = "inverter"
        else:
            kind = "logic"
        if kind in ("clock gate", "register") and len(clocks) != 1:
            raise Fault(f"{path}: {cell['args'][0]} is a {kind} with {len(clocks)} clock pins")
        cells[cell["args"][0]] = {"kind": kind, "pins": pins, "clock": next(iter(clocks), None)}
    if not cells:
        raise Fault(f"{path}: no cells")
    return cells


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]|\S")


def read_netlist(path):
    text = open(path).read()
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        for token in VERILOG_TOKEN.findall(line):
            tokens.append((token, number))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Fault(f"{path}: ends early")
        token, number = tokens[position]
        if expected is not None and token != expected:
            raise Fault(f"{path}:{number}: unparsed, '{expected}' expected, '{token}' found")
        position += 1
        return token

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        if peek() == "{":
            take("{")
            nets = []
            while True:
                nets += expression()
                token = take()
                if token == "}":
                    return nets
                if token != ",":
                    raise Fault(f"{path}:{tokens[position - 1][1]}: unparsed concatenation at '{token}'")
        if peek() == ")":
            return []
        token = take()
        if re.fullmatch(r"\d+'.*", token):
            return []
        if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
            raise Fault(f"{path}:{tokens[position - 1][1]}: unparsed connection '{token}'")
        net = name(token)
        if peek() == "[":
            take("[")
            index = take()
            take("]")
            net = f"{net}[{index}]"
        return [net]

    take("module")
    top = name(take())
    while take() != ";":
        pass
    ports = {}
    buses = {}
    instances = {}
    while True:
        token = take()
        line = tokens[position - 1][1]
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (min(high, low), max(high, low))
            while True:
                declared = name(take())
                if token != "wire":
                    ports[declared] = token
                    if width:
                        buses[declared] = width
                token_after = take()
                if token_after == ";":
                    break
                if token_after != ",":
                    raise Fault(f"{path}:{line}: unparsed declaration at '{token_after}'")
            continue
        if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
            raise Fault(f"{path}:{line}: unparsed statement starting '{token}'")
        cell = token
        instance = name(take())
        take("(")
        pins = {}
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = expression()
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        if instance in instances:
            raise Fault(f"{path}:{line}: instance {instance} declared twice")
        instances[instance] = (cell, pins)
    if position != len(tokens):
        raise Fault(f"{path}:{tokens[position][1]}: more than one module")
    port_nets = {}
    for port, direction in ports.items():
        if port in buses:
            low, high = buses[port]
            for bit in range(low, high + 1):
                port_nets[f"{port}[{bit}]"] = direction
        else:
            port_nets[port] = direction
    return top, port_nets, instances


# CLOCK TREE
def trace_clocks(instances, cells, port_nets, roots):
    drivers = {}
    loads = collections.defaultdict(list)
    for net, direction in port_nets.items():
        if direction == "input":
            drivers[net] = ("port", net)
    for instance, (cell, pins) in instances.items():
        if cell not in cells:
            raise Fault(f"instance {instance}: cell {cell} is in no Liberty file given")
        for pin, nets in pins.items():
            direction = cells[cell]["pins"].get(pin)
            if direction is None:
                raise Fault(f"instance {instance}: cell {cell} has no pin {pin}")
            for net in nets:
                if direction == "input":
                    loads[net].append((instance, pin))
                elif net in drivers:
                    raise Fault(f"net {net}: driven by {drivers[net]} and {instance}.{pin}")
                else:
                    drivers[net] = (instance, pin)

    # Walk down from each clock port. Buffers and inverters take a level, gates pass theirs on.
    tree = {}
    sinks = {}
    for domain, port in roots.items():
        if port_nets.get(port) != "input":
            raise Fault(f"clock {domain}: no input port {port}")
        front = [(port, 0, None)]
        while front:
            net, level, gate = front.pop()
            for instance, pin in loads.get(net, []):
                cell, pins = instances[instance]
                kind = cells[cell]["kind"]
                if instance in tree or instance in sinks:
                    raise Fault(f"instance {instance}: reached twice from the clock ports")
                if kind in ("buffer", "inverter"):
                    tree[instance] = {"domain": domain, "level": level + 1, "gate": gate, "kind": kind}
                    outputs = [p for p in pins if cells[cell]["pins"][p] != "input"]
                    front += [(n, level + 1, gate) for p in outputs for n in pins[p]]
                elif kind == "clock gate" and pin == cells[cell]["clock"]:
                    tree[instance] = {"domain": domain, "level": level, "gate": instance, "kind": kind}
                    outputs = [p for p in pins if cells[cell]["pins"][p] != "input"]
                    front += [(n, level, instance) for p in outputs for n in pins[p]]
                elif kind == "register" and pin == cells[cell]["clock"]:
                    sinks[instance] = {"domain": domain, "gate": gate}
                elif kind == "macro":
                    sinks[instance] = {"domain": domain, "gate": gate}
                else:
                    raise Fault(f"clock {domain}: net {net} reaches {instance}.{pin} ({cell}), which is no clock pin")
    return tree, sinks


def place(instances, cells, tree, sinks, physical, domains):
    groups = {}
    for instance, (cell, pins) in instances.items():
        kind = cells[cell]["kind"]
        if kind == "register":
            if instance not in sinks:
                clock = pins.get(cells[cell]["clock"])
                raise Fault(f"register {instance}: clock net {clock} is not reached from any clock port")
            sink = sinks[instance]
            state = "behind a gate" if sink["gate"] else "ungated"
            key = (0, domains.index(sink["domain"]), bool(sink["gate"]))
            groups[instance] = ("register", f"registers {state}, {sink['domain']} clock", key)
        elif instance in tree:
            node = tree[instance]
            domain = domains.index(node["domain"])
            if node["kind"] == "clock gate":
                groups[instance] = ("clock", f"clock gates, {node['domain']} clock", (1, domain, 2, 0))
            else:
                side = "behind a gate" if node["gate"] else "ungated"
                label = f"clock buffers, {node['domain']} clock, level {node['level']}, {side}"
                groups[instance] = ("clock", label, (1, domain, bool(node["gate"]), node["level"]))
        elif kind == "clock gate":
            raise Fault(f"clock gate {instance}: not reached from any clock port")
        elif kind == "macro":
            groups[instance] = ("macro", "SRAMs", (5,))
        elif kind == "tie":
            groups[instance] = ("tie", "tie cells", (4,))
        elif kind == "buffer" or cell.startswith("sg13g2_dlygate"):
            groups[instance] = ("buffer", "buffers and delay cells", (3,))
        elif kind in ("logic", "inverter"):
            groups[instance] = ("logic", "logic", (2,))
        elif kind == "physical":
            groups[instance] = ("physical", "fill, decap and antenna cells", (6,))
        else:
            raise Fault(f"instance {instance} ({cell}): no group for a cell of kind {kind}")
    for instance, cell in physical.items():
        groups[instance] = ("physical", "fill, decap and antenna cells", (6,))
    return groups


# POWER TABLES
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path, instances, cells):
    power = {}
    physical = {}
    with open(path, newline="") as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows, None)
        if header != HEADER:
            raise Fault(f"{path}: header {header}, expected {HEADER}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(HEADER):
                raise Fault(f"{path}:{number}: unparsed line {row}")
            instance, cell = row[0], row[1]
            try:
                values = [float(v) for v in row[2:]]
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed line {row}")
            if instance in power:
                raise Fault(f"{path}:{number}: instance {instance} twice")
            if instance in instances:
                if instances[instance][0] != cell:
                    raise Fault(f"{path}:{number}: {instance} is {cell} here and {instances[instance][0]} in the netlist")
            elif cells.get(cell, {}).get("kind") == "physical":
                physical[instance] = cell
            else:
                raise Fault(f"{path}:{number}: instance {instance} ({cell}) is not in the netlist")
            power[instance] = values
    missing = [i for i in instances if i not in power]
    if missing:
        raise Fault(f"{path}: {len(missing)} netlist instances have no power, such as {missing[0]}")
    return power, physical


KINDS = [("register", "registers"), ("clock", "clock tree"), ("logic", "logic"), ("buffer", "buffers and delay cells"),
         ("tie", "tie cells"), ("macro", "SRAMs"), ("physical", "fill, decap and antenna cells")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--lib", action="append", required=True, help="standard-cell Liberty, once a file")
    parser.add_argument("--macro-lib", action="append", default=[], help="SRAM Liberty, once a file")
    parser.add_argument("--clock", action="append", required=True, help="DOMAIN=PORT, such as core=clk")
    parser.add_argument("--power", action="append", required=True,
                        help="WINDOW=instances.tsv of a sign-off power run, such as busy=build/signoff/rmt-base/power/instances.tsv")
    parser.add_argument("--blocks", action="store_true", help="also list registers by top-level instance")
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        cells.update(read_cells(path, macro=False))
    for path in args.macro_lib:
        cells.update(read_cells(path, macro=True))
    roots = dict(item.split("=", 1) for item in args.clock)
    windows = [item.split("=", 1) for item in args.power]

    top, port_nets, instances = read_netlist(args.netlist)
    tree, sinks = trace_clocks(instances, cells, port_nets, roots)
    tables = []
    physical = {}
    for window, path in windows:
        power, found = read_power(path, instances, cells)
        if physical and found != physical:
            raise Fault(f"{path}: its physical cells differ from those of {windows[0][1]}")
        physical = found
        tables.append((window, power))
    groups = place(instances, cells, tree, sinks, physical, list(roots))

    count = collections.Counter(label for _, label, _ in groups.values())
    order = {label: key for _, label, key in groups.values()}
    labels = sorted(count, key=order.get)
    totals = {window: collections.defaultdict(float) for window, _ in tables}
    kind_totals = {window: collections.defaultdict(float) for window, _ in tables}
    for window, power in tables:
        for instance, values in power.items():
            totals[window][groups[instance][1]] += values[3]
            kind_totals[window][groups[instance][0]] += values[3]
    kinds = collections.Counter(kind for kind, _, _ in groups.values())

    # GROUPS
    width = max(len(label) for label in labels) + 2
    head = f"{'group':<{width}}{'cells':>7}" + "".join(f"{window + ' mW':>12}{'uW/cell':>9}" for window, _ in tables)
    print(f"Power by group of {top}, from {args.netlist}")
    for window, path in windows:
        print(f"  {window}: {path}")
    print()
    print(head)
    print("-" * len(head))
    for label in labels:
        line = f"{label:<{width}}{count[label]:>7}"
        for window, _ in tables:
            watts = totals[window][label]
            line += f"{watts * 1e3:>12.3f}{watts * 1e6 / count[label]:>9.2f}"
        print(line)
    print("-" * len(head))
    for kind, label in KINDS:
        line = f"{label:<{width}}{kinds[kind]:>7}"
        for window, _ in tables:
            watts = kind_totals[window][kind]
            line += f"{watts * 1e3:>12.3f}{watts * 1e6 / max(kinds[kind], 1):>9.2f}"
        print(line)
    line = f"{'total':<{width}}{sum(count.values()):>7}"
    for window, power in tables:
        line += f"{sum(v[3] for v in power.values()) * 1e3:>12.3f}{'':>9}"
    print(line)

    # CLOCK GATING COVERAGE
    print()
    for domain, port in roots.items():
        registers = [i for i, s in sinks.items() if s["domain"] == domain and cells[instances[i][0]]["kind"] == "register"]
        gated = [i for i in registers if sinks[i]["gate"]]
        gates = {sinks[i]["gate"] for i in gated}
        share = 100.0 * len(gated) / len(registers) if registers else 0.0
        print(f"clock gating, {domain} clock ({port}): {len(gated)} of {len(registers)} registers behind "
              f"{len(gates)} gates ({share:.1f}%)")

    # REGISTERS BY BLOCK
    if args.blocks:
        print()
        rows = collections.defaultdict(lambda: collections.defaultdict(float))
        for instance, (kind, label, _) in groups.items():
            if kind != "register":
                continue
            block = instance.split(".")[0] if "." in instance else "(top)"
            state = "ungated" if "ungated" in label else "gated"
            rows[block][state + " cells"] += 1
            for window, power in tables:
                rows[block][f"{state} {window}"] += power[instance][3]
        head = f"{'block':<12}" + "".join(
            f"{state + ' cells':>14}" + "".join(f"{state + ' ' + w + ' mW':>18}" for w, _ in tables)
            for state in ("gated", "ungated"))
        print(head)
        for block in sorted(rows):
            line = f"{block:<12}"
            for state in ("gated", "ungated"):
                line += f"{int(rows[block][state + ' cells']):>14}"
                line += "".join(f"{rows[block][f'{state} {w}'] * 1e3:>18.3f}" for w, _ in tables)
            print(line)


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError) as fault:
        print(f"power_groups: {fault}", file=sys.stderr)
        sys.exit(1)
