#!/usr/bin/env python3
# Maps the release 1.5 change onto the spare cells of the routed release 1.4
# layout and writes the connection edits that flow/eco_change.tcl applies.
import argparse
import collections
import math
import re
import sys

# a change net longer than its driver's budget gets repeaters from the spare
# cells, each within this share of the budget from its driver, and at most a few
REPEATER_SHARE = 0.9
# a buf4 this much farther away is taken before a buf
STRONG_PREFERENCE = 60.0
# splits of at most this many loads are all tried
SPLIT_LOADS = 8
REPEATERS_PER_NET = 4
# a spare flop's own output drives its cluster only
FLOP_REACH = 60.0
LONG_NET = 400.0
# loads this near each other share a repeater; a tap this long on a released
# net goes through a buffer
GROUP_REACH = 120.0
TAP_REACH = 60.0
TAP_BUFFER_REACH = 60.0
# wire in um that each spare kind drives within about 0.65 ns at ss, as the
# spanning tree over its loads, scaled from release 1.3's measurements at
# 0.75 ns; a weaker kind drives its own cluster and a buffer beside it
DRIVE_BUDGET = {"buf4": 650.0, "buf": 350.0, "and2": 450.0, "or2": 450.0, "mux2": 450.0, "inv": 450.0,
                "nand2": 250.0, "nor2": 130.0, "a21oi": 130.0, "xor2": 100.0, "sdff": 60.0}
LOCAL_REACH = 60.0
# a new register's clock stub and the room that its leaf must keep
STUB_REACH = 40.0
LEAF_TT_TRANSITION = 0.125
LEAF_SS_TRANSITION = 0.36
LEAF_LATENCY_ROOM = 0.04
# how far from its anchor a new register may stand
REGISTER_REACH = 400.0

