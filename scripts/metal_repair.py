#!/usr/bin/env python3
import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from metal_map import Design, Fault, manhattan, new_net, odb  # noqa: E402

WEAK = re.compile(r"sg13g2_(nand2|nor2|inv|a21oi|o21ai|xnor2|mux2)_1$")


def main():
    parser = argparse.ArgumentParser(description="spare buffers on the change's long nets")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed metal revision")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--used", required=True, help="spares that the change took")
    parser.add_argument("--exclude", default="", help="spares whose outputs the held wires shut in")
    parser.add_argument("--reach", type=float, required=True, help="um from a weak spare to its farthest load")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--used-out", required=True, help="the spares taken by the change and the repair")
    parser.add_argument("--endpoints", default="", help="the change's endpoint table, for hold at register inputs")
    parser.add_argument("--hold-margin", type=float, default=0.05, help="ns of hold kept at a new register's scan input")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = Design(args.def_file, args.lib)
    used = set(open(args.used).read().split())
    excluded = set(open(args.exclude).read().split()) if args.exclude else set()
    free = [inst for inst, (master, _, _) in design.components.items()
            if master == "sg13g2_buf_8" and inst.startswith("spare_") and inst not in used and inst not in excluded]
    inverters = collections.defaultdict(list)
    for inst, (master, _, _) in sorted(design.components.items()):
        if master == "sg13g2_inv_1" and inst.startswith("spare_") and inst not in used and inst not in excluded:
            inverters[inst.rsplit("_", 3)[0]].append(inst)
    inverter_pairs = [pair[:2] for pair in inverters.values() if len(pair) >= 2]
    edits = []
    changed = set()
    report = []

    def connect(inst, pin, net):
        old = design.pin_net.get((inst, pin))
        if old is not None:
            changed.add(old)
            edits.append(f"[[$block findInst {{{odb(inst)}}}] findITerm {pin}] disconnect")
        edits.append(f"[[$block findInst {{{odb(inst)}}}] findITerm {pin}] connect [net_called {{{odb(net)}}}]")
        changed.add(net)

    # A weak spare that drives a load beyond the reach hands its loads to the free spare buffer nearest to it,
    # the farthest nets first while buffers last. A buffer counts only within half the reach of the spare, so
    # that the weak spare's own wire stays short.
    long_nets = []
    for inst in sorted(used):
        master = design.master(inst)
        if not WEAK.match(master):
            continue
        for (owner, pin), net in list(design.pin_net.items()):
            if owner != inst or design.direction(inst, pin) != "output":
                continue
            loads = design.loads(net)
            if not loads:
                continue
            far = max(manhattan(design.place(inst), design.place(load)) for load, _ in loads)
            if far > args.reach:
                long_nets.append((far, inst, net))
    taken = []
    for far, inst, net in sorted(long_nets, reverse=True):
        if not free:
            report.append(f"no free spare buffer for {net} ({far:.0f} um)")
            continue
        buffer = min(free, key=lambda b: (manhattan(design.place(b), design.place(inst)), b))
        if manhattan(design.place(buffer), design.place(inst)) > args.reach / 2:
            report.append(f"no free spare buffer within {args.reach / 2:.0f} um of {inst} for {net} ({far:.0f} um)")
            continue
        free.remove(buffer)
        taken.append(buffer)
        branch = new_net(net + "_repair")
        loads = design.loads(net)
        connect(buffer, "A", net)
        connect(buffer, "X", branch)
        for load, pin in loads:
            connect(load, pin, branch)
        report.append(f"{net:40s} driven by {inst:28s} {far:5.0f} um: {buffer} "
                      f"{manhattan(design.place(buffer), design.place(inst)):4.0f} um from it, {len(loads)} loads")

    # A new register whose scan input sits next to its chain neighbour can miss hold at the fast corner, and
    # one clocked late through a spare gate can miss it at its scan enable. A base register on a clock net
    # that the change loads can miss it at any input, so it keeps the margin too. A free spare buffer in front of the input adds its delay and its
    # wire; the scan paths have the whole shift period to spare, and the other inputs a core period.
    loaded = set()
    for net, pins in design.nets.items():
        if any(inst in used for inst, _ in pins):
            loaded.update(inst for inst, pin in pins if pin == "CLK" and inst not in used)
    short = {}
    if args.endpoints:
        for line in open(args.endpoints):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[1] != "min" or "/" not in fields[3]:
                continue
            inst, pin = fields[3].rsplit("/", 1)
            inst = inst.replace("\\", "")
            slack = float(fields[4])
            new_scan = inst in used and pin in ("SCD", "SCE") and slack < args.hold_margin
            on_loaded_leaf = inst in loaded and pin in ("D", "SCD", "SCE") and slack < args.hold_margin
            if new_scan or on_loaded_leaf or (pin in ("D", "SCD", "SCE") and slack < 0.0):
                short[(inst, pin)] = min(short.get((inst, pin), 1e9), slack)
    # Once the spare buffers are gone, two free spare inverters of one module in series stand in for one.
    for (inst, pin), slack in sorted(short.items(), key=lambda item: (item[1], item[0])):
        net = design.pin_net[(inst, pin)]
        branch = new_net(f"{inst}_{pin}_hold")
        if free:
            buffer = min(free, key=lambda b: (manhattan(design.place(b), design.place(inst)), b))
            free.remove(buffer)
            taken.append(buffer)
            connect(buffer, "A", net)
            connect(buffer, "X", branch)
            connect(inst, pin, branch)
            report.append(f"{pin} of {inst:32s} hold {slack:+.3f} ns: {buffer} "
                          f"{manhattan(design.place(buffer), design.place(inst)):4.0f} um from it")
        elif inverter_pairs:
            pair = min(inverter_pairs, key=lambda p: (manhattan(design.place(p[0]), design.place(inst)), p[0]))
            inverter_pairs.remove(pair)
            taken.extend(pair)
            middle = new_net(f"{inst}_{pin}_hold_inverted")
            connect(pair[0], "A", net)
            connect(pair[0], "Y", middle)
            connect(pair[1], "A", middle)
            connect(pair[1], "Y", branch)
            connect(inst, pin, branch)
            report.append(f"{pin} of {inst:32s} hold {slack:+.3f} ns: {pair[0]} and {pair[1]} "
                          f"{manhattan(design.place(pair[0]), design.place(inst)):4.0f} um from it")
        else:
            report.append(f"no free spare buffer or inverter pair for {pin} of {inst} (hold {slack:+.3f} ns)")

    with open(args.edits, "w") as out:
        out.write("# Generated by scripts/metal_repair.py; do not edit.\n")
        out.write("\n".join(edits) + "\n")
    with open(args.changed, "w") as out:
        out.write("\n".join(sorted(odb(net) for net in changed)) + "\n")
    with open(args.used_out, "w") as out:
        out.write("\n".join(sorted(used | set(taken))) + "\n")
    with open(args.report, "w") as out:
        out.write(f"spare buffers taken {len(taken)}, nets changed {len(changed)}\n")
        out.write("\n".join(report) + "\n")
    print(open(args.report).read())
    if not taken:
        print("no net needs a buffer")


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError, KeyError) as fault:
        print(f"metal_repair: {fault!r}", file=sys.stderr)
        sys.exit(1)
