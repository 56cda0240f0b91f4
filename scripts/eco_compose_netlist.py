#!/usr/bin/env python3
"""Compose the ECO revision's netlist from the new synthesis and the base netlist.

The registers named by --roots have logic that the change leaves as it was, fed by new signals. Their fan-in
cone is taken from the base netlist gate for gate, with the base signals named by --rewire fed from nets of
the new netlist instead, and replaces the new netlist's own cone. The new netlist must keep those nets
(the RTL marks them keep), so that its cone of the roots ends on them. Everything else is the new netlist.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[[0-9]+\])?)\s*\)")


def is_output(pin):
    return pin in ("X", "Y", "Q", "L_HI", "L_LO", "GCLK") or pin.startswith("A_DOUT")


def sequential(cell):
    return re.match(r"sg13g2_(s?df|slgcp|tie)|RM_", cell) is not None


def parse(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[match.group(2).strip()] = (match.group(1), pins, match.span())
    driver = {}
    for name, (cell, pins, _) in cells.items():
        for pin, net in pins.items():
            if is_output(pin):
                driver[net] = (name, pin)
    return text, cells, driver


def data_pin(cell):
    return "GATE" if cell.startswith("sg13g2_slgcp") else "D"


def cone(cells, driver, roots, stop, nets=()):
    """Gates in the fan-in of the roots' data or enable pins and of the nets, up to registers, ports and the
    stop nets."""
    gates = set()
    leaves = set()
    stack = [cells[root][1][data_pin(cells[root][0])] for root in roots] + list(nets)
    while stack:
        net = stack.pop()
        if net in stop or net not in driver:
            leaves.add(net)
            continue
        name, _ = driver[net]
        if sequential(cells[name][0]):
            leaves.add(net)
            continue
        if name in gates:
            continue
        gates.add(name)
        stack.extend(net for pin, net in cells[name][1].items() if not is_output(pin))
    return gates, leaves


def escaped(name):
    return name if name.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else "\\" + name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base revision's synthesized netlist")
    parser.add_argument("--new", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--roots", required=True, help="regular expression for the registers whose cone is kept")
    parser.add_argument("--rewire", action="append", default=[], metavar="REGISTER=NET",
                        help="a base register (regular expression) whose Q the kept cone reads from this new net "
                             "instead; groups of the expression may be used in the net as \\1")
    parser.add_argument("--prefix", default="eco_base_")
    parser.add_argument("--patch-cells", help="write the gates behind the rewired nets here, a pin a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    _, base, base_driver = parse(args.base)
    text, new, new_driver = parse(args.new)
    roots = sorted(name for name, (cell, _, _) in base.items()
                   if re.search(args.roots, name) and sequential(cell) and not cell.startswith("sg13g2_tie"))
    if not roots or any(root not in new for root in roots):
        sys.exit(f"roots {args.roots}: {len(roots)} in the base, some missing in the new netlist")

    # The new nets that the kept cone reads in place of base registers.
    rewires = []
    for item in args.rewire:
        pattern, net = item.split("=", 1)
        rewires.append((re.compile(pattern + r"(\$\S*)?$"), net))
    base_gates, base_leaves = cone(base, base_driver, roots, set())

    # Base leaf nets: register outputs by register name, rewired ones to their new nets, ports as they are.
    new_out = {}
    for name, (cell, pins, _) in new.items():
        if sequential(cell):
            for pin, net in pins.items():
                if is_output(pin):
                    new_out[(name, pin)] = net
    new_nets = {net.strip() for _, pins, _ in new.values() for net in pins.values()}
    leaf_map = {}
    stop = set()
    moved = {}
    for net in base_leaves:
        if net not in base_driver:
            leaf_map[net] = net
            continue
        register, register_pin = base_driver[net]
        target = None
        for pattern, replacement in rewires:
            match = pattern.match(register.lstrip("\\"))
            if match:
                target = escaped(match.expand(replacement))
                stop.add(target)
                moved[register.strip()] = target.strip()
        if target is None and base[register][0].startswith("sg13g2_tie"):
            # A constant of the kept cone comes with its own tie cell, so that it stays where the layout has it.
            base_gates.add(register)
            continue
        if target is None:
            if (register, register_pin) not in new_out:
                sys.exit(f"base register {register} has no twin in the new netlist")
            target = new_out[(register, register_pin)]
        if target not in new_nets:
            sys.exit(f"net {target} is not in the new netlist")
        leaf_map[net] = target

    new_gates, new_leaves = cone(new, new_driver, roots, stop)
    if not stop <= new_leaves:
        sys.exit("the new netlist's cone of the roots does not end on the rewired nets: are they kept?")
    used_stops = stop

    # Flat synthesis shares gates between cones: a gate of the new cone that also feeds logic outside it
    # stays, with its own fan-in.
    root_pins = {(root, data_pin(new[root][0])) for root in roots}
    loads = collections.defaultdict(list)
    for name, (cell, pins, _) in new.items():
        for pin, net in pins.items():
            if not is_output(pin):
                loads[net].append((name, pin))
    shared = set()
    for name in new_gates:
        for pin, net in new[name][1].items():
            if is_output(pin) and any(load not in new_gates and (load, load_pin) not in root_pins
                                      for load, load_pin in loads[net]):
                shared.add(name)
    kept, _ = cone(new, new_driver, [], stop, nets=[net for name in shared
                                                  for pin, net in new[name][1].items() if is_output(pin)])
    new_gates -= kept

    def mapped(net):
        if net in leaf_map:
            return leaf_map[net]
        if net.startswith("1'b") or net.startswith("1'h"):
            return net
        return escaped(args.prefix + net.lstrip("\\").strip())

    # The roots' D pins take the kept cone's outputs.
    root_d = {root: mapped(base[root][1][data_pin(base[root][0])]) for root in roots}

    edits = []
    for name in new_gates:
        start, end = new[name][2]
        edits.append((start, end, ""))
    for root in roots:
        cell, pins, (start, end) = new[root]
        statement = text[start:end]
        pin = data_pin(cell)
        statement = re.sub(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[[0-9]+\])?)\s*\)", lambda match, pin=pin, net=root_d[root]: f".{pin}({net} )",
                           statement, count=1)
        edits.append((start, end, statement))
    added = []
    for name in sorted(base_gates):
        cell, pins, _ = base[name]
        connections = ",\n".join(f"    .{pin}({mapped(net)} )" for pin, net in pins.items())
        added.append(f"  {cell} {escaped(args.prefix + name.lstrip(chr(92)).strip())} (\n{connections}\n  );\n")
    wires = sorted({mapped(net) for name in base_gates for net in base[name][1].values()} - set(leaf_map.values()))
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    tail = text.rindex("endmodule")
    declarations = "".join(f"  wire {wire} ;\n" for wire in wires if not wire.startswith("1'"))
    text = text[:tail] + declarations + "".join(added) + text[tail:]
    with open(args.out, "w") as out:
        out.write(text)

    if args.patch_cells:
        # The gates that compute the rewired nets, for the layout to build beside the kept cone.
        patch_gates, patch_leaves = cone(new, new_driver, [], set(), nets=sorted(stop))
        with open(args.patch_cells, "w") as out:
            for register, net in sorted(moved.items()):
                out.write(f"move\t{register}\tQ\t{net}\t\n")
            for name in sorted(patch_gates):
                cell, pins, _ = new[name]
                for pin, net in sorted(pins.items()):
                    source = ""
                    if net in patch_leaves and net in new_driver:
                        register, register_pin = new_driver[net]
                        source = f"{register.strip()}/{register_pin}"
                    out.write(f"cell\t{name.strip()}\t{cell}\t{pin}\t{net.strip()}\t{source}\n")

    with open(args.report, "w") as out:
        out.write(f"roots {len(roots)}, new cone {len(new_gates)} gates removed, base cone {len(base_gates)} gates kept\n")
        out.write(f"rewired nets {' '.join(sorted(used_stops))}\n")
    print(f"roots {len(roots)}: new cone of {len(new_gates)} gates replaced by the base cone of {len(base_gates)}")


if __name__ == "__main__":
    main()