# spare kinds that can serve each function: (kind, pin of each input, output pin);
# inputs that a kind leaves out stay on the cluster's tie, which is low
KINDS = {
    "nand": [("nand2", {"a": "A", "b": "B"}, "Y")],
    "nor": [("nor2", {"a": "A", "b": "B"}, "Y"), ("a21oi", {"a": ("A1", "A2"), "b": "B1"}, "Y")],
    "and": [("and2", {"a": "A", "b": "B"}, "X"), ("mux2", {"a": "S", "b": "A1"}, "X")],
    "andn": [("mux2", {"a": "A0", "b": "S"}, "X")],
    "or": [("or2", {"a": "A", "b": "B"}, "X"), ("mux2", {"a": "A0", "b": ("A1", "S")}, "X")],
    "nor_and": [("a21oi", {"a": "A1", "b": "A2", "c": "B1"}, "Y")],
    "inv": [("inv", {"a": "A"}, "Y"), ("nand2", {"a": ("A", "B")}, "Y"), ("nor2", {"a": ("A", "B")}, "Y")],
    "buf": [("buf4", {"a": "A"}, "X"), ("buf", {"a": "A"}, "X"), ("and2", {"a": ("A", "B")}, "X"),
            ("or2", {"a": ("A", "B")}, "X"), ("mux2", {"a": "A0"}, "X")],
    "mux": [("mux2", {"s": "S", "a0": "A0", "a1": "A1"}, "X")],
    "dff": [("sdff", {"d": "D"}, "Q")],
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
        self.inst_pins = collections.defaultdict(dict)
        for net, terms in self.nets.items():
            for inst, pin in terms:
                self.pin_net[(inst, pin)] = net
                self.inst_pins[inst][pin] = net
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

    # cuts: released pins that leave their net for the gate's output
    def gate(self, name, function, inputs, anchor=None, clock=None, cuts=()):
        self.gates[name] = {"function": function, "inputs": inputs, "anchor": anchor, "clock": clock,
                            "cuts": list(cuts), "spare": None, "kind": None}

    def place_of(self, signal):
        if signal in self.gates:
            gate = self.gates[signal]
            if gate["spare"] is None:
                sys.exit(f"eco plan: {signal} used before it is placed")
            return self.layout.where(gate["spare"])
        return self.sources[signal][2]

    # the leaf with room nearest a spare flop, within its stub
    def leaf_for(self, spare, classes):
        where = self.layout.where(spare)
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
                stub = min(distance(where, point) for point in self.layout.net_points(leaf_name))
                if stub > STUB_REACH:
                    continue
                if best is None or (rank, stub) < best[0]:
                    best = ((rank, stub), leaf_name, stub)
            if best is not None:
                break
        return best

    def clock_register(self, name, spare, leaf_name, stub):
        gate = self.gates[name]
        gate["leaf"] = leaf_name
        gate["stub"] = stub
        self.connect(spare, "CLK", leaf_name)

    # Gates that work together go to one cluster, the nearest whose free cells
    # take them all. A register among them needs a leaf with room within the
    # stub of that cluster's flop.
    def place_group(self, names, anchor):
        free = collections.defaultdict(list)
        for spare, (cluster, kind) in self.spares.items():
            if spare not in self.used:
                free[cluster].append((kind, spare))
        best = None
        for cluster, cells in free.items():
            fitted = self.fit(names, cells)
            if fitted is None:
                continue
            where = self.layout.where(cells[0][1])
            cost = distance(where, anchor)
            clock = None
            for name in names:
                if self.gates[name]["function"] == "dff":
                    clock = self.leaf_for(fitted[name][0], self.gates[name]["clock"])
                    if clock is None:
                        break
                    cost += clock[0][0] * 1000 + 2 * clock[2]
            else:
                if cost <= REGISTER_REACH and (best is None or cost < best[0]):
                    best = (cost, fitted, clock)
        if best is None:
            sys.exit(f"eco plan: no cluster within {REGISTER_REACH:.0f} um takes {', '.join(names)}")
        cost, fitted, clock = best
        for name in names:
            spare, entry = fitted[name]
            self.gates[name]["spare"] = spare
            self.gates[name]["kind"] = entry
            self.used[spare] = name
            if self.gates[name]["function"] == "dff":
                self.clock_register(name, spare, clock[1], clock[2])

    # cells of one cluster for the named gates, those with fewest kinds first
    def fit(self, names, cells):
        left = list(cells)
        fitted = {}
        for name in sorted(names, key=lambda name: len(KINDS[self.gates[name]["function"]])):
            for entry in KINDS[self.gates[name]["function"]]:
                match = [spare for kind, spare in left if kind == entry[0]]
                if match:
                    fitted[name] = (match[0], entry)
                    left = [(kind, spare) for kind, spare in left if spare != match[0]]
                    break
            else:
                return None
        return fitted

    def place_gate(self, name):
        gate = self.gates[name]
        points = [self.place_of(signal) for signal in gate["inputs"].values()]
        points += [self.layout.where(other["spare"]) for other in self.gates.values()
                   if other["spare"] is not None and name in other["inputs"].values()]
        points += [self.layout.where(inst) for inst, pin in gate["cuts"]]
        if gate["anchor"] is not None:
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
            gate["net"] = f"eco_{name}"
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
            self.connect(gate["spare"], output, gate["net"])
            for inst, pin in gate["cuts"]:
                self.connect(inst, pin, gate["net"])

    def loads_of(self, name):
        return [(other, role) for other, other_gate in self.gates.items()
                for role, signal in other_gate["inputs"].items() if signal == name]

    def load_place(self, other):
        return self.layout.where(self.gates[other]["spare"])

    # Each change net is held to a wire budget, taken as the spanning tree over
    # its driver and loads. A net over it keeps its nearest loads and gives the
    # rest to a repeater at the free buffer nearest them; where no split holds
    # both budgets, the repeater goes as far toward the far loads as the
    # driver's budget allows.
    def free_buffers(self):
        return [spare for spare, (cluster, kind) in self.spares.items()
                if spare not in self.used and kind in ("buf4", "buf")]

    # The loads that a repeater takes over: every split of a net's loads in
    # two, with the repeater at one of the free buffers nearest the far part,
    # is scored by whether both sides keep their budgets, then by how far the
    # repeater's side is over its own, then by wire. A repeater that is still
    # over its budget must be less so than its driver was, and is split again.
    def split(self, start, budget, loads):
        count = min(len(loads), SPLIT_LOADS)
        places = [self.load_place(other) for other, role in loads]
        whole = tree_length([start] + places)
        best = None
        for mask in range(1, 1 << count):
            far = [index for index in range(count) if mask >> index & 1] + list(range(count, len(loads)))
            near = [places[index] for index in range(len(loads)) if index not in far]
            far_places = [places[index] for index in far]
            middle = centre(far_places)
            ranked = sorted(self.free_buffers(), key=lambda spare: distance(self.layout.where(spare), middle)
                            - (STRONG_PREFERENCE if self.spares[spare][1] == "buf4" else 0))
            local = [spare for spare in ranked if distance(self.layout.where(spare), start) < LOCAL_REACH]
            for spare in ranked[:6] + local:
                where = self.layout.where(spare)
                kind = self.spares[spare][1]
                if distance(start, where) < LOCAL_REACH and DRIVE_BUDGET[kind] <= budget:
                    continue
                driver_side = tree_length([start] + near + [where])
                over = tree_length([where] + far_places) - DRIVE_BUDGET[kind]
                if driver_side > budget or over >= whole - budget:
                    continue
                score = (over > 0, max(over, 0), driver_side + over)
                if best is None or score < best[0]:
                    best = (score, far, spare)
        if best is None:
            return None
        score, far, spare = best
        return ([loads[index] for index in far], spare)

    def add_repeaters(self):
        added = 0
        self.unrepeated = []
        queue = [name for name, gate in self.gates.items() if not gate["cuts"]]
        counts = collections.Counter()
        while queue:
            name = queue.pop(0)
            gate = self.gates[name]
            start = self.layout.where(gate["spare"])
            loads = sorted(self.loads_of(name), key=lambda load: distance(start, self.load_place(load[0])))
            budget = DRIVE_BUDGET[gate["kind"][0]]
            if not loads or tree_length([start] + [self.load_place(other) for other, role in loads]) <= budget:
                continue
            if budget < 200 and self.buffer_locally(name, start, loads):
                added += 1
                queue += [name, f"{name}_local"]
                continue
            counts[name] += 1
            choice = self.split(start, budget, loads)
            if choice is None:
                far = [self.load_place(other) for other, role in loads[1:]] or [self.load_place(loads[0][0])]
                goal = centre(far)
                reach = REPEATER_SHARE * budget
                spares = [spare for spare in self.free_buffers()
                          if distance(start, self.layout.where(spare)) <= reach
                          and distance(self.layout.where(spare), goal) < distance(start, goal) - 100]
                if spares and counts[name] <= REPEATERS_PER_NET:
                    choice = (loads[1:] if len(loads) > 1 else loads,
                              min(spares, key=lambda spare: distance(self.layout.where(spare), goal)
                                  - (STRONG_PREFERENCE if self.spares[spare][1] == "buf4" else 0)))
            if choice is None:
                farthest = loads[-1][0]
                self.unrepeated.append((name, farthest, distance(start, self.load_place(farthest))))
                continue
            far, spare = choice
            repeater = f"{name}_rep{added}"
            self.gates[repeater] = {"function": "buf", "inputs": {"a": name}, "anchor": None, "clock": None,
                                    "cuts": [], "spare": None, "kind": None}
            self.place_in(repeater, spare)
            for other, role in far:
                self.gates[other]["inputs"][role] = repeater
            added += 1
            queue += [name, repeater]
        return added

    def buffer_locally(self, name, start, loads):
        far = [(other, role) for other, role in loads if distance(start, self.load_place(other)) > LOCAL_REACH]
        if not far:
            return False
        buffer = f"{name}_local"
        if buffer in self.gates:
            return False
        self.gates[buffer] = {"function": "buf", "inputs": {"a": name}, "anchor": start, "clock": None,
                              "cuts": [], "spare": None, "kind": None}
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
                    if spare in self.used or spare_kind not in ("buf4", "buf", "and2", "or2", "mux2"):
                        continue
                    cost = distance(self.layout.where(spare), tap)
                    if best is None or cost < best[0]:
                        best = (cost, spare)
                if best is None or best[0] > TAP_BUFFER_REACH or best[0] >= reach:
                    continue
                cluster = self.spares[best[1]][0]
                if cluster not in shared:
                    name = f"{signal}_tap{added}"
                    self.gates[name] = {"function": "buf", "inputs": {"a": signal}, "anchor": tap, "clock": None,
                                        "cuts": [], "spare": None, "kind": None}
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
                                  "cuts": [], "spare": None, "kind": None}
            self.place_gate(buffer)
            for other, role in far:
                self.gates[other]["inputs"][role] = buffer
            added += 1
        return added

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
            loads += [self.layout.where(inst) for inst, pin in gate["cuts"]]
            if loads and max(distance(start, load) for load in loads) > LONG_NET:
                nets.append(gate["net"])
        return nets

    # the buffer-capable spare within reach of the driver that comes nearest the load
    def place_gate_at(self, name, point, start, goal, reach, near=False):
        gate = self.gates[name]
        best = None
        for rank, (kind, pins, output) in enumerate(KINDS[gate["function"]]):
            for spare, (cluster, spare_kind) in self.spares.items():
                if spare_kind != kind or spare in self.used:
                    continue
                where = self.layout.where(spare)
                if near:
                    if distance(start, where) > reach:
                        continue
                    cost = distance(where, point) + rank * FALLBACK_COST
                elif distance(start, where) > reach or distance(where, goal) > distance(start, goal) - 100:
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


