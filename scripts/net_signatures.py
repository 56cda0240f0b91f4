#!/usr/bin/env python3
import argparse
import random
import re
import sys


class Fault(Exception):
    pass


# LIBERTY FUNCTIONS
# Each combinational output's function, as a Python expression over its input pins. Sequential cells and
# cells without a function (clock gates, ties aside, macros) give outputs that are free variables.
def group_end(text, start):
    depth = 1
    position = start
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    return position


def read_functions(path):
    text = open(path).read()
    functions = {}
    sequential = set()
    for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        cell = cell_match.group(1)
        body = text[cell_match.end():group_end(text, cell_match.end())]
        if re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
            sequential.add(cell)
        for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin_match.end():group_end(body, pin_match.end())]
            function = re.search(r'\bfunction\s*:\s*"([^"]+)"', pin_body)
            if function:
                functions.setdefault(cell, {})[pin_match.group(1)] = function.group(1)
    return functions, sequential


def to_python(function):
    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return expression.replace("v['1']", "ONES").replace("v['0']", "0").strip()


# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w.$\[\]]+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s*(?:\[\d+\])?|[\w.$\[\]]+)\s*=\s*(\\\S+\s*(?:\[\d+\])?|[^;]+?)\s*;", re.M)


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return re.sub(r"\s+", "", net)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        instances[clean(name)] = (cell, {pin: clean(net) for pin, net in PIN.findall(pins) if net.strip()})
    assigns = [(clean(left), clean(right)) for left, right in ASSIGN.findall(body)]
    return instances, assigns


# SIGNATURES
def signatures(path, functions, sequential, width, seed, biases=()):
    instances, assigns = read_netlist(path)
    ones = (1 << width) - 1
    values = {}

    # A biased net is 1 with the given probability, so that rare conditions such as a decoded address
    # occur in the patterns.
    def free(key):
        source = random.Random(f"{seed}:{key}")
        for pattern, probability in biases:
            if re.fullmatch(pattern, key):
                word = 0
                for bit in range(width):
                    if source.random() < probability:
                        word |= 1 << bit
                return word
        return source.getrandbits(width)

    # Every net that no combinational cell drives is a free variable named after its source: a register's
    # output by the register's name, a port by its own.
    drivers = {}
    for name, (cell, pins) in instances.items():
        outputs = functions.get(cell, {})
        for pin, net in pins.items():
            if pin in outputs and cell not in sequential:
                drivers[net] = (name, cell, pin)
            elif cell.startswith("sg13g2_tiehi") and pin == "L_HI":
                values[net] = ones
            elif cell.startswith("sg13g2_tielo") and pin == "L_LO":
                values[net] = 0
    for name, (cell, pins) in instances.items():
        if cell in sequential or cell not in functions:
            for pin, net in pins.items():
                if net in drivers or net in values:
                    continue
                if pin in ("Q", "GCLK") or pin.startswith("A_DOUT") or pin.startswith("B_DOUT") or pin.startswith("Q"):
                    key = f"{name}/{pin}"
                    values[net] = free(name) if pin == "Q" else (ones ^ free(name) if pin in ("Q_N", "QN") else free(key))
    values["1'b1"] = ones
    values["1'b0"] = 0
    alias = dict(assigns)

    compiled = {cell: {pin: compile(to_python(f), cell, "eval") for pin, f in outputs.items()}
                for cell, outputs in functions.items()}
    sys.setrecursionlimit(100000)

    def value(net, depth=0):
        if net in values:
            return values[net]
        if net in alias:
            result = value(alias[net], depth + 1)
        elif net in drivers:
            name, cell, pin = drivers[net]
            pins = instances[name][1]
            v = {input_pin: value(input_net, depth + 1) for input_pin, input_net in pins.items()
                 if input_pin not in functions[cell]}
            result = eval(compiled[cell][pin], {"ONES": ones, "v": v}) & ones
        else:
            result = free(net)
        values[net] = result
        return result

    nets = set(drivers) | set(alias)
    for net in nets:
        value(net)
    return values, instances


def main():
    parser = argparse.ArgumentParser(description="find the nets of a netlist that equal named nets of another")
    parser.add_argument("--lib", required=True, help="standard-cell Liberty")
    parser.add_argument("--reference", required=True, help="netlist with the named nets kept")
    parser.add_argument("--netlist", required=True, help="netlist to search")
    parser.add_argument("--nets", required=True, help="file of the reference's net names, one a line")
    parser.add_argument("--width", type=int, default=4096, help="random patterns")
    parser.add_argument("--bias", action="append", default=[], help="REGEX=P: nets or registers named so are 1 with probability P")
    parser.add_argument("--out", required=True, help="table: name, net in the searched netlist, polarity")
    args = parser.parse_args()

    functions, sequential = read_functions(args.lib)
    wanted = [line.strip() for line in open(args.nets) if line.strip()]
    biases = [(entry.rsplit("=", 1)[0], float(entry.rsplit("=", 1)[1])) for entry in args.bias]
    reference, _ = signatures(args.reference, functions, sequential, args.width, 1, biases)
    searched, _ = signatures(args.netlist, functions, sequential, args.width, 1, biases)
    ones = (1 << args.width) - 1
    by_value = {}
    for net, signature in searched.items():
        if net in ("1'b1", "1'b0"):
            continue
        by_value.setdefault(signature, []).append(net)
    faults = 0
    with open(args.out, "w") as out:
        for name in wanted:
            if name not in reference:
                print(f"FAIL {name}: not in the reference netlist")
                faults += 1
                continue
            signature = reference[name]
            if signature in (0, ones):
                print(f"FAIL {name}: constant in the reference")
                faults += 1
                continue
            same = sorted(by_value.get(signature, []))
            inverted = sorted(by_value.get(ones ^ signature, []))
            for net in same:
                out.write(f"{name}\t{net}\ttrue\n")
            for net in inverted:
                out.write(f"{name}\t{net}\tinverted\n")
            print(f"{name}: {len(same)} equal, {len(inverted)} inverted" +
                  (f" (first {same[0] if same else inverted[0]})" if same or inverted else ""))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError) as fault:
        print(f"net_signatures: {fault}", file=sys.stderr)
        sys.exit(1)
