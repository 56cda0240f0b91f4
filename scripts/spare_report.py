#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys


class Fault(Exception):
    pass


# DEF
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Fault(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if not place:
            raise Fault(f"{path}: component {match.group(1)} is not placed")
        components[match.group(1).replace("\\", "")] = (match.group(2), int(place.group(1)) / units,
                                                         int(place.group(2)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Fault(f"{path}: no NETS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2).split("+")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[match.group(1).replace("\\", "")] = pins
    return components, nets


# LIBERTY PIN DIRECTIONS
def pin_directions(path):
    directions = collections.defaultdict(dict)
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if found and cell and pin:
            directions[cell][pin] = found.group(1)
    return directions


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(fraction * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser(description="spare cells of a routed design")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", required=True, help="standard-cell Liberty, for pin directions")
    parser.add_argument("--logic-west", type=float, required=True, help="um, west edge of the logic area")
    parser.add_argument("--module", action="append", required=True, help="MASTER=COUNT, one per kind")
    parser.add_argument("--modules", type=int, required=True, help="modules the plan places")
    parser.add_argument("--power", action="append", default=[], help="WINDOW=instances.tsv of sign-off's power run")
    parser.add_argument("--used", default="", help="file of spare instances that a change has taken")
    parser.add_argument("--boxes", default="", help="write each module's outline, for a picture")
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    directions = pin_directions(args.lib)
    plan = {}
    for entry in args.module:
        master, count = entry.split("=")
        plan[master] = int(count)
    used = set(open(args.used).read().split()) if args.used else set()

    spares = {name: record for name, record in components.items() if re.match(r"spare_(?:ch)?\d+_\d+_", name)
              and record[0] != "sg13g2_tielo"}
    ties = {name: record for name, record in components.items() if re.match(r"spare_(?:ch)?\d+_\d+_tielo", name)}
    modules = collections.defaultdict(collections.Counter)
    for name, (master, _, _) in spares.items():
        modules[re.match(r"(spare_(?:ch)?\d+_\d+)_", name).group(1)][master] += 1

    # PLAN
    faults = []
    if len(modules) != args.modules:
        faults.append(f"{len(modules)} modules, the plan places {args.modules}")
    for module, kinds in sorted(modules.items()):
        taken = sum(1 for name in spares if name.startswith(module + "_") and name in used)
        for master, count in plan.items():
            if kinds[master] != count:
                faults.append(f"{module}: {kinds[master]} {master}, the plan has {count}")

    # TIED INPUTS AND OPEN OUTPUTS
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    tie_nets = {pin_net.get((name, "L_LO")) for name in ties}
    for name, (master, _, _) in spares.items():
        if name in used:
            continue
        for pin, direction in directions.get(master, {}).items():
            net = pin_net.get((name, pin))
            if direction == "input" and net not in tie_nets:
                faults.append(f"{name}/{pin}: input not on a spare tie net ({net})")
            if direction == "output" and net is not None and len(nets[net]) > 1:
                faults.append(f"{name}/{pin}: output drives {net}")
    for net in tie_nets - {None}:
        loads = [pin for pin in nets[net] if not pin[0].startswith("spare_") or pin[1] != "L_LO"]
        if len(loads) > 8:
            faults.append(f"tie net {net}: {len(loads)} pins, above the fanout limit of 8")

    # SIZE
    print(f"Spare cells of {args.def_file}")
    print()
    total = len([name for name, (master, _, _) in components.items() if not re.match(
        r"sg13g2_(fill|decap|antenna)", master) and not master.startswith("RM_")])
    print(f"{'kind':<20}{'cells':>7}{'modules':>9}{'used':>6}")
    for master in plan:
        count = sum(1 for record in spares.values() if record[0] == master)
        taken = sum(1 for name, record in spares.items() if record[0] == master and name in used)
        print(f"{master:<20}{count:>7}{sum(1 for kinds in modules.values() if kinds[master]):>9}{taken:>6}")
    print(f"{'spare cells':<20}{len(spares):>7}   {100.0 * len(spares) / total:.2f}% of {total} standard cells")
    print(f"{'their tie cells':<20}{len(ties):>7}   {100.0 * (len(spares) + len(ties)) / total:.2f}% with the spares")

    # REGIONS
    print()
    print("modules by column (west to east) and row (south to north)")
    grid = [m for m in modules if not m.startswith("spare_ch")]
    columns = sorted({int(m.split("_")[1]) for m in grid})
    rows = sorted({int(m.split("_")[2]) for m in grid})
    for row in reversed(rows):
        line = []
        for column in columns:
            module = f"spare_{column}_{row}"
            names = [name for name in spares if name.startswith(module + "_")]
            xs = [spares[name][1] for name in names]
            ys = [spares[name][2] for name in names]
            taken = sum(1 for name in names if name in used)
            line.append(f"({sum(xs) / len(xs):6.0f},{sum(ys) / len(ys):5.0f}) {len(names)}/{taken}")
        print(f"  row {row}: " + "  ".join(line))
    channel_modules = sorted(m for m in modules if m.startswith("spare_ch"))
    if channel_modules:
        print("modules in the pin channels (west to east)")
    for module in channel_modules:
        names = [name for name in spares if name.startswith(module + "_")]
        xs = [spares[name][1] for name in names]
        ys = [spares[name][2] for name in names]
        taken = sum(1 for name in names if name in used)
        print(f"  {module[6:]}: ({sum(xs) / len(xs):6.0f},{sum(ys) / len(ys):5.0f}) {len(names)}/{taken}")

    if args.boxes:
        with open(args.boxes, "w") as out:
            for module in sorted(modules):
                names = [name for name in list(spares) + list(ties) if name.startswith(module + "_")]
                xs = [components[name][1] for name in names]
                ys = [components[name][2] for name in names]
                taken = any(name in used for name in names)
                colour = "00ffff" if taken else "ffff00"
                out.write(f"{min(xs) - 12:.1f} {min(ys) - 12:.1f} {max(xs) + 30:.1f} {max(ys) + 16:.1f} {colour}\n")

    # DISTANCE TO THE NEAREST SPARE OF EACH KIND
    registers = [(x, y) for name, (master, x, y) in components.items()
                 if master.startswith("sg13g2_sdfrbp") and name not in spares]
    print()
    print("Manhattan distance from each register to the nearest spare of each kind, um")
    print(f"{'kind':<20}{'logic worst':>12}{'logic 95%':>11}{'channel worst':>15}{'channel 95%':>13}")
    for master in plan:
        sites = [(x, y) for name, (m, x, y) in spares.items() if m == master and name not in used]
        if not sites:
            print(f"{master:<20}{'none free':>12}")
            continue
        logic = []
        channel = []
        for x, y in registers:
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in sites)
            (logic if x >= args.logic_west else channel).append(distance)
        channel_columns = (f"{max(channel):>15.0f}{percentile(channel, 0.95):>13.0f}" if channel else
                           f"{'-':>15}{'-':>13}")
        print(f"{master:<20}{max(logic):>12.0f}{percentile(logic, 0.95):>11.0f}{channel_columns}")
    print(f"registers: {sum(1 for x, _ in registers if x >= args.logic_west)} in the logic area, "
          f"{sum(1 for x, _ in registers if x < args.logic_west)} in the pin channels")

    # POWER
    for entry in args.power:
        window, path = entry.split("=", 1)
        power = 0.0
        rows_read = 0
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                rows_read += 1
                name = row.get("instance", "").replace("\\", "")
                if name.startswith("spare_"):
                    power += float(row["total_w"])
        if rows_read == 0:
            raise Fault(f"{path}: no rows")
        print(f"power of spares and their ties, {window} window: {power * 1e6:.3f} uW")

    if faults:
        for fault in faults[:20]:
            print(f"FAULT {fault}")
        raise Fault(f"{len(faults)} faults against the spare plan")


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError, KeyError, ValueError) as fault:
        print(f"spare_report: {fault}", file=sys.stderr)
        sys.exit(1)
