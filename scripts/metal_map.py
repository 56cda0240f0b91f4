#!/usr/bin/env python3
import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from net_signatures import read_netlist  # noqa: E402
from spare_report import pin_directions, read_def  # noqa: E402


class Fault(Exception):
    pass


SPARE = re.compile(r"spare_\d+_\d+_")
BUFFER = re.compile(r"sg13g2_(buf|clkbuf|dlygate)")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)_")


def odb(name):
    """A name as the database holds it, with its brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def new_net(name):
    return "metal_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def expand(port, target):
    """Pairs of bits for a bus binding such as a[5:0] to b[101:96]."""
    first = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", port)
    second = re.fullmatch(r"(.*?)\[(\d+):(\d+)\](.*)", target)
    if not first:
        return [(port, target)]
    if not second:
        raise Fault(f"{port} is a bus and {target} is not")
    a_name, a_high, a_low = first.group(1), int(first.group(2)), int(first.group(3))
    b_name, b_high, b_low, b_rest = second.group(1), int(second.group(2)), int(second.group(3)), second.group(4)
    if a_high - a_low != b_high - b_low:
        raise Fault(f"{port} and {target} differ in width")
    return [(f"{a_name}[{a_low + i}]", f"{b_name}[{b_low + i}]{b_rest}") for i in range(a_high - a_low + 1)]


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Design:
    def __init__(self, def_file, lib):
        self.components, self.nets = read_def(def_file)
        self.directions = pin_directions(lib)
        self.pin_net = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.pin_net[pin] = net

    def place(self, inst):
        master, x, y = self.components[inst]
        return (x, y)

    def master(self, inst):
        return self.components[inst][0]

    def direction(self, inst, pin):
        if inst == "PIN":
            return "port"
        return self.directions.get(self.master(inst), {}).get(pin, "")

    def driver(self, net):
        for inst, pin in self.nets[net]:
            if inst == "PIN" or self.direction(inst, pin) == "output":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets[net] if inst != "PIN" and self.direction(inst, pin) == "input"]

    def find_instance(self, name):
        """A register or cell by its RTL name, with or without synthesis's suffix."""
        if name in self.components:
            return name
        found = [inst for inst in self.components if re.fullmatch(re.escape(name) + r"\$_DFF_[A-Z0-9]+_", inst)]
        if len(found) != 1:
            raise Fault(f"{len(found)} instances named {name}")
        return found[0]

    def clock_port(self, net):
        """The port that a clock net traces back to, through buffers and clock gates."""
        for _ in range(50):
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.master(source[0])
            if BUFFER.match(master) or master.startswith("sg13g2_inv"):
                net = self.pin_net[(source[0], "A")]
            elif master.startswith("sg13g2_slgcp"):
                net = self.pin_net[(source[0], "CLK")]
            else:
                return None
        return None

    def root(self, net):
        """Walk a buffered tree up to its root net, through inverter pairs as well."""
        complement = False
        top = net
        while True:
            source = self.driver(net)
            if source is None or source[0] == "PIN":
                return top
            master = self.master(source[0])
            if BUFFER.match(master):
                net = self.pin_net[(source[0], "A")]
            elif INVERTER.match(master):
                net = self.pin_net[(source[0], "A")]
                complement = not complement
            else:
                return top
            if not complement:
                top = net

    def leaves(self, net, pin_name):
        """Nets of a buffered tree below net that reach pins called pin_name, with their load counts."""
        # Repair builds some trees of inverter pairs, so a net of odd depth in inverters carries the complement.
        result = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, complement = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            sinks = 0
            for inst, pin in self.loads(current):
                if BUFFER.match(self.master(inst)) and pin == "A":
                    pending.append((self.pin_net[(inst, "X")], complement))
                elif INVERTER.match(self.master(inst)) and pin == "A":
                    pending.append((self.pin_net[(inst, "Y")], not complement))
                elif pin == pin_name:
                    sinks += 1
            # A leaf's room is counted against all its loads, buffers of the next level too.
            if sinks and not complement:
                result.append((current, len(self.loads(current))))
        return result


