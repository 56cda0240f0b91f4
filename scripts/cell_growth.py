#!/usr/bin/env python3
"""Count the cells that each layout stage adds or removes, by kind, and find what hold padding feeds."""
import argparse
import collections
import re

STAGES = ["1_floorplan", "3_global_place", "5_place", "6_1_cts", "6_2_route", "6_final"]

# Kinds by the name that the adding step gives a cell, then by master.
NAME_KINDS = [
    (r"^clkbuf|^clkload|^clk_", "clock tree"),
    (r"^hold\d", "hold padding"),
    (r"^input\d", "port buffer"),
    (r"^output\d", "port buffer"),
    (r"^rebuffer\d", "placement rebuffering"),
    (r"^(fanout|load_slew|max_cap|wire|split)\d", "design repair"),
    (r"^ANTENNA|^antenna", "antenna diode"),
    (r"^FILLER|^FILL", "fill"),
]
MASTER_KINDS = [
    (r"^sg13g2_tie(hi|lo)", "tie cell"),
    (r"^sg13g2_antenna", "antenna diode"),
    (r"^sg13g2_fill|^sg13g2_decap", "fill"),
    (r"^sg13g2_(buf|inv|dlygate)", "buffer or inverter"),
]


def kind_of(name, master):
    leaf = name.split(".")[-1]
    for pattern, kind in NAME_KINDS:
        if re.search(pattern, leaf):
            return kind
    for pattern, kind in MASTER_KINDS:
        if re.search(pattern, master):
            return kind
    return "logic"


def read_def(path, nets=False):
    components = {}
    connections = collections.defaultdict(list)
    section = None
    net = None
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1)] = match.group(2)
            elif section == "nets" and nets:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                if "ROUTED" in line or "NEW" in line:
                    continue
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if instance in components:
                        connections[net].append((instance, pin))
    return components, connections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the layout build folder")
    parser.add_argument("--macro", default="RM_IHPSG13_1P_512x32_c2_bm_bist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    before = None
    final = None
    for stage in STAGES:
        components, connections = read_def(f"{args.layout}/{stage}.def", nets=stage == STAGES[-1])
        cells = {name: master for name, master in components.items() if master != args.macro}
        if before is None:
            lines.append(f"{stage:15s} {len(cells):7d} cells")
        else:
            added = collections.Counter(kind_of(n, m) for n, m in cells.items() if n not in before)
            removed = collections.Counter(kind_of(n, m) for n, m in before.items() if n not in cells)
            lines.append(f"{stage:15s} {len(cells):7d} cells, {sum(added.values()):+d} added, "
                         f"{-sum(removed.values()):+d} removed")
            for kind in sorted(set(added) | set(removed)):
                lines.append(f"    {kind:24s} {added[kind]:+7d} {-removed[kind]:+7d}")
        before = cells
        final = (components, connections)

    # Hold padding: follow each padding chain forward to the pins it ends on.
    components, connections = final
    drives = {}
    loads = collections.defaultdict(list)
    for net, pins in connections.items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if pin in ("X", "Y", "Q", "A_DOUT") or pin.startswith("A_DOUT"):
                drives[instance] = net
            else:
                loads[net].append((instance, pin))
    cells_by_end = collections.Counter()
    end_pins = collections.defaultdict(set)
    for name, master in components.items():
        if kind_of(name, master) != "hold padding":
            continue
        seen = {name}
        frontier = [name]
        reached = set()
        while frontier:
            current = frontier.pop()
            for instance, pin in loads.get(drives.get(current), []):
                if kind_of(instance, components.get(instance, "")) == "hold padding":
                    if instance not in seen:
                        seen.add(instance)
                        frontier.append(instance)
                    continue
                target = components.get(instance, "?")
                if target == args.macro:
                    end = "SRAM " + re.sub(r"\[.*", "", pin)
                elif re.match(r"sg13g2_s?df", target):
                    end = "register " + pin
                else:
                    end = "logic " + re.sub(r"_\d+$", "", target)
                reached.add(end)
                end_pins[end].add((instance, pin))
        for end in reached:
            cells_by_end[end] += 1 / len(reached)
    lines.append("")
    lines.append("hold padding by the pins it ends on")
    lines.append(f"    {'end':32s} {'pins':>7s} {'cells':>7s}")
    for end, count in cells_by_end.most_common():
        lines.append(f"    {end:32s} {len(end_pins[end]):7d} {count:7.0f}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
