#!/usr/bin/env python3
# Maps the release 1.3 change onto the spare cells of the routed release 1.2
# layout and writes the connection edits that flow/eco_change.tcl applies.
import argparse
import collections
import math
import re
import sys

# a change net longer than this gets a repeater from the spare cells
REPEATER_REACH = 300.0
# a spare flop's own output drives its cluster only
FLOP_REACH = 60.0
# a port driver this near its pin; a longer change net is routed on met3 and met4
PORT_REACH = 450.0
LONG_NET = 400.0
# wire that a drive-2 spare drives within the transition limit at ss, as a
# spanning tree; loads this near each other share a repeater; a tap this long
# on a released net goes through a buffer
GROUP_REACH = 120.0
TAP_REACH = 60.0
# wire in um that each spare kind drives within the transition limit at ss,
# as the spanning tree over its loads; a weaker kind drives its own cluster
# and a buffer beside it
DRIVE_BUDGET = {"buf": 400.0, "and2": 400.0, "or2": 400.0, "mux2": 400.0, "inv": 400.0,
                "nand2": 250.0, "nor2": 150.0, "a21oi": 150.0, "xor2": 120.0, "sdff": 60.0}
LOCAL_REACH = 60.0
# a new register's clock stub and the room that its leaf must keep
STUB_REACH = 40.0
LEAF_TT_TRANSITION = 0.125
LEAF_SS_TRANSITION = 0.36
LEAF_LATENCY_ROOM = 0.04
# how far from its anchor a new register may stand
REGISTER_REACH = 600.0

