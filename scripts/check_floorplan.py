#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
PORT_EDGES = [
    ("west", ["clk", "rst_n", "pix_*"]),
    ("east", ["rec_*"]),
    ("north", ["pclk", "presetn", "apb_*"]),
    ("south", ["scan_en", "test_mode", "scan_in*", "scan_out*"]),
]


# SETTINGS
def read_settings(paths):
    settings = {}
    text = "\n".join(open(path).read() for path in paths)
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1]
        settings[match.group(1)] = value
    paths = {
        "$kit_dir": os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref"),
        "$platform_dir": os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2"),
    }
    for key in list(settings):
        for name, path in paths.items():
            settings[key] = settings[key].replace(name, path)
    settings["macro_lef"] = settings["macro_lef"].replace("$macro_master", settings["macro_master"])
    return settings


# LEF
def read_lef(path, masters):
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("MACRO", "SITE") and len(words) == 2:
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "outputs": set(), "inputs": set()}
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and words[0] == "DIRECTION":
            kind = "outputs" if words[1] == "OUTPUT" else "inputs" if words[1] == "INPUT" else None
            if kind:
                masters[name][kind].add(pin)
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


# DEF
def statements(lines):
    buffer = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield buffer
                buffer = []
            else:
                buffer.append(word)


def read_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    section = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    layout["rows"].append((float(words[3]), float(words[4]), words[2], int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = words[0]
                    lines = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(layout, section, lines)
                section = None
            else:
                lines.append(line)
    return layout


def parse_section(layout, section, lines):
    for words in statements(lines):
        if section == "COMPONENTS" and words[0] == "-":
            placed = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    placed = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            layout["components"][words[1]] = {"master": words[2], "placed": placed}
        elif section == "PINS" and words[0] == "-":
            pin = {"net": words[4] if words[3] == "NET" else None, "special": "SPECIAL" in words, "place": None}
            if "DIRECTION" in words:
                pin["direction"] = words[words.index("DIRECTION") + 1]
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    pin["place"] = (float(words[index + 2]), float(words[index + 3]))
                elif word == "LAYER" and "layer" not in pin:
                    pin["layer"] = words[index + 1]
            layout["pins"][words[1]] = pin
        elif section == "NETS" and words[0] == "-":
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            layout["nets"][words[1]] = connections
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
            partial = "+ PARTIAL" in " ".join(words)
            box = [v / layout["dbu"] for v in numbers[-4:]]
            layout["blockages"].append((partial, (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))))


# GEOMETRY
def union_area(boxes, clip):
    xs = sorted({clip[0], clip[2]} | {min(max(v, clip[0]), clip[2]) for b in boxes for v in (b[0], b[2])})
    ys = sorted({clip[1], clip[3]} | {min(max(v, clip[1]), clip[3]) for b in boxes for v in (b[1], b[3])})
    area = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if any(xa >= b[0] and xb <= b[2] and ya >= b[1] and yb <= b[3] for b in boxes):
                area += (xb - xa) * (yb - ya)
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Design:
    def __init__(self, layout, masters, settings):
        self.layout = layout
        self.masters = masters
        self.settings = settings
        self.dbu = layout["dbu"]
        rows = layout["rows"]
        self.core = (
            min(r[0] for r in rows) / self.dbu,
            min(r[1] for r in rows) / self.dbu,
            max(r[0] + r[3] * r[4] for r in rows) / self.dbu,
            max(r[1] for r in rows) / self.dbu + masters[rows[0][2]]["size"][1],
        )
        self.die = tuple(v / self.dbu for v in layout["die"])
        self.pin_of = defaultdict(dict)
        self.net_of_port = {}
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.net_of_port[pin] = net
                else:
                    self.pin_of[inst][pin] = net
        self.macro_master = settings["macro_master"]

    def box(self, name):
        component = self.layout["components"][name]
        x, y, orient = component["placed"]
        width, height = self.masters[component["master"]]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.dbu, y / self.dbu, x / self.dbu + width, y / self.dbu + height)

    def macros(self):
        return sorted(n for n, c in self.layout["components"].items() if c["master"] == self.macro_master)

    def grown(self, name):
        pin_edge = float(self.settings["halo_pin_edge"])
        other = float(self.settings["halo_other_edge"])
        x0, y0, x1, y1 = self.box(name)
        orient = self.layout["components"][name]["placed"][2]
        # Pins are on the bottom edge of the master, so on top after a flip in y.
        if orient in ("N", "FN"):
            return (x0 - other, y0 - pin_edge, x1 + other, y1 + other)
        return (x0 - other, y0 - other, x1 + other, y1 + pin_edge)

    def driver(self, net):
        for inst, pin in self.layout["nets"].get(net, []):
            if inst == "PIN":
                if self.is_input_port(pin):
                    return ("PIN", pin)
            elif pin in self.masters[self.layout["components"][inst]["master"]]["outputs"]:
                return (inst, pin)
        return None

    def is_input_port(self, name):
        return self.layout["pins"].get(name, {}).get("direction") == "INPUT"

    def loads(self, net):
        result = []
        for inst, pin in self.layout["nets"].get(net, []):
            if inst == "PIN":
                if not self.is_input_port(pin):
                    result.append(("PIN", pin))
            elif pin in self.masters[self.layout["components"][inst]["master"]]["inputs"]:
                result.append((inst, pin))
        return result


