#!/usr/bin/env python3
"""Where the supply drop peaks, and how the rail stubs beside it are fed.

Reads sign-off's drop solution (ir/NET.voltage.csv), its instance powers (power/instances.tsv) and the routed
DEF of the same run. Each Metal1 follower rail of the net is cut at its Metal1-to-Metal2 vias; the piece between
a rail's end and its first via is a stub fed from one end. For every stub the report gives the power of the
cells on it and their moment (power times distance from the feeding via), which tracks the stub's end drop,
and it names the worst point of the solution with the stub that holds it. Exits 1 when an input lacks what the
report needs, or when a line of the voltage file does not parse.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"drop_peak: {message}", file=sys.stderr)
    sys.exit(1)


def read_rails(def_path, net):
    """Metal1 follower rails (y, x0, x1) and Metal1 via x positions by rail y, in um."""
    units = None
    rails = []
    vias = defaultdict(list)
    in_special = False
    in_net = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                in_net = match.group(1) == net
                continue
            if not in_net:
                continue
            match = re.search(r"Metal1 \d+ \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(v) / units for v in match.groups())
                if y0 != y1:
                    fail(f"follower rail not horizontal: {line.strip()}")
                rails.append((y0, min(x0, x1), max(x0, x1)))
                continue
            match = re.search(r"Metal1 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) via1_", line)
            if match:
                x, y = (int(v) / units for v in match.groups())
                vias[y].append(x)
    if units is None:
        fail(f"{def_path}: no UNITS line")
    if not rails:
        fail(f"{def_path}: no Metal1 follower rail of {net}")
    if not vias:
        fail(f"{def_path}: no Metal1 via of {net}")
    return rails, vias


def read_powers(path):
    powers = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for column in ("instance", "cell", "total_w"):
            if column not in (reader.fieldnames or []):
                fail(f"{path}: no column {column}")
        for row in reader:
            powers[row["instance"]] = (row["cell"], float(row["total_w"]))
    if not powers:
        fail(f"{path}: no instance")
    return powers


def read_nodes(path):
    nodes = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{path}:{number}: cannot parse {row}")
            try:
                nodes.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {row}")
    if not nodes:
        fail(f"{path}: no node")
    return nodes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="sign-off run folder (holds ir/, power/ and layout/)")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--volts", type=float, required=True, help="the net's nominal voltage (0 for ground)")
    parser.add_argument("--stubs", type=int, default=8, help="stubs to list, worst moment first")
    args = parser.parse_args()

    rails, vias = read_rails(f"{args.run}/layout/final.def", args.net)
    powers = read_powers(f"{args.run}/power/instances.tsv")
    nodes = read_nodes(f"{args.run}/ir/{args.net}.voltage.csv")

    # Every stub: (rail y, end x, feeding via x). A rail with no via of its own is reported whole.
    stubs = []
    unfed = []
    for y, x0, x1 in rails:
        on_rail = sorted(x for x in vias.get(y, []) if x0 <= x <= x1)
        if not on_rail:
            unfed.append((y, x0, x1))
            continue
        if on_rail[0] > x0:
            stubs.append((y, x0, on_rail[0]))
        if on_rail[-1] < x1:
            stubs.append((y, x1, on_rail[-1]))

    # Each instance belongs to the rail whose y lies nearest its Metal1 node, within half a row.
    rail_ys = sorted({y for y, _, _ in rails})
    drop = {}
    stub_load = defaultdict(lambda: [0.0, 0.0, []])
    for name, x, y, volts in nodes:
        drop[name] = max(drop.get(name, 0.0), abs(args.volts - volts))
        nearest = min(rail_ys, key=lambda r: abs(r - y))
        if abs(nearest - y) > 1.9:
            continue
        cell, watts = powers.get(name.replace("\\", ""), ("?", 0.0))
        for stub in stubs:
            sy, end, via = stub
            if sy == nearest and min(end, via) <= x <= max(end, via):
                load = stub_load[stub]
                load[0] += watts
                load[1] += watts * abs(x - via)
                if watts > 0:
                    load[2].append((watts, name, cell, x))

    worst = max(nodes, key=lambda n: abs(args.volts - n[3]))
    name, x, y, volts = worst
    print(f"net {args.net}: {len(rails)} rails, {sum(len(v) for v in vias.values())} Metal1 vias, "
          f"{len(stubs)} stubs fed from one end, {len(unfed)} rails without a via")
    print(f"worst drop {abs(args.volts - volts) * 1e3:.3f} mV at ({x:,.2f}, {y:,.2f}) um, {name}")
    home = [s for s in stubs if min(s[1], s[2]) <= x <= max(s[1], s[2])
            and s[0] == min(rail_ys, key=lambda r: abs(r - y))]
    if home:
        sy, end, via = home[0]
        print(f"  on the stub of rail y = {sy:,.2f} um from x = {end:,.2f} to its via at x = {via:,.2f} um "
              f"({abs(via - end):.1f} um)")
    else:
        print("  not on a stub")
    print(f"{'rail y um':>10} {'end x um':>10} {'via x um':>10} {'length um':>10} {'power uW':>9} "
          f"{'moment uW.mm':>13} {'worst drop mV':>14}  largest loads")
    ranked = sorted(stub_load.items(), key=lambda item: -item[1][1])
    for (sy, end, via), (watts, moment, loads) in ranked[:args.stubs]:
        on_stub = [drop[n] for n, nx, ny, _ in nodes
                   if abs(ny - sy) <= 1.9 and min(end, via) <= nx <= max(end, via)]
        loads.sort(reverse=True)
        named = ", ".join(f"{n} ({c}, {w * 1e6:.1f} uW)" for w, n, c, _ in loads[:3])
        print(f"{sy:10.2f} {end:10.2f} {via:10.2f} {abs(via - end):10.1f} {watts * 1e6:9.1f} "
              f"{moment * 1e6 / 1e3:13.2f} {max(on_stub, default=0.0) * 1e3:14.3f}  {named}")


if __name__ == "__main__":
    main()
