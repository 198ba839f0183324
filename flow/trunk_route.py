#!/usr/bin/env python3
# Clock trunk wiring on met3 and met4 under the trunk rule; the method is in
# the floorplan document, section "Trunk wiring".

import argparse
import bisect
import collections
import heapq
import re
import sys

import numpy


def parse_lef_antenna(path):
    gate = {}
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "ANTENNAGATEAREA" and macro and pin:
            gate[(macro, pin)] = gate.get((macro, pin), 0.0) + float(words[1])
    return gate


def parse_tech(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
            layers.setdefault(name, {})
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
        elif name and words and words[0] in ("WIDTH", "THICKNESS", "PITCH", "OFFSET") and "layers" not in layers[name].get("done", ""):
            if words[0] not in layers[name]:
                layers[name][words[0]] = float(words[1])
        elif name and words and words[0] == "ANTENNADIFFSIDEAREARATIO":
            numbers = [float(value) for value in re.findall(r"[-0-9.]+", line)]
            layers[name]["SIDE_RATIO"] = numbers[1]
    return layers


class Design:
    def __init__(self, dump):
        self.rows = set()
        self.shapes = {"met3": [], "met4": []}
        self.nets = collections.OrderedDict()
        self.ports = {}
        self.others = {}
        self.cell_obstructions = {}
        net = None
        for line in open(dump):
            words = line.split()
            kind = words[0]
            if kind == "shape":
                if words[1] in self.shapes:
                    self.shapes[words[1]].append(tuple(int(value) for value in words[2:6]))
            elif kind == "row":
                self.rows.add((int(words[2]), int(words[4])))
            elif kind == "die":
                self.die = tuple(int(value) for value in words[1:5])
            elif kind == "units":
                self.units = int(words[1])
            elif kind == "net":
                net = words[1]
                self.nets[net] = {"pins": collections.OrderedDict(), "port": None}
            elif kind == "port":
                self.nets[net]["port"] = (words[1], words[2], tuple(int(value) for value in words[3:7]))
            elif kind == "obstruction":
                self.cell_obstructions.setdefault((int(words[1]), words[2]), []).append(
                    tuple(int(value) for value in words[3:7]))
            elif kind == "other":
                self.others.setdefault(int(words[1]), []).append((int(words[2]), int(words[4]), words[6] == "held"))
            elif kind == "pin":
                key = (words[2], words[3])
                pin = self.nets[net]["pins"].setdefault(key, {
                    "role": words[1], "inst": words[2], "mterm": words[3], "master": words[4],
                    "bbox": tuple(int(value) for value in words[6:10]), "rects": []})
                pin.setdefault("layers", {}).setdefault(words[10], []).append(tuple(int(value) for value in words[11:15]))
                if words[10] == "li1":
                    pin["rects"].append(tuple(int(value) for value in words[11:15]))


class Router:
    def __init__(self, design, gate_area, tech, args):
        self.design = design
        self.gate_area = gate_area
        self.args = args
        units = design.units
        self.width = round(2 * tech["met3"]["WIDTH"] * units)
        self.space = round(2 * tech["met3"]["WIDTH"] * units)
        if round(2 * tech["met4"]["WIDTH"] * units) != self.width:
            raise SystemExit("trunk route: met3 and met4 differ in width")
        self.half = self.width // 2
        # a wire centre keeps this far from any other shape on its layer
        self.reach = self.half + self.space
        # two trunk wires of different nets, centre to centre
        self.apart = self.width + self.space
        self.via_cost = round(args.via_cost * units)
        self.side_ratio = tech["met3"]["SIDE_RATIO"]
        self.thickness = tech["met3"]["THICKNESS"]
        self.pitch2 = round(tech["met2"]["PITCH"] * units)
        self.offset2 = round(tech["met2"]["OFFSET"] * units)
        self.grid = 5
        self.site_width = 460
        self.moves = []
        self.clearances = []
        self.buckets = {}
        self.unsited = set()

        # met3 lines through the middle of each row; met4 lines on the met2
        # tracks, where the stacks stand
        xl, yl, xh, yh = design.die
        self.row_of = {}
        lines = set()
        for low, high in design.rows:
            middle = (low + high) // 2
            lines.add(middle)
            self.row_of[low] = (low, high, middle)
        self.port_lines = {}
        for net, data in design.nets.items():
            if data["port"]:
                name, layer, (pxl, pyl, pxh, pyh) = data["port"]
                if layer != "met4" or not (pyl == yl or pyh == yh):
                    raise SystemExit(f"trunk route: port {name} is not a met4 pin on the north or south edge")
                step = round(args.port_line * units)
                line = pyl - step if pyh == yh else pyh + step
                lines.add(line)
                self.port_lines[net] = line
        self.ys = numpy.array(sorted(lines))
        self.xs = numpy.arange(self.offset2, xh - self.half, self.pitch2)
        self.nx = len(self.xs)
        self.ny = len(self.ys)
        # columns closer than a wire and its spacing
        self.near = -(-self.apart // self.pitch2) - 1

        self.blocked_shapes()
        self.owner3 = [[-1] * self.nx for _ in range(self.ny)]
        self.owner4 = [[-1] * self.nx for _ in range(self.ny)]
        self.claim3 = [[-1] * self.nx for _ in range(self.ny)]
        self.claim4 = [[-1] * self.nx for _ in range(self.ny)]
        self.x_list = [int(x) for x in self.xs]
        self.y_list = [int(y) for y in self.ys]

    def blocked_shapes(self):
        ny, nx = self.ny, self.nx
        xs, ys = self.xs, self.ys
        node3 = numpy.zeros((ny, nx + 1), dtype=numpy.int32)
        edge3 = numpy.zeros((ny, nx + 1), dtype=numpy.int32)
        node4 = numpy.zeros((nx, ny + 1), dtype=numpy.int32)
        edge4 = numpy.zeros((nx, ny + 1), dtype=numpy.int32)
        reach = self.reach
        xl, yl, xh, yh = self.design.die

        def mark(node, edge, positions, line, low, high):
            first = bisect.bisect_right(positions, low)
            last = bisect.bisect_left(positions, high)
            if last > first:
                node[line, first] += 1
                node[line, last] -= 1
            first_edge = max(first - 1, 0)
            if last > first_edge:
                edge[line, first_edge] += 1
                edge[line, last] -= 1

        xs_list = list(xs)
        ys_list = list(ys)
        for sxl, syl, sxh, syh in self.design.shapes["met3"]:
            lo = bisect.bisect_right(ys_list, syl - reach)
            hi = bisect.bisect_left(ys_list, syh + reach)
            for line in range(lo, hi):
                mark(node3, edge3, xs_list, line, sxl - reach, sxh + reach)
        for sxl, syl, sxh, syh in self.design.shapes["met4"]:
            lo = bisect.bisect_right(xs_list, sxl - reach)
            hi = bisect.bisect_left(xs_list, sxh + reach)
            for column in range(lo, hi):
                mark(node4, edge4, ys_list, column, syl - reach, syh + reach)
        inside_y = (ys - self.half >= yl) & (ys + self.half <= yh)
        free3 = (numpy.cumsum(node3, axis=1)[:, :nx] == 0) & inside_y[:, None]
        free4 = (numpy.cumsum(node4, axis=1)[:, :ny] == 0).T & inside_y[:, None]
        self.free3 = free3.tolist()
        self.free4 = free4.tolist()
        self.free3_edge = (numpy.cumsum(edge3, axis=1)[:, :nx] == 0).tolist()
        self.free4_edge = (numpy.cumsum(edge4, axis=1)[:, :ny] == 0).T.tolist()

    def blocked_at(self, layer, x, y):
        reach = self.reach
        for sxl, syl, sxh, syh in self.design.shapes[layer]:
            if sxl - reach < x < sxh + reach and syl - reach < y < syh + reach:
                return True
        return False

    def snap(self, value):
        return int(round(value / self.grid)) * self.grid

    def site_clear(self, row, contact_x, via_x, y, line, contact=True):
        """A stack clear of the cells' own met1 and contacts, and of fixed met3."""
        def apart(rects, box, space):
            bxl, byl, bxh, byh = box
            return all(rxl >= bxh + space or rxh <= bxl - space or ryl >= byh + space or ryh <= byl - space
                       for rxl, ryl, rxh, ryh in rects)
        metal1 = self.design.cell_obstructions.get((row, "met1"), [])
        contacts = self.design.cell_obstructions.get((row, "mcon"), [])
        if contact and not apart(contacts, (contact_x - 85, y - 85, contact_x + 85, y + 85), 190):
            return False
        pads = [(via_x - 160, y - 130, via_x + 160, y + 130)]
        if contact:
            pads += [(contact_x - 145, y - 115, contact_x + 145, y + 115),
                     (min(contact_x, via_x), y - 70, max(contact_x, via_x), y + 70)]
        for pad in pads:
            if not apart(metal1, pad, 140):
                return False
        jog = (via_x - self.half, min(y, line) - self.half, via_x + self.half, max(y, line) + self.half)
        return apart(self.shapes_near("met3", jog, self.space), jog, self.space)

    def shapes_near(self, layer, box, space):
        if layer not in self.buckets:
            buckets = collections.defaultdict(list)
            for rect in self.design.shapes[layer]:
                for bx in range(rect[0] // 10000, rect[2] // 10000 + 1):
                    for by in range(rect[1] // 10000, rect[3] // 10000 + 1):
                        buckets[(bx, by)].append(rect)
            self.buckets[layer] = buckets
        buckets = self.buckets[layer]
        found = set()
        for bx in range((box[0] - space) // 10000, (box[2] + space) // 10000 + 1):
            for by in range((box[1] - space) // 10000, (box[3] + space) // 10000 + 1):
                found.update(buckets.get((bx, by), ()))
        return found

    @staticmethod
    def notch_free(rects, pad, space=140, step=5):
        """The pin's own met1 and the via's pad leave no gap under the spacing between them."""
        shapes = list(rects) + [pad]
        xl = min(r[0] for r in shapes) - space
        yl = min(r[1] for r in shapes) - space
        xh = max(r[2] for r in shapes) + space
        yh = max(r[3] for r in shapes) + space
        columns = (xh - xl) // step + 1
        lines = (yh - yl) // step + 1
        filled = [[False] * columns for _ in range(lines)]
        for rxl, ryl, rxh, ryh in shapes:
            for j in range((ryl - yl) // step, (ryh - yl) // step):
                row = filled[j]
                for i in range((rxl - xl) // step, (rxh - xl) // step):
                    row[i] = True
        limit = space // step

        def gaps(cells):
            run = None
            for index, value in enumerate(cells):
                if value:
                    if run is not None and index - run < limit:
                        return True
                    run = None
                elif run is None and index > 0 and cells[index - 1]:
                    run = index
            return False
        if any(gaps(row) for row in filled):
            return False
        return not any(gaps([filled[j][i] for j in range(lines)]) for i in range(columns))

    def pin_sites(self, pin):
        """Stack sites on a pin, best first: near the row's line, then on a met2 track."""
        xl, yl, xh, yh = pin["bbox"]
        row = self.row_of.get(yl)
        if row is None:
            raise SystemExit(f"trunk route: {pin['inst']} is not on a row")
        low, high, line = row
        sites = []
        cut = 85
        # a pin with met1 of its own is reached by via on that met1, without a contact
        own_metal1 = pin.get("layers", {}).get("met1", [])
        for rxl, ryl, rxh, ryh in own_metal1:
            y = min(max(line, ryl), ryh)
            if y < low + 510 or y > high - 510:
                continue
            first = self.offset2 + -(-(rxl - self.offset2) // self.pitch2) * self.pitch2
            for via_x in range(first, rxh + 1, self.pitch2):
                if not self.site_clear(yl, via_x, via_x, self.snap(y), line, contact=False):
                    continue
                # the pad merges with the pin's met1 or keeps the spacing from it, so no notch is left
                if not self.notch_free(own_metal1, (via_x - 160, self.snap(y) - 130, via_x + 160, self.snap(y) + 130)):
                    continue
                score = (0, abs(y - line), abs(via_x - (xl + xh) / 2))
                sites.append((score, via_x, self.snap(y), via_x, "met1"))
        if sites:
            sites.sort()
            return [(via_x, y, x, base) for score, x, y, via_x, base in sites], line
        for rxl, ryl, rxh, ryh in pin["rects"]:
            if rxh - rxl < 2 * cut or ryh - ryl < 2 * cut:
                continue
            y = min(max(line, ryl + cut), ryh - cut)
            # met1 pads stay clear of the rails
            if y < low + 510 or y > high - 510:
                continue
            # the contact on the pin, via and via2 on a met2 track at most two pitches along met1
            first = self.offset2 + -(-(rxl + cut - self.offset2) // self.pitch2) * self.pitch2
            contacts = list(range(first, rxh - cut + 1, self.pitch2))
            if not contacts:
                contacts = [self.snap((rxl + rxh) / 2)]
            for x in contacts:
                track = self.offset2 + round((x - self.offset2) / self.pitch2) * self.pitch2
                for shift in (0, -1, 1, -2, 2):
                    via_x = track + shift * self.pitch2
                    if abs(via_x - x) > 2 * self.pitch2:
                        continue
                    # pads that neither touch nor keep the minimum spacing leave a notch
                    if 305 < abs(via_x - x) < 445:
                        continue
                    # a landing over another net's pin needs that cell moved away
                    crossed = False
                    if via_x != x:
                        left = min(x, via_x) + 160 if via_x > x else via_x - 300
                        right = via_x + 300 if via_x > x else max(x, via_x) - 160
                        crossing = [held for pxl, pxh, held in self.design.others.get(yl, []) if pxl < right and pxh > left]
                        if any(crossing):
                            continue
                        crossed = bool(crossing)
                    if not self.site_clear(yl, x, via_x, self.snap(y), line):
                        continue
                    score = (crossed, abs(via_x - x), abs(y - line), abs(x - (xl + xh) / 2))
                    sites.append((score, x, self.snap(y), via_x, "li1"))
        if not sites:
            print(f"trunk route: no clear stack site on {pin['inst']}/{pin['mterm']}", file=sys.stderr)
            return [], line
        sites.sort()
        pin["crossing"] = {(via_x, y, x, base) for score, x, y, via_x, base in sites if score[0]}
        return [(via_x, y, x, base) for score, x, y, via_x, base in sites], line

    def place_stacks(self, pins):
        """Sites for every stack, so that stacks of different nets on a line stand apart."""
        by_line = collections.defaultdict(list)
        for item in pins:
            by_line[item["line"]].append(item)
        for line, items in by_line.items():
            # clusters of stacks that could come near each other
            items.sort(key=lambda item: min(site[0] for site in item["sites"]))
            clusters = []
            for item in items:
                low = min(site[0] for site in item["sites"])
                if clusters and low - clusters[-1][1] < self.apart + self.args.cluster_gap:
                    clusters[-1][0].append(item)
                    clusters[-1][1] = max(clusters[-1][1], max(site[0] for site in item["sites"]))
                else:
                    clusters.append([[item], max(site[0] for site in item["sites"])])
            for cluster, high in clusters:
                chosen = self.place_cluster(cluster, strict=True)
                if chosen is None:
                    chosen = self.place_cluster(cluster, strict=False)
                    if chosen is not None:
                        for item, site in zip(cluster, chosen):
                            if site in item["crossing"]:
                                self.clear_landing(item, site)
                if chosen is None:
                    self.suggest_move(cluster)
                    chosen = [item["sites"][0] for item in cluster]
                for item, site in zip(cluster, chosen):
                    item["x"], item["stack_y"], item["contact_x"], item["base"] = site

    def suggest_move(self, cluster):
        """The shortest shift of one cell along its row that lets a cluster place."""
        instances = sorted(set(item["inst"] for item in cluster))
        # the trunk's cells stay held while the rows are legalized, so a shift
        # onto one of them would be undone
        held = {}
        for data in self.design.nets.values():
            for (name, mterm), pin in data["pins"].items():
                held[name] = pin["bbox"]
        for sites in range(1, 16):
            for inst in instances:
                for direction in (1, -1):
                    shift = direction * sites * self.site_width
                    xl, yl, xh, yh = held[inst]
                    if any(other != inst and xl + shift < box[2] and box[0] < xh + shift and yl < box[3] and box[1] < yh
                           for other, box in held.items()):
                        continue
                    trial = []
                    for item in cluster:
                        if item["inst"] == inst:
                            item = dict(item)
                            item["sites"] = [(x + shift, y, contact + shift, base) for x, y, contact, base in item["sites"]]
                            item["crossing"] = {(x + shift, y, contact + shift, base)
                                                for x, y, contact, base in item["crossing"]}
                        trial.append(item)
                    if self.place_cluster(trial) is not None:
                        self.moves.append((inst, shift))
                        return
        self.moves.append((instances[0], None))

    def clear_landing(self, item, site):
        # the landing's stretch of the row, which other cells must leave
        via_x, y, contact_x, base = site
        left = min(contact_x, via_x) - 460 if via_x < contact_x else max(contact_x, via_x) - 460
        right = max(contact_x, via_x) + 460 if via_x > contact_x else min(contact_x, via_x) + 460
        xl, yl, xh, yh = item["bbox"]
        left = min(left, xl) if via_x < contact_x else xh
        right = max(right, xh) if via_x > contact_x else xl
        self.clearances.append((item["inst"], left // 460 * 460, yl, -(-right // 460) * 460, yh))

    def metal1(self, site):
        via_x, y, contact_x, base = site
        rects = [(via_x - 160, y - 130, via_x + 160, y + 130)]
        if base == "li1":
            rects += [(contact_x - 145, y - 115, contact_x + 145, y + 115),
                      (min(contact_x, via_x), y - 70, max(contact_x, via_x), y + 70)]
        return rects

    def place_cluster(self, cluster, strict=True):
        chosen = []
        budget = [20000]

        def fits(index, site):
            for other, other_site in zip(cluster[:index], chosen):
                if other["net"] != cluster[index]["net"] and abs(other_site[0] - site[0]) < self.apart:
                    return False
                # met1 of the two stacks, pads included, apart even on one net, so
                # that no met1 joins two pins
                for a in self.metal1(site):
                    for b in self.metal1(other_site):
                        if a[0] < b[2] + 140 and b[0] < a[2] + 140 and a[1] < b[3] + 140 and b[1] < a[3] + 140:
                            return False
                if other["net"] == cluster[index]["net"] and other_site[0] == site[0] and other is not cluster[index]:
                    return False
            return True

        def escapes():
            # every stack reaches a free met4 column along its line, clear of
            # the other nets' stacks
            clear = self.apart
            for item, site in zip(cluster, chosen):
                foreign = [other_site[0] for other, other_site in zip(cluster, chosen) if other["net"] != item["net"]]
                limit = self.stub_limit(item["gate"]) if item["kind"] == "load" else 60000
                home = self.column_index(site[0])
                found = False
                for step in (1, -1):
                    column = home
                    while 0 <= column < self.nx and abs(self.x_list[column] - site[0]) <= limit:
                        x = self.x_list[column]
                        if any(abs(x - other) < self.apart for other in foreign):
                            break
                        if self.free4[item["line"]][column] and all(abs(x - other) >= clear for other in foreign):
                            found = True
                            break
                        column += step
                    if found:
                        break
                if not found:
                    return False
            return True

        def place(index):
            if index == len(cluster):
                return escapes()
            for site in cluster[index]["sites"]:
                if strict and site in cluster[index]["crossing"]:
                    continue
                budget[0] -= 1
                if budget[0] < 0:
                    return False
                if fits(index, site):
                    chosen.append(site)
                    if place(index + 1):
                        return True
                    chosen.pop()
            return False

        return list(chosen) if place(0) else None

    # occupancy

    def line_index(self, y):
        index = int(numpy.searchsorted(self.ys, y))
        if index >= self.ny or self.ys[index] != y:
            raise SystemExit(f"trunk route: no met3 line at {y}")
        return index

    def column_index(self, x):
        index = int(numpy.searchsorted(self.xs, x))
        if index >= self.nx or self.xs[index] != x:
            raise SystemExit(f"trunk route: stack at {x} is off the met2 tracks")
        return index

    # claims hold, for each node, the one net that owns nodes within reach of
    # it, or -2 where several do
    def usable3(self, net, line, column):
        if not self.free3[line][column]:
            return False
        if self.reserved.get((line, column), -1) not in (-1, net):
            return False
        claim = self.claim3[line][column]
        return claim == -1 or claim == net

    def usable4(self, net, line, column):
        if not self.free4[line][column]:
            return False
        claim = self.claim4[line][column]
        return claim == -1 or claim == net

    def take(self, layer, line, column, net):
        owners, claims = (self.owner3, self.claim3) if layer == 3 else (self.owner4, self.claim4)
        owners[line][column] = net
        row = claims[line]
        for index in range(max(column - self.near, 0), min(column + self.near + 1, self.nx)):
            if row[index] == -1:
                row[index] = net
            elif row[index] != net:
                row[index] = -2

    def release(self, net):
        for owners, claims in ((self.owner3, self.claim3), (self.owner4, self.claim4)):
            for line, row in enumerate(owners):
                if net not in row:
                    continue
                for column, owner in enumerate(row):
                    if owner == net:
                        row[column] = -1
                claim = claims[line]
                claim[:] = [-1] * self.nx
                for column, owner in enumerate(row):
                    if owner != -1:
                        for index in range(max(column - self.near, 0), min(column + self.near + 1, self.nx)):
                            if claim[index] == -1:
                                claim[index] = owner
                            elif claim[index] != owner:
                                claim[index] = -2

    def reserve_pins(self):
        # columns near a stack belong to the stack's net
        self.reserved = {}
        self.conflicts = []
        by_line = collections.defaultdict(list)
        for net_id, terminal in enumerate(self.terminals_all):
            for item in terminal:
                by_line[item["line"]].append((item["x"], net_id, item))
        for line, items in by_line.items():
            items.sort(key=lambda entry: entry[0])
            for index, (x1, n1, a) in enumerate(items):
                for x2, n2, b in items[index + 1:]:
                    if x2 - x1 >= self.apart:
                        break
                    if n1 != n2:
                        self.conflicts.append((a, b))
            for x, net_id, item in items:
                lo = int(numpy.searchsorted(self.xs, x - self.apart, side="right"))
                hi = int(numpy.searchsorted(self.xs, x + self.apart, side="left"))
                for column in range(lo, hi):
                    key = (line, column)
                    if self.reserved.get(key, net_id) != net_id:
                        self.reserved[key] = -2
                    else:
                        self.reserved[key] = net_id

    def stub_columns(self, net, item, reach_limit, avoid=frozenset(), join=frozenset()):
        """Columns reachable from a stack along its met3 line within reach_limit.

        The walk stops before met3 in avoid, or at met3 in join, which it takes."""
        line, x = item["line"], item["x"]
        home = self.column_index(x)
        if not self.usable3(net, line, home) or (3, line, home) in avoid and (3, line, home) not in join:
            return []
        found = [home]
        if (3, line, home) in join:
            return found
        for step in (1, -1):
            column = home + step
            while 0 <= column < self.nx and abs(self.x_list[column] - x) <= reach_limit:
                edge = min(column, column - step)
                if not self.free3_edge[line][edge] or not self.usable3(net, line, column):
                    break
                state = (3, line, column)
                if state in join:
                    found.append(column)
                    break
                if state in avoid:
                    break
                found.append(column)
                column += step
        return found

    def search(self, net, sources, targets, goals, forbidden=frozenset()):
        """A* over (layer, line, column) from sources to any target."""
        nx, ny = self.nx, self.ny
        xs, ys = self.x_list, self.y_list
        free3_edge, free4_edge = self.free3_edge, self.free4_edge
        best = {}
        parent = {}
        heap = []

        def estimate(line, column):
            x, y = xs[column], ys[line]
            return min(abs(x - goal_x) + abs(y - goal_y) for goal_x, goal_y in goals)

        for state, cost in sources.items():
            layer, line, column = state
            best[state] = cost
            parent[state] = None
            heapq.heappush(heap, (cost + estimate(line, column), -cost, state, False))
        expanded = 0
        finished = set()
        via_cost = self.via_cost
        while heap:
            total, negative, state, done = heapq.heappop(heap)
            cost = -negative
            if done:
                # a target counts with its met3 on to the stack
                path = [state]
                while parent[path[-1]] is not None:
                    path.append(parent[path[-1]])
                return path[::-1], expanded
            if best.get(state) != cost:
                continue
            if state in targets and state not in finished:
                finished.add(state)
                heapq.heappush(heap, (cost + targets[state][1], -cost, state, True))
            expanded += 1
            if expanded > self.args.max_expand:
                return None, expanded
            layer, line, column = state
            if layer == 3:
                moves = []
                if column + 1 < nx and free3_edge[line][column]:
                    moves.append((3, line, column + 1, xs[column + 1] - xs[column]))
                if column > 0 and free3_edge[line][column - 1]:
                    moves.append((3, line, column - 1, xs[column] - xs[column - 1]))
                if self.usable4(net, line, column):
                    moves.append((4, line, column, via_cost))
            else:
                moves = []
                if line + 1 < ny and free4_edge[line][column]:
                    moves.append((4, line + 1, column, ys[line + 1] - ys[line]))
                if line > 0 and free4_edge[line - 1][column]:
                    moves.append((4, line - 1, column, ys[line] - ys[line - 1]))
                if self.usable3(net, line, column):
                    moves.append((3, line, column, via_cost))
            for next_layer, next_line, next_column, step in moves:
                next_state = (next_layer, next_line, next_column)
                if next_state in forbidden:
                    continue
                new_cost = cost + step
                if new_cost >= best.get(next_state, 1 << 62):
                    continue
                if next_layer == layer:
                    if next_layer == 3:
                        if not self.usable3(net, next_line, next_column):
                            continue
                    elif not self.usable4(net, next_line, next_column):
                        continue
                best[next_state] = new_cost
                parent[next_state] = state
                heapq.heappush(heap, (new_cost + estimate(next_line, next_column), -new_cost, next_state, False))
        return None, expanded

    def route(self):
        design = self.design
        names = list(design.nets)
        self.terminals_all = []
        pins = []
        for net_id, name in enumerate(names):
            data = design.nets[name]
            items = []
            if data["port"]:
                port_name, layer, rect = data["port"]
                x = (rect[0] + rect[2]) // 2
                line = self.line_index(self.port_lines[name])
                items.append({"kind": "port", "net": net_id, "x": x, "y": int(self.ys[line]), "line": line,
                              "rect": rect, "name": port_name, "gate": 0.0})
            for (inst, mterm), pin in data["pins"].items():
                sites, line_y = self.pin_sites(pin)
                if not sites:
                    # the net is left to the router
                    self.unsited.add(net_id)
                    centre = self.offset2 + round(((pin["bbox"][0] + pin["bbox"][2]) // 2 - self.offset2) / self.pitch2) * self.pitch2
                    sites = [(centre, line_y, centre, "li1")]
                gate = self.gate_area.get((pin["master"], mterm), 0.0)
                item = {"kind": pin["role"], "sites": sites, "y": line_y, "net": net_id,
                        "crossing": pin.get("crossing", set()), "row": pin["bbox"][1], "bbox": pin["bbox"],
                        "line": self.line_index(line_y), "inst": inst, "mterm": mterm,
                        "master": pin["master"], "gate": gate}
                items.append(item)
                pins.append(item)
            drivers = [item for item in items if item["kind"] in ("driver", "port")]
            if len(drivers) != 1:
                raise SystemExit(f"trunk route: net {name} has {len(drivers)} drivers")
            self.terminals_all.append(items)
        self.place_stacks(pins)
        self.reserve_pins()

        # nets that failed go first in the next pass
        first = []
        for attempt in range(self.args.passes):
            self.routes = {}
            for grid in (self.owner3, self.owner4, self.claim3, self.claim4):
                for row in grid:
                    row[:] = [-1] * self.nx
            failed = []
            rest = sorted((n for n in range(len(names)) if n not in first),
                          key=lambda n: -self.span(self.terminals_all[n]))
            for net_id in first + rest:
                if not self.route_net(net_id, names[net_id]):
                    failed.append(net_id)
            print(f"trunk route: pass {attempt + 1}: {len(failed)} nets failed", file=sys.stderr)
            if not failed:
                break
            first = failed + [n for n in first if n not in failed]
        return [names[n] for n in failed]

    def span(self, items):
        xs = [item["x"] for item in items]
        ys = [item["y"] for item in items]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def stub_limit(self, gate):
        # met3 side area that the load's gates alone may see
        units = self.design.units
        limit = self.args.antenna_margin * self.side_ratio * gate / (2 * self.thickness) - self.width / units
        return max(0, round(limit * units))

    def route_net(self, net_id, name):
        items = self.terminals_all[net_id]
        if net_id in self.unsited:
            self.routes[name] = {"items": items, "edges": set(), "net_id": net_id}
            return False
        driver = [item for item in items if item["kind"] in ("driver", "port")][0]
        loads = [item for item in items if item is not driver]
        xs, ys = self.x_list, self.y_list
        edges = set()

        def node(layer, line, column):
            return (layer, xs[column], ys[line])

        def add(a, b):
            if a != b:
                edges.add((min(a, b), max(a, b)))

        def own(state):
            layer, line, column = state
            if (self.owner3 if layer == 3 else self.owner4)[line][column] != net_id:
                self.take(layer, line, column, net_id)

        def run(line, start, end, piece):
            # met3 along a line between two columns
            step = 1 if end >= start else -1
            own((3, line, start))
            piece.add((3, line, start))
            while start != end:
                add(node(3, line, start), node(3, line, start + step))
                start += step
                own((3, line, start))
                piece.add((3, line, start))

        # the driver's stack and the met3 it reaches along its line
        if driver["kind"] == "port":
            home = None
            columns = []
            line = driver["line"]
            # the port's met4 comes down onto its own line
            # one column further than the nearest, so that no via3 stands beside the port's
            left = int(numpy.searchsorted(self.xs, driver["x"])) - 1
            for column in (left - 1, left + 2):
                if self.usable3(net_id, line, column):
                    columns.append(column)
            driver_piece = {(3, line, column): abs(xs[column] - driver["x"]) for column in columns}
        else:
            columns = self.stub_columns(net_id, driver, 1 << 40)
            driver_piece = {(3, driver["line"], column): abs(xs[column] - driver["x"]) for column in columns}
        if not driver_piece:
            print(f"trunk route: {name}: driver {driver.get('inst', driver.get('name'))} has no free met3",
                  file=sys.stderr)
            return False

        loads.sort(key=lambda item: abs(item["x"] - driver["x"]) + abs(item["y"] - driver["y"]))
        tree = set()
        # met3 joined to the driver's stack, and met3 that only loads' gates see;
        # a path never runs on through the second, so that it stays short
        drawn = set()
        stubs = {(3, load["line"], self.column_index(load["x"])) for load in loads}
        if driver["kind"] == "port":
            # the port's own met4 comes down here
            for column in range(len(xs)):
                if abs(xs[column] - driver["x"]) < self.apart:
                    stubs.add((4, driver["line"], column))
        # the tree grows to the nearest load each time, over all loads left
        ok = True
        remaining = list(loads)
        while remaining:
            plans = []
            for load in list(remaining):
                limit = self.stub_limit(load["gate"])
                line = load["line"]
                # the stub may end on the driver's met3, never on other met3 of the tree
                joinable = drawn | {state for state in driver_piece if state not in tree}
                columns = self.stub_columns(net_id, load, limit, {state for state in tree if state[0] == 3}, joinable)
                # a load on the driver's line joins the driver's met3 directly where it can
                direct = [column for column in columns if (3, line, column) in drawn
                          or ((3, line, column) in driver_piece and (3, line, column) not in tree)]
                if direct and driver["kind"] != "port":
                    column = min(direct, key=lambda column: abs(xs[column] - load["x"]))
                    if (3, line, column) not in drawn:
                        run(line, self.column_index(driver["x"]), column, drawn)
                        tree.update(drawn)
                    run(line, column, self.column_index(load["x"]), stubs)
                    remaining.remove(load)
                    continue
                access = [column for column in columns if self.usable4(net_id, line, column)]
                if not access:
                    print(f"trunk route: {name}: load {load['inst']}/{load['mterm']} has no free column "
                          f"within {limit / 1000:.1f} um", file=sys.stderr)
                    ok = False
                    remaining.remove(load)
                    continue
                plans.append((load, limit, columns, access))
            if not plans:
                break

            # a path reaches a load's met4 from above or below, never along the
            # load's met3, which would join the path's met3 to the load's gate
            targets = {}
            goals = []
            closed = set(stubs)
            for load, limit, columns, access in plans:
                for column in access:
                    state = (4, load["line"], column)
                    extra = abs(xs[column] - load["x"]) + self.via_cost
                    if state not in targets or targets[state][1] > extra:
                        targets[state] = (load, extra)
                closed.update((3, load["line"], column) for column in columns)
                goals.append((load["x"], load["y"]))
            start = {state: cost for state, cost in driver_piece.items() if state not in tree}
            for state in tree:
                start[state] = 0
            path, expanded = self.search(net_id, start, targets, goals, closed)
            if path is None:
                for load, limit, columns, access in plans:
                    print(f"trunk route: {name}: no path to {load['inst']}/{load['mterm']} after {expanded} states",
                          file=sys.stderr)
                ok = False
                break
            load = targets[path[-1]][0]
            line = load["line"]
            remaining.remove(load)
            first = path[0]
            if first not in tree and first in driver_piece:
                if driver["kind"] == "port":
                    add((3, driver["x"], driver["y"]), node(*first))
                    own(first)
                    drawn.add(first)
                else:
                    run(first[1], self.column_index(driver["x"]), first[2], drawn)
            for a, b in zip(path, path[1:]):
                add(node(*a), node(*b))
            for state in path:
                own(state)
                tree.add(state)
            end = path[-1]
            add(node(*end), node(3, end[1], end[2]))
            own((3, end[1], end[2]))
            run(line, end[2], self.column_index(load["x"]), stubs)
        self.routes[name] = {"items": items, "edges": edges if ok else set(), "net_id": net_id}
        if not ok:
            # a net that is not whole is left to the router, and frees what it held
            self.release(net_id)
        return ok


def spanning_edges(route):
    """The edges of a tree over the net's wiring, from the driver; where two
    paths closed a ring, the later edge is left out."""
    adjacent = collections.defaultdict(list)
    for a, b in sorted(route["edges"]):
        adjacent[a].append(b)
        adjacent[b].append(a)
    driver = [item for item in route["items"] if item["kind"] in ("driver", "port")][0]
    root = (3, driver["x"], driver["y"])
    kept = set()
    seen = {root}
    pending = collections.deque([root])
    while pending:
        node = pending.popleft()
        for other in adjacent[node]:
            if other in seen:
                continue
            seen.add(other)
            kept.add((min(node, other), max(node, other)))
            pending.append(other)
    if len(seen) < len(adjacent):
        raise SystemExit(f"trunk route: wiring of a net is not joined to its driver")
    return kept


def write_routes(router, path):
    with open(path, "w") as out:
        out.write("# generated by flow/trunk_route.py: clock trunk wiring in database units\n")
        for name, route in router.routes.items():
            out.write(f"net {name}\n")
            for item in route["items"]:
                if item["kind"] == "port":
                    rect = item["rect"]
                    out.write(f"port {item['name']} {item['x']} {(rect[1] + rect[3]) // 2} {item['y']}\n")
                else:
                    out.write(f"stack {item['kind']} {item['inst']} {item['mterm']} "
                              f"{item['contact_x']} {item['x']} {item['stack_y']} {item['y']} {item['base']}\n")
            edges = spanning_edges(route) if route["edges"] else set()
            for (layer_a, xa, ya), (layer_b, xb, yb) in sorted(edges):
                out.write(f"edge {layer_a} {xa} {ya} {layer_b} {xb} {yb}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("output")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--via-cost", type=float, default=4.0)
    parser.add_argument("--port-line", type=float, default=1.5)
    parser.add_argument("--antenna-margin", type=float, default=0.7)
    parser.add_argument("--max-expand", type=int, default=3000000)
    parser.add_argument("--passes", type=int, default=4)
    parser.add_argument("--cluster-gap", type=int, default=4000)
    parser.add_argument("--moves")
    args = parser.parse_args()

    tech = parse_tech(args.tech_lef)
    gate = parse_lef_antenna(args.cell_lef)
    design = Design(args.dump)
    router = Router(design, gate, tech, args)
    failed = router.route()
    for a, b in router.conflicts:
        print(f"trunk route: stacks closer than {router.apart / 1000:.2f} um: "
              f"{a.get('inst')}/{a.get('mterm')} and {b.get('inst')}/{b.get('mterm')}", file=sys.stderr)
    print(f"trunk route: {len(design.nets)} nets, {router.nx} x {router.ny} nodes, "
          f"{len(router.conflicts)} stack conflicts, {len(failed)} nets failed")
    write_routes(router, args.output)
    if args.moves:
        with open(args.moves, "w") as out:
            out.write("# generated by flow/trunk_route.py: cells to shift along their rows, in database units\n")
            for inst, shift in router.moves:
                out.write(f"move {inst} {shift if shift is not None else 'none'}\n")
            for inst, xl, yl, xh, yh in router.clearances:
                out.write(f"clear {inst} {xl} {yl} {xh} {yh}\n")
    for inst, shift in router.moves:
        print(f"trunk route: move {inst} by {shift if shift is not None else 'none found'}")
    for inst, xl, yl, xh, yh in router.clearances:
        print(f"trunk route: clear {xl / 1000:.2f} to {xh / 1000:.2f} um beside {inst}")
    return 1 if failed or router.conflicts else 0


if __name__ == "__main__":
    sys.exit(main())