def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", master) is not None


def source_port(design, net, through_gates):
    """Follows a net back through buffers, inverters and, if asked, clock gates to the port it comes from."""
    seen = set()
    while net and net not in seen:
        seen.add(net)
        driver = design.driver(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        master = design.layout["components"][inst]["master"]
        if is_buffer(master):
            inputs = design.masters[master]["inputs"]
            net = design.pin_of[inst].get(sorted(inputs)[0])
        elif through_gates and re.match(r"sg13g2_s?lgcp", master):
            net = design.pin_of[inst].get("CLK")
        else:
            return None
    return None


def scan_successors(design, net, scan_flops):
    """Scan inputs and output ports that a net reaches, directly or through buffers that repair added."""
    flops, ports = [], []
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design.loads(current):
            if inst == "PIN":
                ports.append(pin)
            elif pin == "SCD" and inst in scan_flops:
                flops.append(inst)
            elif is_buffer(design.layout["components"][inst]["master"]):
                outputs = design.masters[design.layout["components"][inst]["master"]]["outputs"]
                output_net = design.pin_of[inst].get(sorted(outputs)[0])
                if output_net:
                    pending.append(output_net)
    return flops, [p for p in ports if p.startswith("scan_out")]


# CHECKS
def check_utilization(floorplan, settings, failures, notes):
    design = floorplan
    cell_area = 0.0
    for name, component in design.layout["components"].items():
        master = component["master"]
        if master == design.macro_master:
            continue
        width, height = design.masters[master]["size"]
        cell_area += width * height
    kept_out = union_area([design.grown(m) for m in design.macros()], design.core)
    core_area = (design.core[2] - design.core[0]) * (design.core[3] - design.core[1])
    utilization = 100.0 * cell_area / (core_area - kept_out)
    target = 100.0 * float(settings["target_utilization"])
    partial = [b for p, b in design.layout["blockages"] if p]
    if len(partial) < 2:
        failures.append(f"{len(partial)} partial blockages at the floorplan, expected one in each pin channel")
    notes.append(f"utilization {utilization:.2f} % of {core_area - kept_out:.0f} um2 placeable (target {target:.1f} %)")
    # The outline is fixed, so the synthesized netlist may not grow past the starting utilization.
    if utilization > target:
        failures.append(f"utilization {utilization:.2f} % is above the starting {target:.1f} %")
    elif target - utilization > 1.0:
        failures.append(f"utilization {utilization:.2f} % is more than 1 point below {target:.1f} %")


def check_macros(design, settings, failures, notes):
    macros = design.macros()
    pattern = re.compile(settings["macro_pattern"])
    columns = int(settings["bank_columns"])
    if len(macros) != 4 * columns:
        failures.append(f"{len(macros)} macros, expected {4 * columns}")
        return
    macro_width = design.masters[design.macro_master]["size"][0]
    gap = 2 * float(settings["halo_other_edge"])
    bank_east = design.core[0] + columns * macro_width + (columns - 1) * gap + 1.0
    by_index = {}
    for name in macros:
        orient = design.layout["components"][name]["placed"][2]
        if orient not in ORIENTATIONS:
            failures.append(f"macro {name} has orientation {orient}")
        match = pattern.search(name)
        if not match:
            failures.append(f"macro {name} is not a line buffer macro")
            continue
        by_index[int(match.group(1))] = name
        box = design.box(name)
        if box[0] < design.core[0] - 0.01 or box[2] > bank_east or box[1] < design.core[1] - 0.01 or box[3] > design.core[3] + 0.01:
            failures.append(f"macro {name} lies outside the bank")
    bands_per_channel = int(settings["bands_per_channel"])
    channel_tops = {}
    for band in range(2 * bands_per_channel):
        upper, lower = by_index.get(2 * band), by_index.get(2 * band + 1)
        if not upper or not lower:
            failures.append(f"band {band} lacks a macro")
            continue
        upper_orient = ORIENTATIONS.get(design.layout["components"][upper]["placed"][2])
        lower_orient = ORIENTATIONS.get(design.layout["components"][lower]["placed"][2])
        if upper_orient != "R0" or lower_orient != "MX":
            failures.append(f"band {band} macros are {upper_orient} and {lower_orient}, expected R0 above MX")
        upper_box, lower_box = design.box(upper), design.box(lower)
        channel = upper_box[1] - lower_box[3]
        if abs(upper_box[0] - lower_box[0]) > 0.01 or channel < float(settings["channel_min"]):
            failures.append(f"band {band} macros do not face each other across {settings['channel_min']} um")
        channel_tops.setdefault(band // bands_per_channel, set()).add(round(upper_box[1], 2))
    if len(channel_tops) == 2 and min(channel_tops[0]) < max(channel_tops[1]):
        failures.append("channel 0 is not north of channel 1")
    for index, tops in channel_tops.items():
        if len(tops) != 1:
            failures.append(f"bands of channel {index} are not in one row")
    notes.append(f"{len(macros)} macros in a bank of {columns} columns")


def check_halos(design, failures, notes):
    grown = [(m, design.grown(m)) for m in design.macros()]
    inside = defaultdict(int)
    for name, component in design.layout["components"].items():
        if component["master"] == design.macro_master or component["placed"] is None:
            continue
        box = design.box(name)
        for macro, halo in grown:
            if overlaps(box, halo):
                inside[macro] += 1
    for macro, count in sorted(inside.items()):
        failures.append(f"{count} cells inside the halo of {macro}")
    partial = [b for p, b in design.layout["blockages"] if p]
    hard = [b for p, b in design.layout["blockages"] if not p]
    for macro, halo in grown:
        box = tuple(max(halo[i], design.core[i]) if i < 2 else min(halo[i], design.core[i]) for i in range(4))
        if union_area(hard, box) < 0.999 * (box[2] - box[0]) * (box[3] - box[1]):
            failures.append(f"halo of {macro} is not blocked")
    notes.append(f"{len(hard)} hard blockages")


def check_outline(design, settings, failures, notes):
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    frozen = [float(value) for value in settings.get("die_frozen", "").split()]
    notes.append(f"die {width:.2f} x {height:.2f} um")
    if len(frozen) != 2 or abs(width - frozen[0]) > 0.005 or abs(height - frozen[1]) > 0.005:
        failures.append(f"die {width:.2f} x {height:.2f} um is not the frozen outline {settings.get('die_frozen')}")


def check_pins(design, settings, failures, notes):
    x0, y0, x1, y1 = design.die
    dbu = design.dbu
    along = defaultdict(list)
    for name, pin in design.layout["pins"].items():
        if pin["special"]:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        edge = None
        for candidate, patterns in PORT_EDGES:
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                edge = candidate
                break
        if edge is None:
            failures.append(f"port {name} has no edge")
            continue
        if pin["place"] is None:
            failures.append(f"port {name} is not placed")
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        if min(distance, key=distance.get) != edge or distance[edge] > 1.0:
            failures.append(f"port {name} at ({x:.2f}, {y:.2f}) is not on the {edge} edge")
        along[edge].append(x if edge in ("north", "south") else y)
    notes.append(f"{sum(1 for p in design.layout['pins'].values() if not p['special'])} signal ports checked")

    # Ports on one edge keep the pin pitch.
    pitch = float(settings["pin_pitch"])
    for edge, places in sorted(along.items()):
        places.sort()
        gaps = [b - a for a, b in zip(places, places[1:])]
        closest = min(gaps) if gaps else float("inf")
        notes.append(f"{edge} edge: {len(places)} ports, {places[0]:.2f} to {places[-1]:.2f} um, closest {closest:.2f} um")
        if closest < pitch - 0.005:
            failures.append(f"ports on the {edge} edge stand {closest:.2f} um apart, below the pitch of {pitch} um")


def check_layers(settings, failures, notes):
    top = settings.get("signal_layer_max", "")
    if top not in LAYER_ORDER or LAYER_ORDER.index(top) > LAYER_ORDER.index("Metal5"):
        failures.append(f"signal routing reaches {top}, above Metal5")
    for layer in re.findall(r"(\w+)\s+[\d.]+", settings.get("layer_adjustment", "")):
        if layer not in LAYER_ORDER[:5]:
            failures.append(f"routing adjustment names {layer}, above Metal5")
    notes.append(f"signal layers {settings.get('signal_layer_min')} to {top}")


def check_chains(design, settings, failures, notes, report):
    scan_flops = {n for n, c in design.layout["components"].items() if re.match(r"sg13g2_sdf", c["master"])}
    # Spare cells that no change has taken keep their scan enable on their module's tie net, off every chain.
    idle_spares = {n for n, c in design.layout["components"].items()
                   if re.match(r"spare_(?:ch)?\d+_\d+_", n) and re.match(r"spare_(?:ch)?\d+_\d+_tie_", design.pin_of[n].get("SCE") or "")}
    scan_flops -= idle_spares
    sync_first = re.compile(settings["sync_first_stage"])
    core_chains = int(settings["core_chains"])
    apb_chain = int(settings["apb_chain"])
    domain_port = {settings["core_clock_port"]: "core", settings["apb_clock_port"]: "apb"}
    on_chain = set()
    lengths = {}
    for chain in range(core_chains + 1):
        net = design.net_of_port.get(f"scan_in[{chain}]")
        flops = []
        end = None
        while net:
            successors, ports = scan_successors(design, net, scan_flops)
            if ports:
                end = ports[0]
            if len(successors) != 1 or successors[0] in flops:
                break
            flops.append(successors[0])
            net = design.pin_of[successors[0]].get("Q")
        if end != f"scan_out[{chain}]":
            failures.append(f"chain {chain} from scan_in[{chain}] does not reach scan_out[{chain}]")
        domains = {domain_port.get(source_port(design, design.pin_of[f].get("CLK"), True), "unknown") for f in flops}
        expected = "apb" if chain == apb_chain else "core"
        if domains != {expected}:
            failures.append(f"chain {chain} holds registers of {sorted(domains)}, expected {expected} alone")
        if flops and sync_first.search(flops[-1].replace("\\", "")):
            failures.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        on_chain.update(flops)
        lengths[chain] = len(flops)
        report.append(f"{chain:5d} {len(flops):6d}  {expected:4s}  {flops[0] if flops else '-'}  {flops[-1] if flops else '-'}")
    plain = [n for n, c in design.layout["components"].items() if re.match(r"sg13g2_df", c["master"])]
    if plain:
        failures.append(f"{len(plain)} registers have no scan twin, such as {sorted(plain)[0]}")
    missed = scan_flops - on_chain
    if missed:
        failures.append(f"{len(missed)} scan registers are on no chain, such as {sorted(missed)[0]}")
    core_lengths = [lengths[c] for c in range(core_chains + 1) if c != apb_chain]
    if core_lengths and max(core_lengths) > 0:
        spread = (max(core_lengths) - min(core_lengths)) / (sum(core_lengths) / len(core_lengths))
        if spread > 0.10:
            failures.append(f"core chains range from {min(core_lengths)} to {max(core_lengths)}, over 10 % apart")
    enable = design.net_of_port.get("scan_en")
    stray = [i for i in scan_flops | {n for n, c in design.layout["components"].items() if "lgcp" in c["master"]}
             if i not in idle_spares and source_port(design, design.pin_of[i].get("SCE"), False) != "scan_en"]
    if stray or enable is None:
        failures.append(f"{len(stray)} scan enable pins are not driven from scan_en")
    notes.append(f"chains {[lengths[c] for c in sorted(lengths)]}, {len(scan_flops)} scan registers, "
                 f"{len(idle_spares)} idle spare registers and clock gates off the chains")
    return lengths


def check_growth(lengths, base_report, added, failures, notes):
    """ECO revision: each chain keeps its base length plus the new registers it took, no more."""
    base = {}
    with open(base_report) as handle:
        next(handle)
        for line in handle:
            fields = line.split()
            if len(fields) >= 2:
                base[int(fields[0])] = int(fields[1])
    if set(base) != set(lengths):
        failures.append(f"chains {sorted(lengths)} against the base revision's {sorted(base)}")
        return
    grown = {chain: lengths[chain] - base[chain] for chain in base}
    shrunk = [chain for chain, growth in grown.items() if growth < 0]
    if shrunk:
        failures.append(f"chains {shrunk} are shorter than in the base revision")
    if sum(grown.values()) != added:
        failures.append(f"chains grew by {sum(grown.values())} registers, the ECO added {added}")
    notes.append(f"chain growth over the base revision {[grown[c] for c in sorted(grown)]}")


def check_leaves(design, gates, limit, failures, notes):
    """Every leaf net below each named clock gate drives at most the fanout limit."""
    for gate in gates:
        if gate not in design.pin_of:
            failures.append(f"clock gate {gate} is not in the layout")
            continue
        leaves = []
        frontier = [design.pin_of[gate].get("GCLK")]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            sinks = 0
            for inst, pin in design.loads(net):
                master = design.layout["components"][inst]["master"]
                if re.match(r"sg13g2_(buf|inv|clkbuf)", master):
                    frontier.extend(out for name, out in design.pin_of[inst].items() if name in ("X", "Y"))
                else:
                    sinks += 1
            if sinks:
                leaves.append(sinks)
        over = [count for count in leaves if count > limit]
        if over or not leaves:
            failures.append(f"leaves of {gate} drive {leaves} sinks, limit {limit}")
        notes.append(f"leaves of {gate}: {sorted(leaves)} sinks")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", action="append", help="settings file; a later one replaces the values of an earlier one")
    parser.add_argument("--floorplan", help="DEF after the floorplan stage, for utilization")
    parser.add_argument("--placed", required=True, help="DEF after placement and scan stitching")
    parser.add_argument("--chain-report", help="file for the table of chains")
    parser.add_argument("--base-chains", help="the base revision's table of chains, for an ECO revision")
    parser.add_argument("--added-registers", type=int, default=0, help="registers that the ECO added")
    parser.add_argument("--leaf-gate", action="append", default=[], help="clock gate whose leaves to check")
    parser.add_argument("--max-fanout", type=int, default=8)
    args = parser.parse_args()

    settings = read_settings(args.settings or ["flow/settings.tcl"])
    masters = {}
    read_lef(settings["cell_lef"], masters)
    read_lef(settings["macro_lef"], masters)

    failures, notes, report = [], [], []
    if args.floorplan:
        check_utilization(Design(read_def(args.floorplan), masters, settings), settings, failures, notes)
    placed = Design(read_def(args.placed), masters, settings)
    check_macros(placed, settings, failures, notes)
    check_halos(placed, failures, notes)
    check_outline(placed, settings, failures, notes)
    check_pins(placed, settings, failures, notes)
    check_layers(settings, failures, notes)
    lengths = check_chains(placed, settings, failures, notes, report)
    if args.base_chains:
        check_growth(lengths, args.base_chains, args.added_registers, failures, notes)
    check_leaves(placed, args.leaf_gate, args.max_fanout, failures, notes)

    if args.chain_report:
        with open(args.chain_report, "w") as handle:
            handle.write("chain length  clock first  last\n")
            handle.write("\n".join(report) + "\n")
    for line in notes:
        print(f"note: {line}")
    for line in failures:
        print(f"FAIL: {line}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