def main():
    parser = argparse.ArgumentParser(description="map a patch netlist onto the spare cells of a routed design")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--patch", required=True, help="the patch netlist, synthesized onto the spare kinds")
    parser.add_argument("--points", required=True, help="what each port of the patch binds to")
    parser.add_argument("--cut-nets", required=True, help="cut nets of the reference, found in the design")
    parser.add_argument("--registers", required=True, help="new registers and clock gates")
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--clock-reach", type=float, default=60.0,
                        help="um from a clock source to its farthest new register before a spare buffer drives them")
    parser.add_argument("--clock-cluster", type=float, default=200.0,
                        help="um across a cluster of new registers that one spare clock buffer drives")
    parser.add_argument("--tie-reach", type=float, default=100.0)
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    parser.add_argument("--changed", required=True, help="changed nets to write")
    parser.add_argument("--names", required=True, help="spare instance and the RTL name it takes, to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--exclude", default="", help="file of spare instances that the map must not take")
    parser.add_argument("--polar-patch", action="store_true",
                        help="the patch's ports already carry the complement of a complemented cut net")
    args = parser.parse_args()

    design = Design(args.def_file, args.lib)
    patch, assigns = read_netlist(args.patch)
    if assigns:
        raise Fault(f"the patch netlist has assignments: {assigns[:3]}")
    report = []

    # FREE SPARES
    free = collections.defaultdict(list)
    excluded = set(open(args.exclude).read().split()) if args.exclude else set()
    for inst, (master, x, y) in design.components.items():
        if SPARE.match(inst) and master != "sg13g2_tielo" and inst not in excluded:
            free[master].append(inst)
    if excluded:
        report.append(f"spares left out, their outputs shut in by held wires: {' '.join(sorted(excluded))}")

    def take(master, target, why):
        if not free[master]:
            raise Fault(f"no free spare {master} left for {why}")
        best = min(free[master], key=lambda inst: (manhattan(design.place(inst), target), inst))
        free[master].remove(best)
        return best

    # CUT NETS
    # Of the nets equal to a reference net, the root of the most buffered copies; a net whose loads move
    # takes its copies along, because their buffers are among its loads.
    equal = collections.defaultdict(list)
    complement = collections.defaultdict(list)
    for line in open(args.cut_nets):
        name, net, polarity = line.rstrip("\n").split("\t")
        if polarity == "true":
            equal[name].append(net)
        else:
            complement[name].append(net)
    # Synthesis may duplicate a gate. A net that the patch only reads may then be taken from either copy,
    # but one that the patch replaces must be unique.
    replaced = set()
    for line in open(args.points):
        fields = line.split()
        if len(fields) == 3 and not line.startswith("#") and fields[1] == "replaces":
            replaced.add(fields[2])
    # Where synthesis kept only the complement of a reference net, a patch synthesized for that polarity
    # binds it as it is, and any other patch reads and drives it through a spare inverter.
    cut = {}
    inverted = set()
    for name, nets in complement.items():
        if name not in equal:
            equal[name] = nets
            inverted.add(name)
    for name, nets in equal.items():
        roots = collections.Counter(design.root(net) for net in nets if net in design.nets)
        ranked = sorted(roots.items(), key=lambda item: (-item[1], item[0]))
        tie = len(ranked) > 1 and ranked[0][1] == ranked[1][1]
        if tie and name in replaced:
            raise Fault(f"{name}: nets {ranked[0][0]} and {ranked[1][0]} are equally likely")
        cut[name] = ranked[0][0]
        copies = f", read only, {len(ranked)} copies" if tie else ""
        polarity = "complement" if name in inverted else "equal"
        report.append(f"cut {name:30s} {cut[name]} ({ranked[0][1]} of {len(nets)} {polarity} nets below it{copies})")

    # NEW REGISTERS AND GATES
    registers = {}
    gates = {}
    for line in open(args.registers):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        record = dict(field.split("=", 1) for field in fields[2:])
        (registers if fields[0] == "register" else gates)[fields[1]] = record

    spare_of = {}
    clock_buffers = []
    high_inverter = {}
    edits = []
    changed = set()

    def connect(inst, pin, net):
        old = design.pin_net.get((inst, pin))
        if old == net:
            return
        if old is not None:
            changed.add(old)
            design.nets[old] = [p for p in design.nets[old] if p != (inst, pin)]
            edits.append(f"[[$block findInst {{{odb(inst)}}}] findITerm {pin}] disconnect")
        edits.append(f"[[$block findInst {{{odb(inst)}}}] findITerm {pin}] connect [net_called {{{odb(net)}}}]")
        changed.add(net)
        design.pin_net[(inst, pin)] = net
        design.nets.setdefault(net, []).append((inst, pin))

    # Leaves with room, counted as they fill.
    room_taken = collections.Counter()

    def leaf_with_room(net_root, pin_name, target, why):
        candidates = [(leaf, sinks) for leaf, sinks in design.leaves(net_root, pin_name)
                      if sinks + room_taken[leaf] < args.fanout]
        if not candidates:
            raise Fault(f"no leaf of {net_root} has room for {why}")
        leaf = min(candidates, key=lambda item: (manhattan(design.place(design.driver(item[0])[0])
                                                           if design.driver(item[0])[0] != "PIN" else target, target),
                                                 item[0]))[0]
        room_taken[leaf] += 1
        return leaf

    # Registers take the free spare flop nearest to their anchor: the leaf they must join, or a cell they
    # serve.
    for name, record in registers.items():
        if record["clock"].startswith("leaf:"):
            gate = design.find_instance(record["clock"][5:])
            leaf = leaf_with_room(design.pin_net[(gate, "GCLK")], "CLK", design.place(gate), name)
            record["clock_net"] = leaf
            anchor = design.place(design.driver(leaf)[0])
        else:
            anchor = centroid(design.place(design.find_instance(pattern)) for pattern in record["anchor"].split(","))
        record["anchor_xy"] = anchor
        spare_of[name] = take("sg13g2_sdfrbpq_1", anchor, name)
        # A register without a reset holds its reset pin high through a spare inverter of its own module,
        # whose input stays on the module's tie-low net.
        module = re.match(r"(spare_\d+_\d+)_", spare_of[name]).group(1)
        if record["reset"] == "high" and module not in high_inverter:
            inverters = sorted(inst for inst in free["sg13g2_inv_1"] if inst.startswith(module + "_"))
            if not inverters:
                raise Fault(f"no free spare inverter in {module} to hold its registers' reset high")
            high_inverter[module] = inverters[0]
            free["sg13g2_inv_1"].remove(inverters[0])
            spare_of[f"{module} reset high"] = inverters[0]
            report.append(f"tie high {module:36s} {inverters[0]}")
        report.append(f"register {name:34s} {spare_of[name]:30s} {manhattan(design.place(spare_of[name]), anchor):6.0f} um from its anchor")

    for name, record in gates.items():
        members = [design.place(spare_of[r]) for r, rec in registers.items() if rec["clock"] == f"gate:{name}"]
        anchor = centroid(members)
        spare_of[name] = take("sg13g2_slgcp_1", anchor, name)
        report.append(f"clock gate {name:32s} {spare_of[name]:30s} {manhattan(design.place(spare_of[name]), anchor):6.0f} um from its registers")

    # CLOCK BUFFERS
    # A leaf or a clock gate that reaches spare registers in several modules drives long clock wires, which a
    # leaf's buffer or a gate of unit drive cannot keep within the clock slew limit. A group within the clock
    # reach of its source stays on it. Otherwise its registers form clusters within the cluster reach of the
    # farthest register left, and each cluster takes a spare buffer at its middle, driven by the source. One
    # buffer in the middle of registers 780 um apart gave 205 ps of clock slew at the typical corner.
    clock_source = {}
    for name, record in registers.items():
        if record["clock"].startswith("leaf:"):
            clock_source[name] = (record["clock_net"], design.place(design.driver(record["clock_net"])[0]))
        else:
            gate = record["clock"][5:]
            clock_source[name] = (new_net(gate + "_gclk"), design.place(spare_of[gate]))
    clock_net_of = {}
    for source in sorted({net for net, _ in clock_source.values()}):
        group = [name for name, (net, _) in clock_source.items() if net == source]
        origin = [place for net, place in clock_source.values() if net == source][0]
        spread = max(manhattan(origin, design.place(spare_of[name])) for name in group)
        if spread <= args.clock_reach:
            for name in group:
                clock_net_of[name] = source
            continue
        # Once the source drives long wires to buffers, a register left on it would see their slew (460 ps
        # at a register beside a spare clock gate), so every register of the group is clustered. A leaf's
        # buffer of drive 4 cannot drive those wires either (300 ps at its own registers), so a spare root
        # buffer beside the leaf's buffer drives the clusters, fed from the level above the leaf where that
        # net has room, so that it stands in for the leaf's level.
        feed = source
        driver = design.driver(source) if source in design.nets else None
        if driver and driver[0] != "PIN" and BUFFER.match(design.master(driver[0])):
            parent = design.pin_net[(driver[0], "A")]
            if len(design.loads(parent)) + room_taken[parent] < args.fanout:
                feed = parent
                room_taken[parent] += 1
            root = take("sg13g2_buf_8", design.place(driver[0]), f"the clock root of {source}")
            spare_of[f"clock root of {source}"] = root
            clock_buffers.append((root, feed, new_net(source + "_spare_root")))
            report.append(f"clock root   {source:30s} {root:30s} fed from {feed}")
            feed = new_net(source + "_spare_root")
        left = list(group)
        left.sort(key=lambda name: (-manhattan(origin, design.place(spare_of[name])), name))
        index = 0
        while left:
            seed = design.place(spare_of[left[0]])
            cluster = [name for name in left if manhattan(seed, design.place(spare_of[name])) <= args.clock_cluster]
            left = [name for name in left if name not in cluster]
            middle_of_cluster = centroid(design.place(spare_of[name]) for name in cluster)
            buffer = take("sg13g2_buf_8", middle_of_cluster, f"the clock of {source}")
            suffix = "" if index == 0 else f"_{index}"
            spare_of[f"clock buffer{suffix} of {source}"] = buffer
            clock_buffers.append((buffer, feed, new_net(source + "_spare_clock" + suffix)))
            for name in cluster:
                clock_net_of[name] = new_net(source + "_spare_clock" + suffix)
            reach = max(manhattan(middle_of_cluster, design.place(spare_of[name])) for name in cluster)
            report.append(f"clock buffer {source:30s} {buffer:30s} {len(cluster)} registers up to {reach:.0f} um "
                          f"from it, {spread:.0f} um from the source")
            index += 1

    # PORT BINDINGS
    bind_in = {}
    read_inverters = set()
    bind_out = {}

    def bind(port, kind, target):
        if kind == "port":
            net = design.pin_net[("PIN", target)]
            buffers = [inst for inst, pin in design.loads(net) if BUFFER.match(design.master(inst))]
            bind_in[port] = design.pin_net[(buffers[0], "X")] if len(buffers) == 1 else net
        elif kind == "register":
            bind_in[port] = design.pin_net[(design.find_instance(target), "Q")]
        elif kind == "cut":
            if target not in cut:
                raise Fault(f"cut net {target} was not found in the design")
            if target in inverted and not args.polar_patch:
                source = design.driver(cut[target])
                place = design.place(source[0]) if source and source[0] != "PIN" else centroid(
                    design.place(inst) for inst, _ in design.loads(cut[target]))
                inverter = take("sg13g2_inv_1", place, f"the true value of {target}")
                spare_of[f"inverter reading {target}"] = inverter
                read_inverters.add(inverter)
                connect(inverter, "A", cut[target])
                connect(inverter, "Y", new_net(target + "_true"))
                bind_in[port] = new_net(target + "_true")
                report.append(f"inverter {target:30s} {inverter:30s} reads the complement {cut[target]}")
            else:
                bind_in[port] = cut[target]
        elif kind == "pin":
            inst, pin = target.rsplit("/", 1)
            bind_in[port] = design.pin_net[(design.find_instance(inst), pin)]
        elif kind == "new_q":
            bind_in[port] = new_net(target + "_q")
        elif kind in ("replaces", "replaces_pin", "new_d", "gate_en"):
            bind_out[port] = (kind, target)
        else:
            raise Fault(f"unknown binding {kind}")

    for line in open(args.points):
        if not line.strip() or line.startswith("#"):
            continue
        port_bus, kind, target_bus = line.split()
        for port, target in expand(port_bus, target_bus):
            bind(port, kind, target)

    # PATCH NETS
    # A patch net is a base net where a port binds it, else a new net.
    port_of_net = {}
    for inst, (cell, pins) in patch.items():
        for pin, net in pins.items():
            port_of_net.setdefault(net, net)

    def base_net(patch_net):
        bare = re.sub(r"\[(\d+)\]$", r"[\1]", patch_net)
        if bare in bind_in:
            return bind_in[bare]
        return f"metal_{bare}"

    # TARGETS
    # A patch cell's target is the mean place of the base pins and the chosen spares that its nets reach;
    # cells reached only through other patch cells settle by repeated averaging.
    fixed = {}
    for inst, (cell, pins) in patch.items():
        points = []
        for pin, net in pins.items():
            bare = re.sub(r"\s+", "", net)
            if bare in bind_in and not bind_in[bare].startswith("metal_"):
                source = design.driver(bind_in[bare])
                if source and source[0] != "PIN":
                    points.append(design.place(source[0]))
            if bare in bind_out:
                kind, target = bind_out[bare]
                if kind == "replaces":
                    points += [design.place(i) for i, _ in design.loads(cut[target])]
                elif kind == "replaces_pin":
                    points.append(design.place(design.find_instance(target.rsplit("/", 1)[0])))
                elif kind == "new_d":
                    points.append(design.place(spare_of[target]))
                elif kind == "gate_en":
                    points.append(design.place(spare_of[target]))
        fixed[inst] = points
    new_q_places = {new_net(name + "_q"): design.place(spare_of[name]) for name in registers}
    for inst, (cell, pins) in patch.items():
        for pin, net in pins.items():
            mapped = bind_in.get(re.sub(r"\s+", "", net), "")
            if mapped in new_q_places:
                fixed[inst].append(new_q_places[mapped])
    neighbours = collections.defaultdict(set)
    net_cells = collections.defaultdict(set)
    for inst, (cell, pins) in patch.items():
        for net in pins.values():
            net_cells[net].add(inst)
    for cells in net_cells.values():
        for a in cells:
            neighbours[a] |= cells - {a}
    everything = [p for points in fixed.values() for p in points]
    middle = centroid(everything)
    position = {inst: centroid(points) if points else middle for inst, points in fixed.items()}
    for _ in range(30):
        for inst in patch:
            points = fixed[inst] + [position[n] for n in neighbours[inst]]
            position[inst] = centroid(points) if points else middle

    # Gates joined by patch nets form a cluster, which fills the modules nearest to the mean of its anchors
    # gate by gate, each next to the gates of the cluster already placed, so that its own wires stay short.
    cluster = {inst: inst for inst in patch}

    def find(inst):
        while cluster[inst] != inst:
            cluster[inst] = cluster[cluster[inst]]
            inst = cluster[inst]
        return inst

    for inst in patch:
        for other in neighbours[inst]:
            cluster[find(inst)] = find(other)
    members = collections.defaultdict(list)
    for inst in patch:
        members[find(inst)].append(inst)
    placed = {}
    for root_inst, group in sorted(members.items(), key=lambda item: -len(item[1])):
        anchors = [p for inst in group for p in fixed[inst]]
        centre = centroid(anchors) if anchors else middle
        report.append(f"cluster of {len(group)} gates around ({centre[0]:.0f}, {centre[1]:.0f})")
        first = max(group, key=lambda inst: (len(fixed[inst]), inst))
        order = [first]
        seen = {first}
        for inst in order:
            for other in sorted(neighbours[inst]):
                if other not in seen:
                    seen.add(other)
                    order.append(other)
        for inst in order:
            cell = patch[inst][0]
            near = [placed[n] for n in neighbours[inst] if n in placed]
            target = centroid([centre] + fixed[inst] * 3 + near * 2)
            spare = take(cell, target, inst)
            placed[inst] = design.place(spare)
            spare_of[inst] = spare
            report.append(f"gate {inst:20s} {cell:18s} {spare:30s} {manhattan(placed[inst], target):6.0f} um from its target")

    # FANOUT OF BASE NETS
    # A base net that the patch reads keeps the kit's fanout limit: where its loads and the patch's together
    # pass it, the patch's loads hang on a spare buffer beside them.
    patch_loads = collections.defaultdict(list)
    for inst, (cell, pins) in patch.items():
        for pin, net in pins.items():
            bare = re.sub(r"\s+", "", net)
            if design.directions.get(cell, {}).get(pin) == "input" and bare in bind_in \
                    and not bind_in[bare].startswith("metal_"):
                patch_loads[bind_in[bare]].append(inst)
    for net, insts in sorted(patch_loads.items()):
        if len(design.loads(net)) + len(insts) <= args.fanout:
            continue
        target = centroid(placed[inst] for inst in insts)
        buffer = take("sg13g2_buf_8", target, f"the patch's loads of {net}")
        spare_of[f"buffer of {net}"] = buffer
        buffered = new_net(net + "_patch")
        connect(buffer, "A", net)
        connect(buffer, "X", buffered)
        for port, base in list(bind_in.items()):
            if base == net:
                bind_in[port] = buffered
        report.append(f"buffer {net:30s} {buffer:30s} {len(design.loads(net))} loads and {len(insts)} of the patch")

    # REWIRING
    # Loads of a replaced net move to the patch's output first; the patch then reads the base value.
    for port, (kind, target) in bind_out.items():
        net = new_net(port)
        if kind == "replaces":
            old = cut[target]
            loads = [(inst, pin) for inst, pin in design.loads(old) if inst not in read_inverters]
            if target in inverted and not args.polar_patch:
                inverter = take("sg13g2_inv_1", centroid(design.place(inst) for inst, _ in loads),
                                f"the complement of {target}")
                spare_of[f"inverter driving {target}"] = inverter
                connect(inverter, "A", net)
                net = new_net(port + "_complement")
                connect(inverter, "Y", net)
                report.append(f"inverter {target:30s} {inverter:30s} drives the complement's {len(loads)} loads")
            for inst, pin in loads:
                connect(inst, pin, net)
            # buffered copies of the old net follow it, so their loads move with the buffer inputs
        elif kind == "replaces_pin":
            inst, pin = target.rsplit("/", 1)
            connect(design.find_instance(inst), pin, net)
        elif kind == "new_d":
            connect(spare_of[target], "D", net)
        elif kind == "gate_en":
            connect(spare_of[target], "GATE", net)
    for inst, (cell, pins) in patch.items():
        for pin, net in pins.items():
            bare = re.sub(r"\s+", "", net)
            connect(spare_of[inst], pin, bind_in.get(bare, new_net(bare)))

    # REGISTER PINS
    for buffer, source, net in clock_buffers:
        connect(buffer, "A", source)
        connect(buffer, "X", net)
    high_nets = {}
    for name, record in registers.items():
        flop = spare_of[name]
        place = design.place(flop)
        connect(flop, "CLK", clock_net_of[name])
        if record["d"].startswith("new:"):
            connect(flop, "D", new_net(record["d"][4:] + "_q"))
        connect(flop, "Q", new_net(name + "_q"))
        if record["reset"] == "high":
            module = re.match(r"(spare_\d+_\d+)_", flop).group(1)
            if module not in high_nets:
                inverter = high_inverter[module]
                high_nets[module] = new_net(inverter + "_high")
                connect(inverter, "Y", high_nets[module])
            connect(flop, "RESET_B", high_nets[module])
        else:
            like = design.find_instance(record["reset"][5:])
            root = design.root(design.pin_net[(like, "RESET_B")])
            connect(flop, "RESET_B", leaf_with_room(root, "RESET_B", place, name))
        like = design.find_instance(record["scan_like"])
        root = design.root(design.pin_net[(like, "SCE")])
        connect(flop, "SCE", leaf_with_room(root, "SCE", place, name))

        # The register joins the chain after the nearest register of its own clock: it takes that register's
        # scan successor's input, and the successor takes its output.
        domain = design.clock_port(design.pin_net[(design.find_instance(record["chain_like"]), "CLK")])
        candidates = [inst for inst, (master, x, y) in design.components.items()
                      if master.startswith("sg13g2_sdf") and not SPARE.match(inst)
                      and (inst, "SCD") in design.pin_net
                      and design.clock_port(design.pin_net[(inst, "CLK")]) == domain]
        best = None
        for inst in sorted(candidates, key=lambda inst: manhattan(design.place(inst), place))[:40]:
            successor = None
            pending = [design.pin_net.get((inst, "Q"))]
            while pending and successor is None:
                net = pending.pop()
                if net is None:
                    continue
                for load, pin in design.loads(net):
                    if pin == "SCD":
                        successor = (load, net)
                    elif BUFFER.match(design.master(load)):
                        pending.append(design.pin_net[(load, "X")])
            if successor is None:
                continue
            best = (inst, successor)
            break
        if best is None:
            raise Fault(f"no chain register near {flop}")
        previous, (next_flop, feed) = best
        connect(flop, "SCD", feed)
        connect(next_flop, "SCD", new_net(name + "_q"))
        report.append(f"chain {name:37s} after {previous} before {next_flop}")

    for name, record in gates.items():
        icg = spare_of[name]
        place = design.place(icg)
        # The gate, its long wires and its spare buffers delay its registers by about a nanosecond at the slow
        # corner, several levels of the tree. The gate therefore takes its clock at the top of the tree, from
        # the first buffer of drive 8 or more after the port, past any delay buffers of lower drive at the root.
        branch = design.pin_net[("PIN", record["clock"])]
        while True:
            loads = design.loads(branch)
            buffers = [inst for inst, pin in loads if pin == "A" and BUFFER.match(design.master(inst))]
            if len(loads) != 1 or len(buffers) != 1:
                raise Fault(f"the tree of {record['clock']} has no single root buffer for {name}")
            branch = design.pin_net[(buffers[0], "X")]
            if re.search(r"_(8|16)$", design.master(buffers[0])):
                break
        if len(design.loads(branch)) + room_taken[branch] >= args.fanout:
            raise Fault(f"the root net {branch} of {record['clock']} has no room for {name}")
        room_taken[branch] += 1
        connect(icg, "CLK", branch)
        report.append(f"clock gate {name:32s} takes its clock from {branch}")
        like = design.find_instance(record["scan_like"])
        root = design.root(design.pin_net[(like, "SCE")])
        connect(icg, "SCE", leaf_with_room(root, "SCE", place, name))
        connect(icg, "GCLK", new_net(name + "_gclk"))

    # OUTPUTS
    with open(args.edits, "w") as out:
        out.write("# Generated by scripts/metal_map.py; do not edit.\n")
        out.write("\n".join(edits) + "\n")
    with open(args.changed, "w") as out:
        out.write("\n".join(sorted(odb(net) for net in changed)) + "\n")
    with open(args.names.rsplit("/", 1)[0] + "/metal_used_spares.txt", "w") as out:
        out.write("\n".join(sorted(set(spare_of.values()))) + "\n")
    with open(args.names, "w") as out:
        for name in list(registers) + list(gates):
            out.write(f"{spare_of[name]}\t{name}\n")
        for buffer, source, _ in clock_buffers:
            out.write(f"{buffer}\tclock buffer of {source}\n")
    used = collections.Counter(design.master(spare) for spare in spare_of.values())
    with open(args.report, "w") as out:
        out.write("spares used by kind\n")
        for master, count in sorted(used.items()):
            out.write(f"  {master:20s} {count:4d} of {count + len(free[master])}\n")
        out.write(f"nets changed {len(changed)}\n")
        out.write("\n".join(report) + "\n")
    print(open(args.report).read())


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError, KeyError) as fault:
        print(f"metal_map: {fault!r}", file=sys.stderr)
        sys.exit(1)
