#!/usr/bin/env python3
"""Give a netlist synthesized from changed RTL the scan flops and chains of the routed base revision.

Each register of the new netlist is swapped for its scan twin and joins its chain in the place it holds
in the base netlist. A register that the base lacks follows the base register whose name shares the
longest prefix with its own, so that it joins a chain of its clock next to its neighbours.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
SPARE = re.compile(r"spare_[0-9]+_[0-9]+_")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[[0-9]+\])?)\s*\)")


def net_name(text):
    return text.strip()


def parse(path):
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.span())
    return text, instances


def twins(settings):
    text = open(settings).read()
    body = re.search(r"set scan_twins \{(.*?)\}", text, re.S).group(1).split()
    return dict(zip(body[0::2], body[1::2]))


def base_chains(instances):
    """Chain order of the base netlist: the predecessor of every scan flop, through buffers."""
    driver = {}
    for name, (cell, pins, _) in instances.items():
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                driver[pins[pin]] = (name, cell, pins)

    # Repair may put an inverter pair on a scan path, which the chain passes as it does buffers.
    def source(net):
        seen = 0
        inverted = False
        while net in driver:
            name, cell, pins = driver[net]
            if cell.startswith("sg13g2_sdf"):
                if inverted:
                    raise SystemExit(f"scan path into {name} through an odd number of inverters")
                return name
            if re.match(r"sg13g2_(buf|dlygate|inv)", cell):
                inverted ^= cell.startswith("sg13g2_inv")
                net = pins["A"]
                seen += 1
                if seen > 100:
                    break
                continue
            raise SystemExit(f"scan path through {cell} {name}")
        match = re.fullmatch(r"scan_in\[([0-9]+)\]", net)
        if match:
            return f"scan_in[{match.group(1)}]"
        raise SystemExit(f"scan path from {net}, which neither a flop nor a scan input drives")

    before = {}
    for name, (cell, pins, _) in instances.items():
        if cell.startswith("sg13g2_sdf") and not SPARE.match(name):
            before[name] = source(pins["SCD"])
    tails = {}
    for net, (name, cell, pins) in driver.items():
        match = re.fullmatch(r"scan_out\[([0-9]+)\]", net)
        if match:
            tails[int(match.group(1))] = source(pins.get("A", net)) if not cell.startswith("sg13g2_sdf") else name
    return before, tails


def common_prefix(a, b):
    length = 0
    for x, y in zip(a, b):
        if x != y:
            break
        length += 1
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the routed base netlist, with its chains")
    parser.add_argument("--new", required=True, help="the netlist synthesized from the changed RTL")
    parser.add_argument("--settings", required=True, help="the layout settings, for the scan twins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    twin = twins(args.settings)
    base_text, base = parse(args.base)
    before, tails = base_chains(base)
    text, new = parse(args.new)

    flops = {name for name, (cell, _, _) in new.items() if cell in twin}
    missing = sorted(name for name in before if name not in flops)
    if missing:
        sys.exit(f"base registers that the new netlist lacks: {' '.join(missing[:10])}")
    added = sorted(flops - set(before))

    # New registers follow the base register with the longest common name prefix.
    after = {}
    for name in added:
        anchor = max(before, key=lambda other: (common_prefix(name, other), other))
        after.setdefault(anchor, []).append(name)
    order = dict(before)
    successor = {source: name for name, source in before.items()}
    for anchor, names in after.items():
        follower = successor.get(anchor)
        previous = anchor
        for name in names:
            order[name] = previous
            previous = name
        if follower is not None:
            order[follower] = previous
        else:
            for chain, tail in list(tails.items()):
                if tail == anchor:
                    tails[chain] = previous

    # Rewrite the flops and the scan outputs.
    def q_net(name):
        pins = new[name][1]
        if "Q" not in pins:
            sys.exit(f"{name} has no Q connection in the new netlist")
        return pins["Q"]

    edits = []
    for name in flops:
        cell, pins, (start, end) = new[name]
        source = order[name]
        scd = source if source.startswith("scan_in[") else q_net(source)
        statement = text[start:end]
        statement = statement.replace(cell, twin[cell], 1)
        statement = statement[:statement.rindex(")")] + f",\n    .SCE(scan_en),\n    .SCD({scd} )\n  );"
        edits.append((start, end, statement))
    for name, (cell, pins, (start, end)) in new.items():
        output = pins.get("L_LO") or pins.get("L_HI")
        match = re.fullmatch(r"scan_out\[([0-9]+)\]", output or "")
        if match:
            chain = int(match.group(1))
            edits.append((start, end, f"  sg13g2_buf_1 eco_scan_out_{chain} (\n    .A({q_net(tails[chain])} ),\n"
                                      f"    .X(scan_out[{chain}])\n  );"))
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]

    # The base's spare cells and their tie cells stay, with their own tie nets.
    spares = [name for name in base if SPARE.match(name)]
    spare_nets = sorted({net for name in spares for net in base[name][1].values()})
    if any(not SPARE.match(net) for net in spare_nets):
        sys.exit(f"spare cells of the base reach nets of the logic: {[n for n in spare_nets if not SPARE.match(n)][:5]}")
    block = "".join(f" wire {net};\n" for net in spare_nets)
    block += "".join(base_text[base[name][2][0]:base[name][2][1]] + "\n" for name in spares)
    end = text.rindex("endmodule")
    text = text[:end] + block + text[end:]
    with open(args.out, "w") as out:
        out.write(text)

    with open(args.report, "w") as out:
        out.write(f"registers {len(flops)}, of which new {len(added)}\n")
        out.write(f"spare cells kept {len(spares)}\n")
        for name in added:
            out.write(f"new {name} after {order[name]}\n")
        for chain in sorted(tails):
            out.write(f"chain {chain} ends on {tails[chain]}\n")
    print(f"registers {len(flops)}, new {len(added)}")


if __name__ == "__main__":
    main()