# cells of the netlist as boolean functions, for the nets that the mapping
# takes by their function rather than by a register's name
CELL_FUNCTIONS = {
    "inv": lambda p: not p["A"], "buf": lambda p: p["A"], "clkbuf": lambda p: p["A"],
    "and2": lambda p: p["A"] and p["B"], "and3": lambda p: p["A"] and p["B"] and p["C"],
    "and4": lambda p: p["A"] and p["B"] and p["C"] and p["D"],
    "or2": lambda p: p["A"] or p["B"], "or3": lambda p: p["A"] or p["B"] or p["C"],
    "or4": lambda p: p["A"] or p["B"] or p["C"] or p["D"],
    "nor2": lambda p: not (p["A"] or p["B"]), "nor3": lambda p: not (p["A"] or p["B"] or p["C"]),
    "nor4": lambda p: not (p["A"] or p["B"] or p["C"] or p["D"]),
    "nand2": lambda p: not (p["A"] and p["B"]), "nand3": lambda p: not (p["A"] and p["B"] and p["C"]),
    "nand4": lambda p: not (p["A"] and p["B"] and p["C"] and p["D"]),
    "or2b": lambda p: p["A"] or not p["B_N"], "and2b": lambda p: not p["A_N"] and p["B"],
    "nor2b": lambda p: not (p["A"] or not p["B_N"]), "nand2b": lambda p: not (not p["A_N"] and p["B"]),
    "and3b": lambda p: not p["A_N"] and p["B"] and p["C"], "nand3b": lambda p: not (not p["A_N"] and p["B"] and p["C"]),
    "or3b": lambda p: p["A"] or p["B"] or not p["C_N"], "nor3b": lambda p: not (p["A"] or p["B"]) and p["C_N"],
}