# spare kinds that can serve each function: (kind, pin of each input, output pin);
# inputs that a kind leaves out stay on the cluster's tie, which is low
KINDS = {
    "nand": [("nand2", {"a": "A", "b": "B"}, "Y"), ("a21oi", {"a": "A1", "b": "A2"}, "Y")],
    "nor": [("nor2", {"a": "A", "b": "B"}, "Y")],
    "and": [("and2", {"a": "A", "b": "B"}, "X"), ("mux2", {"a": "S", "b": "A1"}, "X")],
    "andn": [("mux2", {"a": "A0", "b": "S"}, "X")],
    "or": [("or2", {"a": "A", "b": "B"}, "X")],
    "inv": [("inv", {"a": "A"}, "Y"), ("nor2", {"a": ("A", "B")}, "Y")],
    "buf": [("buf", {"a": "A"}, "X"), ("and2", {"a": ("A", "B")}, "X"), ("or2", {"a": ("A", "B")}, "X"),
            ("mux2", {"a": "A0"}, "X")],
    "mux": [("mux2", {"s": "S", "a0": "A0", "a1": "A1"}, "X")],
    "dff": [("sdff", {"d": "D"}, "Q")],
    "port_buf": [("buf", {"a": "A"}, "X")],
    "port_inv": [("inv", {"a": "A"}, "Y")],
    "invert": [("inv", {"a": "A"}, "Y"), ("nand2", {"a": ("A", "B")}, "Y"), ("nor2", {"a": ("A", "B")}, "Y")],
}
# a kind other than the first costs this much distance
FALLBACK_COST = 25.0


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    places = {}
    masters = {}
    pins = {}
    nets = {}
    section = None
    header = None
    port = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master = match.group(1), match.group(2)
                width, height = sizes.get(master, (0.0, 0.0))
                masters[name] = master
                places[name] = (int(match.group(3)) / 1000.0 + width / 2, int(match.group(4)) / 1000.0 + height / 2)
        elif section == "PINS":
            if words[0] == "-":
                port = words[1]
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and port:
                pins[port] = (int(match.group(1)) / 1000.0, int(match.group(2)) / 1000.0)
        elif section == "NETS":
            text = line.strip()
            if text.startswith("- "):
                header = text
            elif header is not None and not text.startswith("+"):
                header += " " + text
            if header is not None and (text.startswith("+") or text.endswith(";")):
                head = header.split(" + ")[0]
                nets[head.split()[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
                header = None
    return places, masters, pins, nets


def read_leaves(path):
    leaves = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        words = line.split()
        leaves[words[0]] = {
            "driver": words[1], "master": words[2], "x": float(words[3]), "y": float(words[4]), "gate": words[5],
            "sinks": int(words[6]), "transition": float(words[7]), "early": float(words[8]), "late": float(words[9])}
    return leaves


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tree_length(points):
    inside = [points[0]]
    outside = list(points[1:])
    total = 0.0
    while outside:
        length, index = min((min(distance(point, other) for other in inside), index)
                            for index, point in enumerate(outside))
        total += length
        inside.append(outside.pop(index))
    return total


class Layout:
    def __init__(self, args):
        sizes = read_lef_sizes(args.lef)
        self.places, self.masters, self.ports, self.nets = read_def(args.def_in, sizes)
        self.pin_net = {}
        for net, terms in self.nets.items():
            for inst, pin in terms:
                self.pin_net[(inst, pin)] = net
        self.by_plain = {}
        for inst in self.places:
            self.by_plain.setdefault(re.sub(r"\$.*$", "", unescape(inst)), []).append(inst)

    def register(self, name):
        found = self.by_plain.get(name, [])
        if len(found) != 1:
            sys.exit(f"eco plan: register {name} found {len(found)} times")
        return found[0]

    def registers(self, pattern):
        regex = re.compile(pattern)
        return [inst for plain, insts in self.by_plain.items() if regex.fullmatch(plain) for inst in insts]

    def net_of(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        if net is None:
            sys.exit(f"eco plan: {inst}/{pin} is not connected")
        return net

    def where(self, inst):
        return self.places[inst]

    def net_points(self, net):
        return [self.places[inst] if inst != "PIN" else self.ports[pin] for inst, pin in self.nets[net]]

    def driver(self, net):
        for inst, pin in self.nets[net]:
            if inst != "PIN" and pin in ("X", "Y", "Q", "Q_N", "LO", "HI", "GCLK"):
                return inst, pin
        return None

    def buffered_copies(self, net):
        # the net and every net that a non-inverting buffer tree drives from it
        copies = [net]
        for current in copies:
            for inst, pin in self.nets[current]:
                master = self.masters.get(inst, "")
                if pin == "A" and re.search(r"__(clk)?buf_\d+$", master) and not inst.startswith("spare_"):
                    output = self.pin_net.get((inst, "X"))
                    if output and output not in copies:
                        copies.append(output)
        return copies


class Plan:
    def __init__(self, layout, leaves_slow, leaves_typical):
        self.layout = layout
        self.slow = leaves_slow
        self.typical = leaves_typical
        self.gates = collections.OrderedDict()
        self.sources = {}
        self.spares = {}
        for inst in layout.places:
            match = re.fullmatch(r"(spare_\d+_\d+)_([a-z0-9]+)_(\d+)", inst)
            if match and match.group(2) not in ("tie", "diode"):
                self.spares[inst] = (match.group(1), match.group(2))
        self.used = {}
        self.ports = collections.OrderedDict()
        self.edits = []
        self.new_nets = []
        self.touched = set()
        self.latest = max(leaf["late"] for leaf in leaves_slow.values())

    # signals of the released netlist, by register name or by connection
    def source_register(self, signal, register, pin="Q"):
        inst = self.layout.register(register)
        self.sources[signal] = ("net", self.layout.net_of(inst, pin), self.layout.where(inst))

    def source_net(self, signal, net, place):
        self.sources[signal] = ("fixed", net, place)

    def gate(self, name, function, inputs, anchor=None, clock=None, output_net=None):
        self.gates[name] = {"function": function, "inputs": inputs, "anchor": anchor, "clock": clock,
                            "output_net": output_net, "spare": None, "kind": None}

    def place_of(self, signal):
        if signal in self.gates:
            gate = self.gates[signal]
            if gate["spare"] is None:
                sys.exit(f"eco plan: {signal} used before it is placed")
            return self.layout.where(gate["spare"])
        return self.sources[signal][2]

    # new registers first, leaf first: the leaf with room, then the nearest spare flop
    def place_register(self, name):
        gate = self.gates[name]
        anchor = gate["anchor"]
        classes = gate["clock"]
        best = None
        for rank, wanted in enumerate(classes):
            for leaf_name, leaf in self.slow.items():
                if wanted == "pixel" and leaf["gate"] != "-":
                    continue
                if wanted != "pixel" and unescape(leaf["gate"]) != wanted:
                    continue
                typical = self.typical[leaf_name]
                if typical["transition"] > LEAF_TT_TRANSITION or leaf["transition"] > LEAF_SS_TRANSITION:
                    continue
                if leaf["late"] > self.latest - LEAF_LATENCY_ROOM:
                    continue
                points = self.layout.net_points(leaf_name)
                for spare, (cluster, kind) in self.spares.items():
                    if kind != "sdff" or spare in self.used:
                        continue
                    where = self.layout.where(spare)
                    if distance(where, anchor) > REGISTER_REACH:
                        continue
                    stub = min(distance(where, point) for point in points)
                    if stub > STUB_REACH:
                        continue
                    score = (rank, distance(where, anchor) + 2 * stub)
                    if best is None or score < best[0]:
                        best = (score, spare, leaf_name, stub)
            if best is not None:
                break
        if best is None:
            sys.exit(f"eco plan: no leaf with room and a spare flop in reach for {name}")
        score, spare, leaf_name, stub = best
        gate["spare"] = spare
        gate["kind"] = KINDS["dff"][0]
        gate["leaf"] = leaf_name
        gate["stub"] = stub
        self.used[spare] = name
        self.connect(spare, "CLK", leaf_name)

    def place_gate(self, name):
        gate = self.gates[name]
        points = [self.place_of(signal) for signal in gate["inputs"].values()]
        points += [self.layout.where(other["spare"]) for other in self.gates.values()
                   if other["spare"] is not None and name in other["inputs"].values()]
        if gate["output_net"] is not None:
            points = [gate["anchor"]]
        elif gate["anchor"] is not None:
            points.append(gate["anchor"])
            points.append(gate["anchor"])
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        best = None
        for rank, (kind, pins, output) in enumerate(KINDS[gate["function"]]):
            for spare, (cluster, spare_kind) in self.spares.items():
                if spare_kind != kind or spare in self.used:
                    continue
                cost = distance(self.layout.where(spare), target) + rank * FALLBACK_COST
                if best is None or cost < best[0]:
                    best = (cost, spare, (kind, pins, output))
        if best is None:
            sys.exit(f"eco plan: no spare cell left for {name} ({gate['function']})")
        gate["spare"] = best[1]
        gate["kind"] = best[2]
        self.used[best[1]] = name

    def connect(self, inst, pin, net):
        old = self.layout.pin_net.get((inst, pin), "-")
        self.edits.append(f"connect {inst} {pin} {old} {net}")
        if old != "-":
            self.touched.add(old)
        self.touched.add(net)

    # a new net's driver and loads, and a tap on the nearest buffered copy of a released net
    def net_for(self, signal, load_place):
        if signal in self.gates:
            return self.gates[signal]["net"]
        kind, net, place = self.sources[signal]
        if kind == "fixed":
            return net
        copies = self.layout.buffered_copies(net)
        return min(copies, key=lambda copy: min(distance(load_place, point) for point in self.layout.net_points(copy)))

    def wire(self):
        for name, gate in self.gates.items():
            gate["net"] = gate["output_net"] or f"eco_{name}"
            if gate["output_net"] is None:
                self.edits.append(f"net {gate['net']}")
                self.new_nets.append(gate["net"])
        for name, gate in self.gates.items():
            kind, pins, output = gate["kind"]
            where = self.layout.where(gate["spare"])
            for role, signal in gate["inputs"].items():
                net = self.net_for(signal, where)
                targets = pins[role] if isinstance(pins[role], tuple) else (pins[role],)
                for pin in targets:
                    self.connect(gate["spare"], pin, net)
            if gate["output_net"] is not None:
                # a port net gives up the tie that held it low, which keeps a
                # net of its own so that it stays in the netlist
                for inst, pin in list(self.layout.nets[gate["output_net"]]):
                    if inst != "PIN" and pin in ("LO", "HI", "X", "Y"):
                        self.edits.append(f"net eco_{name}_tie")
                        self.connect(inst, pin, f"eco_{name}_tie")
            self.connect(gate["spare"], output, gate["net"])

    def loads_of(self, name):
        return [(other, role) for other, other_gate in self.gates.items()
                for role, signal in other_gate["inputs"].items() if signal == name]

    def load_place(self, other):
        return self.layout.where(self.gates[other]["spare"])

    # Each change net is held to a wire budget, taken as the spanning tree over
    # its driver and loads. A net over it gives its farthest group of loads to
    # a repeater beside them, or one step toward them where none is in reach.
    def add_repeaters(self):
        added = 0
        self.unrepeated = []
        skipped = set()
        changed = True
        while changed:
            changed = False
            for name in list(self.gates):
                gate = self.gates[name]
                if gate["output_net"] is not None or name in skipped:
                    continue
                start = self.layout.where(gate["spare"])
                loads = self.loads_of(name)
                if not loads:
                    continue
                budget = DRIVE_BUDGET[gate["kind"][0]]
                if tree_length([start] + [self.load_place(other) for other, role in loads]) <= budget:
                    continue
                if budget < 200:
                    if self.buffer_locally(name, start, loads):
                        added += 1
                        changed = True
                        continue
                farthest = max(loads, key=lambda load: distance(start, self.load_place(load[0])))
                goal = self.load_place(farthest[0])
                group = [load for load in loads if distance(self.load_place(load[0]), goal) <= GROUP_REACH]
                if len(group) == len(loads) and len(loads) > 1:
                    group = [farthest]
                centre = (sum(self.load_place(other)[0] for other, role in group) / len(group),
                          sum(self.load_place(other)[1] for other, role in group) / len(group))
                repeater = f"{name}_rep{added}"
                self.gates[repeater] = {"function": "buf", "inputs": {"a": name}, "anchor": centre, "clock": None,
                                        "output_net": None, "spare": None, "kind": None}
                if distance(start, centre) <= REPEATER_REACH:
                    placed = self.place_gate_at(repeater, centre, start, centre, near=True)
                else:
                    length = distance(start, centre)
                    step = (REPEATER_REACH * 0.85) / length
                    point = (start[0] + (centre[0] - start[0]) * step, start[1] + (centre[1] - start[1]) * step)
                    placed = self.place_gate_at(repeater, point, start, centre)
                if not placed:
                    del self.gates[repeater]
                    skipped.add(name)
                    self.unrepeated.append((name, farthest[0], distance(start, goal)))
                    continue
                where = self.layout.where(self.gates[repeater]["spare"])
                for other, role in loads:
                    if (other, role) in group or distance(where, self.load_place(other)) < distance(start, self.load_place(other)) - 50:
                        self.gates[other]["inputs"][role] = repeater
                added += 1
                changed = True
        return added

    def buffer_locally(self, name, start, loads):
        far = [(other, role) for other, role in loads if distance(start, self.load_place(other)) > LOCAL_REACH]
        if not far:
            return False
        buffer = f"{name}_local"
        if buffer in self.gates:
            return False
        self.gates[buffer] = {"function": "buf", "inputs": {"a": name}, "anchor": start, "clock": None,
                              "output_net": None, "spare": None, "kind": None}
        self.place_gate(buffer)
        for other, role in far:
            self.gates[other]["inputs"][role] = buffer
        return True

    # a load far from every point of a released net takes it through a buffer
    # placed at the net, so that the net's own driver sees a short tap
    def buffer_taps(self):
        added = 0
        for signal, (kind, net, place) in list(self.sources.items()):
            if kind == "fixed":
                continue
            copies = self.layout.buffered_copies(net)
            points = [point for copy in copies for point in self.layout.net_points(copy)]
            shared = {}
            for other, role in self.loads_of(signal):
                load = self.load_place(other)
                reach = min(distance(load, point) for point in points)
                if reach <= TAP_REACH:
                    continue
                tap = min(points, key=lambda point: distance(load, point))
                best = None
                for spare, (cluster, spare_kind) in self.spares.items():
                    if spare in self.used or spare_kind not in ("buf", "and2", "or2", "mux2"):
                        continue
                    cost = distance(self.layout.where(spare), tap)
                    if best is None or cost < best[0]:
                        best = (cost, spare)
                if best is None or best[0] >= reach:
                    continue
                cluster = self.spares[best[1]][0]
                if cluster not in shared:
                    name = f"{signal}_tap{added}"
                    self.gates[name] = {"function": "buf", "inputs": {"a": signal}, "anchor": tap, "clock": None,
                                        "output_net": None, "spare": None, "kind": None}
                    self.place_in(name, best[1])
                    shared[cluster] = name
                    added += 1
                self.gates[other]["inputs"][role] = shared[cluster]
        return added

    # each new flop drives its own cluster, and a buffer beside it the rest
    def buffer_flops(self):
        added = 0
        for name in [name for name, gate in self.gates.items() if gate["function"] == "dff"]:
            start = self.layout.where(self.gates[name]["spare"])
            far = [(other, role) for other, other_gate in self.gates.items()
                   for role, signal in other_gate["inputs"].items()
                   if signal == name and distance(start, self.layout.where(other_gate["spare"])) > FLOP_REACH]
            if not far:
                continue
            buffer = f"{name}_buffer"
            self.gates[buffer] = {"function": "buf", "inputs": {"a": name}, "anchor": start, "clock": None,
                                  "output_net": None, "spare": None, "kind": None}
            self.place_gate(buffer)
            for other, role in far:
                self.gates[other]["inputs"][role] = buffer
            added += 1
        return added

    # port drivers: a buffer near the pin, else an inverter pair
    def place_ports(self, ports):
        for name, (signal, port) in ports.items():
            pin = self.layout.ports[port]
            free = collections.defaultdict(list)
            for spare, (cluster, kind) in self.spares.items():
                if spare not in self.used:
                    free[cluster].append((kind, spare))
            nearest = sorted(free, key=lambda cluster: distance(self.layout.where(free[cluster][0][1]), pin))
            for cluster in nearest:
                kinds = [kind for kind, spare in free[cluster]]
                if distance(self.layout.where(free[cluster][0][1]), pin) > PORT_REACH:
                    sys.exit(f"eco plan: no buffer or inverter pair within reach of {port}")
                if "buf" in kinds:
                    self.gate(name, "port_buf", {"a": signal}, anchor=pin, output_net=port)
                    self.place_in(name, [spare for kind, spare in free[cluster] if kind == "buf"][0])
                    break
                inverting = sorted((spare for kind, spare in free[cluster] if kind in ("nand2", "nor2", "inv")),
                                   key=lambda spare: self.spares[spare][1] == "inv")
                if "inv" in kinds and len(inverting) >= 2:
                    last = [spare for kind, spare in free[cluster] if kind == "inv"][0]
                    first = [spare for spare in inverting if spare != last][0]
                    self.gate(f"{name}_n", "invert", {"a": signal}, anchor=pin)
                    self.place_in(f"{name}_n", first)
                    self.gate(name, "port_inv", {"a": f"{name}_n"}, anchor=pin, output_net=port)
                    self.place_in(name, last)
                    break

    def place_in(self, name, spare):
        kind = self.spares[spare][1]
        gate = self.gates[name]
        gate["spare"] = spare
        gate["kind"] = [entry for entry in KINDS[gate["function"]] if entry[0] == kind][0]
        self.used[spare] = name

    # nets whose farthest load is past LONG_NET, for the router's upper layers
    def long_nets(self):
        nets = []
        for name, gate in self.gates.items():
            start = self.layout.where(gate["spare"])
            loads = [self.layout.where(other_gate["spare"]) for other_gate in self.gates.values()
                     if name in other_gate["inputs"].values()]
            if gate["output_net"] is not None:
                loads.append(self.layout.ports[gate["output_net"]])
            if loads and max(distance(start, load) for load in loads) > LONG_NET:
                nets.append(gate["net"])
        return nets

    # the buffer-capable spare within reach of the driver that comes nearest the load
    def place_gate_at(self, name, point, start, goal, near=False):
        gate = self.gates[name]
        best = None
        for rank, (kind, pins, output) in enumerate(KINDS[gate["function"]]):
            for spare, (cluster, spare_kind) in self.spares.items():
                if spare_kind != kind or spare in self.used:
                    continue
                where = self.layout.where(spare)
                if near:
                    if distance(start, where) > REPEATER_REACH:
                        continue
                    cost = distance(where, point) + rank * FALLBACK_COST
                elif distance(start, where) > REPEATER_REACH or distance(where, goal) > distance(start, goal) - 100:
                    continue
                else:
                    cost = distance(where, goal) + rank * FALLBACK_COST
                if best is None or cost < best[0]:
                    best = (cost, spare, (kind, pins, output))
        if best is None:
            return False
        gate["spare"] = best[1]
        gate["kind"] = best[2]
        self.used[best[1]] = name
        return True


def clipped_flags(plan, layout):
    # pixel of stage P4, and the accumulator that each flag works beside
    for channel in range(4):
        window = f"u_window_c{channel}"
        for bit in range(12):
            plan.source_register(f"pixel{channel}_{bit}", f"{window}.current_left_q[{bit}]")
        plan.source_register(f"valid{channel}", f"{window}.result_valid_q")
        plan.source_register(f"first{channel}", f"{window}.result_first_q")
    for bit in range(4):
        plan.source_register(f"fetch{bit}", f"u_record.fetch_q[{bit}]")
    plan.source_register("take", "u_record.take_q")
    plan.source_register("full", "u_record.full_q")
    plan.source_register("beat_valid", "u_record.ev_valid_q")
    for bit in range(5):
        plan.source_register(f"index{bit}", f"u_ahb_regs.index_q[{bit}]")
    plan.source_register("transfer", "u_ahb_regs.transfer_q")
    plan.source_register("write", "u_ahb_regs.write_q")

    def centre(insts):
        points = [layout.where(inst) for inst in insts]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # new registers: clipped_q beside peak_q, the record buffer's copy beside
    # its peaks, and the port bits beside ev_data_q
    for channel in range(4):
        peak = centre(layout.registers(rf"u_accum_c{channel}\.peak_q\[\d+\]"))
        plan.gate(f"clipped{channel}", "dff", {"d": f"clipped{channel}_d"}, anchor=peak,
                  clock=[f"u_accum_c{channel}.u_gate.u_cell", "pixel"])
    copy_peaks = centre(layout.registers(r"u_record\.accum_q\[\d+\]"))
    # the port bits stand between ev_data_q and the pins, so that the port path stays short
    beat_registers = centre(layout.registers(r"u_record\.ev_data_q\[\d+\]"))
    pins = [layout.ports[f"ev_data[{60 + channel}]"] for channel in range(4)]
    beat = ((beat_registers[0] + sum(p[0] for p in pins) / 4) / 2, (beat_registers[1] + sum(p[1] for p in pins) / 4) / 2)
    for channel in range(4):
        plan.gate(f"flag{channel}", "dff", {"d": f"flag{channel}_d"}, anchor=copy_peaks, clock=["pixel"])
        plan.gate(f"beat{channel}", "dff", {"d": f"beat{channel}_d"}, anchor=beat, clock=["pixel"])

    # full-scale compare and flag update of each channel
    for channel in range(4):
        prefix = f"c{channel}"
        for pair in range(6):
            plan.gate(f"{prefix}_pair{pair}", "nand",
                      {"a": f"pixel{channel}_{2 * pair}", "b": f"pixel{channel}_{2 * pair + 1}"})
        for quad in range(3):
            plan.gate(f"{prefix}_quad{quad}", "nor", {"a": f"{prefix}_pair{2 * quad}", "b": f"{prefix}_pair{2 * quad + 1}"})
        plan.gate(f"{prefix}_low", "and", {"a": f"{prefix}_quad0", "b": f"{prefix}_quad1"})
        plan.gate(f"{prefix}_high", "and", {"a": f"{prefix}_quad2", "b": f"valid{channel}"})
        plan.gate(f"{prefix}_hit", "and", {"a": f"{prefix}_low", "b": f"{prefix}_high"})
        plan.gate(f"{prefix}_not_start", "nand", {"a": f"valid{channel}", "b": f"first{channel}"})
        plan.gate(f"{prefix}_keep", "and", {"a": f"clipped{channel}", "b": f"{prefix}_not_start"})
        plan.gate(f"clipped{channel}_d", "or", {"a": f"{prefix}_hit", "b": f"{prefix}_keep"})

    # record buffer copy, beat 0 select and port drivers
    plan.gate("load", "andn", {"a": "full", "b": "beat_valid"})
    plan.gate("fetch_low", "nor", {"a": "fetch0", "b": "fetch1"})
    plan.gate("fetch_high", "nor", {"a": "fetch2", "b": "fetch3"})
    plan.gate("header", "and", {"a": "fetch_low", "b": "fetch_high"})
    for channel in range(4):
        plan.gate(f"flag{channel}_d", "mux", {"s": "take", "a0": f"flag{channel}", "a1": f"clipped{channel}"})
        plan.gate(f"beat{channel}_header", "and", {"a": "header", "b": f"flag{channel}"})
        plan.gate(f"beat{channel}_d", "mux", {"s": "load", "a0": f"beat{channel}", "a1": f"beat{channel}_header"})
        plan.ports[f"port{channel}"] = (f"beat{channel}", f"ev_data[{60 + channel}]")

    # block revision: ID bit 0 joins the read data ahead of its port buffer
    read_port = "ahb_hrdata[0]"
    port_buffer, port_pin = layout.driver(read_port)
    read_net = layout.net_of(port_buffer, "A")
    plan.source_net("read0", read_net, layout.where(port_buffer))
    buffer_place = layout.where(port_buffer)
    plan.gate("id_low", "nor", {"a": "index0", "b": "index1"}, anchor=buffer_place)
    plan.gate("id_high", "nor", {"a": "index2", "b": "index3"}, anchor=buffer_place)
    plan.gate("id_other", "or", {"a": "index4", "b": "write"}, anchor=buffer_place)
    plan.gate("id_read", "andn", {"a": "transfer", "b": "id_other"}, anchor=buffer_place)
    plan.gate("id_index", "and", {"a": "id_low", "b": "id_high"}, anchor=buffer_place)
    plan.gate("id_hit_n", "nand", {"a": "id_index", "b": "id_read"}, anchor=buffer_place)
    plan.gate("read0_n", "inv", {"a": "read0"}, anchor=buffer_place)
    plan.gate("read0_id", "nand", {"a": "id_hit_n", "b": "read0_n"}, anchor=buffer_place)
    return port_buffer


def stitch(plan, layout, chains_in, chains_out):
    chains = []
    current = None
    header = []
    for line in open(chains_in):
        if line.startswith("#"):
            header.append(line)
        elif line.startswith("chain"):
            current = [line.split(), []]
            chains.append(current)
        elif line.strip():
            current[1].append(line.strip())
    stitched = []
    for name, gate in plan.gates.items():
        if gate["function"] != "dff":
            continue
        spare = gate["spare"]
        where = layout.where(spare)
        best = None
        for index, (words, flops) in enumerate(chains):
            if words[2] != "pix_clk":
                continue
            for position in range(len(flops) - 1):
                before, after = flops[position], flops[position + 1]
                if before.startswith("spare_") or after.startswith("spare_"):
                    continue
                extra = distance(layout.where(before), where) + distance(where, layout.where(after))
                if best is None or extra < best[0]:
                    best = (extra, index, position)
        extra, index, position = best
        flops = chains[index][1]
        before, after = flops[position], flops[position + 1]
        link = layout.net_of(after, "SCD")
        enable = layout.net_of(before, "SCE")
        plan.connect(spare, "SCD", link)
        plan.connect(spare, "SCE", enable)
        plan.connect(after, "SCD", gate["net"])
        layout.pin_net[(after, "SCD")] = gate["net"]
        flops.insert(position + 1, spare)
        stitched.append((spare, index, before, after, extra))
    with open(chains_out, "w") as stream:
        stream.write("# generated by flow/eco_plan.py from the released chains and the change's stitched spare flops\n")
        for words, flops in chains:
            stream.write(f"chain {words[1]} {words[2]} {len(flops)}\n")
            for flop in flops:
                stream.write(f"  {flop}\n")
    return stitched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def-in", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--leaves-slow", required=True)
    parser.add_argument("--leaves-typical", required=True)
    parser.add_argument("--chains-in", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--edits-out", required=True)
    parser.add_argument("--report-out", required=True)
    parser.add_argument("--layers-out", required=True)
    args = parser.parse_args()

    layout = Layout(args)
    plan = Plan(layout, read_leaves(args.leaves_slow), read_leaves(args.leaves_typical))
    port_buffer = clipped_flags(plan, layout)

    for name, gate in plan.gates.items():
        if gate["function"] == "dff":
            plan.place_register(name)
    for name, gate in list(plan.gates.items()):
        if gate["function"] != "dff":
            plan.place_gate(name)
    plan.place_ports(plan.ports)
    repeaters = plan.buffer_taps() + plan.add_repeaters()
    plan.wire()
    plan.connect(port_buffer, "A", plan.gates["read0_id"]["net"])
    stitched = stitch(plan, layout, args.chains_in, args.chains_out)

    with open(args.layers_out, "w") as stream:
        stream.write("# generated by flow/eco_plan.py: change nets routed on the upper signal layers\n")
        for net in plan.long_nets():
            stream.write(f"{net} met3-met4\n")

    with open(args.edits_out, "w") as stream:
        stream.write("# generated by flow/eco_plan.py: connection edits of the change, applied by flow/eco_change.tcl\n")
        for edit in plan.edits:
            stream.write(edit + "\n")

    with open(args.report_out, "w") as stream:
        stream.write("# generated by flow/eco_plan.py\n")
        stream.write(f"gates {len(plan.gates)} spare cells used {len(plan.used)} repeaters {repeaters}\n")
        for name, farthest, length in plan.unrepeated:
            stream.write(f"long {name} to {farthest} {length:.1f} um, no spare cell nearer its load\n")
        for name, gate in plan.gates.items():
            kind = gate["kind"][0]
            where = layout.where(gate["spare"])
            line = f"cell {name} {gate['function']} {gate['spare']} {kind} {where[0]:.1f} {where[1]:.1f}"
            if gate["function"] == "dff":
                slow = plan.slow[gate["leaf"]]
                typical = plan.typical[gate["leaf"]]
                line += (f" leaf {gate['leaf']} stub {gate['stub']:.1f} tt {typical['transition']:.4f}"
                         f" ss {slow['transition']:.4f} late {slow['late']:.4f} gate {slow['gate']}")
            stream.write(line + "\n")
        for spare, index, before, after, extra in stitched:
            stream.write(f"stitch {spare} chain {index} after {before} before {after} links {extra:.1f} um\n")
        clusters = collections.Counter(plan.spares[spare][0] for spare in plan.used)
        stream.write(f"clusters used {len(clusters)}\n")
        for net in sorted(plan.touched):
            stream.write(f"touched {net}\n")
    print(f"eco plan: {len(plan.gates)} cells ({repeaters} repeaters) on spares, {len(plan.touched)} nets touched")


if __name__ == "__main__":
    main()