def evaluate(layout, net, values, depth=6):
    if net in values:
        return values[net]
    driver = layout.driver(net)
    if driver is None or depth == 0:
        raise KeyError(net)
    inst, pin = driver
    kind = re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", layout.masters[inst])
    if kind not in CELL_FUNCTIONS:
        raise KeyError(net)
    pins = {name: evaluate(layout, input_net, values, depth - 1)
            for name, input_net in layout.inst_pins[inst].items() if name not in ("X", "Y")}
    return CELL_FUNCTIONS[kind](pins)


def check_function(layout, net, inputs, wanted, what):
    for number in range(1 << len(inputs)):
        values = {input_net: bool(number >> bit & 1) for bit, input_net in enumerate(inputs)}
        try:
            value = evaluate(layout, net, values)
        except KeyError as missing:
            sys.exit(f"eco plan: {what}: net {net} depends on {missing}, outside its expected inputs")
        if value != wanted(number):
            sys.exit(f"eco plan: {what}: net {net} is not the expected function of {', '.join(inputs)}")


# nets within a few gates of the inputs that compute the wanted function of them
def function_nets(layout, inputs, wanted, depth):
    reached = list(inputs)
    for step in range(depth):
        for net in list(reached):
            for inst, pin in layout.nets[net]:
                for output in ("X", "Y"):
                    if output in layout.inst_pins.get(inst, {}) and layout.inst_pins[inst][output] not in reached:
                        reached.append(layout.inst_pins[inst][output])
    found = []
    for net in reached[len(inputs):]:
        try:
            if all(evaluate(layout, net, {input_net: bool(number >> bit & 1) for bit, input_net in enumerate(inputs)}, depth)
                   == wanted(number) for number in range(1 << len(inputs))):
                found.append(net)
        except KeyError:
            continue
    return found


def drive_of(layout, net):
    driver = layout.driver(net)
    match = re.search(r"_(\d+)$", layout.masters.get(driver[0], "")) if driver else None
    return int(match.group(1)) if match else 0


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def edge_flags(plan, layout):
    q_net = lambda name: layout.net_of(layout.register(name), "Q")

    # window 3's P4 row and column; the co-occurrence unit registers row and column not 0
    rows = [q_net(f"u_window_c3.result_row_q[{bit}]") for bit in range(5)]
    columns = [q_net(f"u_window_c3.result_col_q[{bit}]") for bit in range(5)]
    for bit in range(5):
        plan.source_register(f"row{bit}", f"u_window_c3.result_row_q[{bit}]")
        plan.source_register(f"col{bit}", f"u_window_c3.result_col_q[{bit}]")
    plan.source_register("row_inside", "u_cooc_c3.has_up_q", pin="D")
    plan.source_register("col_inside", "u_cooc_c3.has_left_q", pin="D")
    check_function(layout, plan.sources["row_inside"][1], rows, lambda value: value != 0, "row not 0")
    check_function(layout, plan.sources["col_inside"][1], columns, lambda value: value != 0, "column not 0")

    # border: row or column 0 or 31
    window = centre([layout.where(layout.register(f"u_window_c3.result_{axis}_q[{bit}]"))
                     for axis in ("row", "col") for bit in range(5)])
    plan.gate("row_low", "nand", {"a": "row0", "b": "row1"})
    plan.gate("row_high", "nand", {"a": "row2", "b": "row3"})
    plan.gate("row_ones", "nor", {"a": "row_low", "b": "row_high"})
    plan.gate("row_last", "and", {"a": "row_ones", "b": "row4"})
    plan.gate("col_low", "nand", {"a": "col0", "b": "col1"})
    plan.gate("col_high", "nand", {"a": "col2", "b": "col3"})
    plan.gate("col_ones", "nor", {"a": "col_low", "b": "col_high"})
    plan.gate("col_last", "and", {"a": "col_ones", "b": "col4"})
    plan.gate("last", "or", {"a": "row_last", "b": "col_last"})
    plan.gate("inside_row", "andn", {"a": "row_inside", "b": "last"})
    plan.gate("inside", "and", {"a": "inside_row", "b": "col_inside"})
    groups = [(["row_low", "row_high", "row_ones", "row_last", "last", "inside_row"], window),
              (["col_low", "col_high", "col_ones", "col_last", "inside"], window)]

    # Flag update of each channel, on an ungated pixel-clock leaf. The
    # accumulator already decodes the masked pixel (valid and dilated mask)
    # and the pass's first pixel (valid and first) with drivers of its own,
    # so the update taps those nets where their driver is strong enough, and
    # decodes from the P4 registers only where it is not.
    for channel in range(4):
        prefix = f"u_window_c{channel}"
        registers = {signal: q_net(f"{prefix}.{register}")
                     for signal, register in (("valid", "result_valid_q"), ("first", "result_first_q"), ("mask", "result_dmask_q"))}
        places = []
        for term, other in (("masked", "mask"), ("start", "first")):
            inputs = (registers["valid"], registers[other])
            found = {}
            for polarity, wanted in (("", lambda number: number == 3), ("_n", lambda number: number != 3)):
                for net in function_nets(layout, inputs, wanted, 2):
                    for copy in layout.buffered_copies(net):
                        if drive_of(layout, copy) >= 2:
                            found.setdefault(polarity, []).append(copy)
            name = f"c{channel}_{term}"
            if found:
                polarity = "_n" if "_n" in found else ""
                near = places[0] if places else layout.where(layout.register(f"{prefix}.result_valid_q"))
                net = min(found[polarity], key=lambda net: (-min(drive_of(layout, net), 4),
                                                            distance(layout.where(layout.driver(net)[0]), near)))
                plan.sources[name + polarity] = ("net", net, layout.where(layout.driver(net)[0]))
                places.append(plan.sources[name + polarity][2])
            else:
                for signal in ("valid", other):
                    plan.source_register(f"{signal}{channel}", f"{prefix}.{ {'valid': 'result_valid_q', 'mask': 'result_dmask_q', 'first': 'result_first_q'}[signal]}")
                plan.gate(name + "_n", "nand", {"a": f"valid{channel}", "b": f"{other}{channel}"})
                places += [plan.sources[f"valid{channel}"][2], plan.sources[f"{other}{channel}"][2]]
                polarity = "_n"
            plan.sources.setdefault(f"{name}_polarity", polarity)
        anchor = centre(places)
        names = []
        if f"c{channel}_masked_n" in plan.sources or f"c{channel}_masked_n" in plan.gates:
            plan.gate(f"c{channel}_term", "nor", {"a": f"c{channel}_masked_n", "b": "inside"})
        else:
            plan.gate(f"c{channel}_term", "andn", {"a": f"c{channel}_masked", "b": "inside"})
        if f"c{channel}_start_n" in plan.sources or f"c{channel}_start_n" in plan.gates:
            plan.gate(f"c{channel}_keep", "and", {"a": f"edge{channel}", "b": f"c{channel}_start_n"})
        else:
            plan.gate(f"c{channel}_keep", "andn", {"a": f"edge{channel}", "b": f"c{channel}_start"})
        plan.gate(f"edge{channel}_d", "or", {"a": f"c{channel}_term", "b": f"c{channel}_keep"})
        plan.gate(f"edge{channel}", "dff", {"d": f"edge{channel}_d"}, anchor=anchor, clock=["pixel"])
        names = [name for name in (f"c{channel}_masked_n", f"c{channel}_start_n") if name in plan.gates]
        groups.append((names + [f"c{channel}_term", f"c{channel}_keep", f"edge{channel}_d", f"edge{channel}"], anchor))
        for name in ("masked", "start"):
            del plan.sources[f"c{channel}_{name}_polarity"]

    # beat 0 select on the inverted beat-data net ahead of each port bit's load
    fetch = [q_net(f"u_record.fetch_q[{bit}]") for bit in range(4)]
    header = None
    reached = list(fetch)
    for step in range(3):
        for net in list(reached):
            for inst, pin in layout.nets[net]:
                for output in ("X", "Y"):
                    if output in layout.inst_pins.get(inst, {}) and layout.inst_pins[inst][output] not in reached:
                        reached.append(layout.inst_pins[inst][output])
    for net in reached[4:]:
        try:
            if all(evaluate(layout, net, {input_net: bool(number >> bit & 1) for bit, input_net in enumerate(fetch)}, 3)
                   == (number == 0) for number in range(16)):
                header = net
                break
        except KeyError:
            continue
    if header is None:
        sys.exit("eco plan: no net decodes fetch 0 from u_record.fetch_q")
    plan.sources["header"] = ("net", header, layout.where(layout.driver(header)[0]))
    for channel in range(4):
        register = layout.register(f"u_record.ev_data_q[{56 + channel}]")
        load, _ = layout.driver(layout.net_of(register, "D"))
        if not re.search(r"__o21ai_\d+$", layout.masters[load]):
            sys.exit(f"eco plan: ev_data_q[{56 + channel}] is loaded through {layout.masters[load]}, not o21ai")
        feedback, _ = layout.driver(layout.net_of(load, "B1"))
        if layout.net_of(register, "Q") not in (layout.net_of(feedback, "A"), layout.net_of(feedback, "B")):
            sys.exit(f"eco plan: the hold term of ev_data_q[{56 + channel}] does not take its output")
        beat = layout.net_of(load, "A2")
        plan.source_net(f"beat{channel}_n", beat, layout.where(layout.driver(beat)[0]))
        # The beat-data gate beside the load is too weak for the wire to a
        # cluster. Its last input, which carries the other beats' terms from
        # farther away, takes the flag instead: in beat 0 every other term is low.
        gate, _ = layout.driver(beat)
        while re.search(r"__buf_\d+$", layout.masters[gate]):
            gate, _ = layout.driver(layout.net_of(gate, "A"))
        if re.search(r"__a221oi_\d+$", layout.masters[gate]):
            shared = layout.net_of(gate, "C1")
            plan.source_net(f"beat{channel}_shared", shared, layout.where(layout.driver(shared)[0]))
            middle = centre([layout.where(gate), layout.where(layout.driver(shared)[0])])
            # a cluster holds one and2 and one or2, so every second bit takes nand2 and inv
            if channel % 2 == 0:
                plan.gate(f"edge{channel}_header", "and", {"a": "header", "b": f"edge{channel}"})
                plan.gate(f"beat{channel}_select", "or", {"a": f"beat{channel}_shared", "b": f"edge{channel}_header"},
                          cuts=[(gate, "C1")])
                pair = [f"edge{channel}_header", f"beat{channel}_select"]
            else:
                plan.gate(f"edge{channel}_header_n", "nand", {"a": "header", "b": f"edge{channel}"})
                plan.gate(f"beat{channel}_shared_n", "inv", {"a": f"beat{channel}_shared"})
                plan.gate(f"beat{channel}_select", "nand", {"a": f"beat{channel}_shared_n", "b": f"edge{channel}_header_n"},
                          cuts=[(gate, "C1")])
                groups.append((pair + [f"edge{channel}_header_n", f"beat{channel}_shared_n", f"beat{channel}_select"],
                               centre([first, middle])))
            first = middle
        # a cluster holds one mux2, so every second bit selects by nand2 and and2
        elif channel % 2 == 0:
            plan.gate(f"edge{channel}_n", "inv", {"a": f"edge{channel}"})
            plan.gate(f"beat{channel}_select", "mux", {"s": "header", "a0": f"beat{channel}_n", "a1": f"edge{channel}_n"},
                      cuts=[(load, "A2")])
            pair = [f"edge{channel}_n", f"beat{channel}_select"]
            cut = [layout.where(load)]
        else:
            plan.gate(f"edge{channel}_header_n", "nand", {"a": "header", "b": f"edge{channel}"})
            plan.gate(f"beat{channel}_select", "and", {"a": f"beat{channel}_n", "b": f"edge{channel}_header_n"},
                      cuts=[(load, "A2")])
            groups.append((pair + [f"edge{channel}_header_n", f"beat{channel}_select"], centre(cut + [layout.where(load)])))

    # block revision: ID bit 0 joins the read data ahead of its port buffer
    port_buffer, _ = layout.driver("ahb_hrdata[0]")
    plan.source_net("read0", layout.net_of(port_buffer, "A"), layout.where(port_buffer))
    for bit in range(5):
        plan.source_register(f"index{bit}", f"u_ahb_regs.index_q[{bit}]")
    # the read enable (transfer and not write) that gates the read data has a
    # strong driver of its own, unlike the transfer register
    transfer = q_net("u_ahb_regs.transfer_q")
    write = q_net("u_ahb_regs.write_q")
    enables = [net for net in function_nets(layout, (transfer, write), lambda number: number == 1, 3)
               if drive_of(layout, net) >= 2]
    if not enables:
        sys.exit("eco plan: no net with a drive of 2 or more gives transfer and not write from u_ahb_regs")
    enable = max(enables, key=lambda net: drive_of(layout, net))
    plan.sources["read_enable"] = ("net", enable, layout.where(layout.driver(enable)[0]))
    registers = centre([plan.sources[name][2] for name in ("index0", "index4", "read_enable")])
    plan.gate("id_low", "or", {"a": "index0", "b": "index1"})
    plan.gate("id_mid", "or", {"a": "index2", "b": "index3"})
    plan.gate("id_index", "nor", {"a": "id_low", "b": "id_mid"})
    plan.gate("id_read", "and", {"a": "id_index", "b": "read_enable"})
    plan.gate("id_other_n", "inv", {"a": "index4"})
    plan.gate("id_hit_n", "nand", {"a": "id_read", "b": "id_other_n"})
    plan.gate("read0_n", "inv", {"a": "read0"})
    plan.gate("read0_id", "nand", {"a": "id_hit_n", "b": "read0_n"}, cuts=[(port_buffer, "A")])
    groups.insert(0, (["id_low", "id_mid", "id_index", "id_read", "id_other_n", "id_hit_n", "read0_n", "read0_id"],
                      centre([registers, layout.where(port_buffer)])))
    return groups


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
    groups = edge_flags(plan, layout)

    for names, anchor in groups:
        plan.place_group(names, anchor)
    for name, gate in list(plan.gates.items()):
        if gate["spare"] is None:
            plan.place_gate(name)
    repeaters = plan.buffer_flops() + plan.buffer_taps() + plan.add_repeaters()
    plan.wire()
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
