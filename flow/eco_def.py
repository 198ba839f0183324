#!/usr/bin/env python3

import argparse
import hashlib
import json
import math
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS", "GROUPS", "PROPERTYDEFINITIONS")
SIGNAL_LAYERS = ("li1", "met1", "met2", "met3", "met4")
FILL_LAYERS = ("met1", "met2", "met3", "met4")
ROUTING_ORDER = ("li1", "met1", "met2", "met3", "met4", "met5")
TRUNK_RULE = "clock_trunk"


class DefError(Exception):
    pass


# DEF as a list of lines with its sections located

class Def:
    def __init__(self, path):
        self.path = path
        with open(path, "r") as stream:
            self.lines = stream.read().split("\n")
        self.sections = {}
        name = None
        for index, line in enumerate(self.lines):
            if name is None:
                word = line.split(" ", 1)[0]
                if word in SECTIONS and (line.endswith(";") or word == "PROPERTYDEFINITIONS"):
                    name = word
                    start = index
            elif line == "END " + name:
                if name in self.sections:
                    raise DefError(f"{path}: section {name} twice")
                self.sections[name] = (start, index)
                name = None
        if name is not None:
            raise DefError(f"{path}: section {name} has no end")
        for needed in ("COMPONENTS", "SPECIALNETS", "NETS"):
            if needed not in self.sections:
                raise DefError(f"{path}: no {needed} section")

    def body(self, name):
        start, end = self.sections[name]
        return self.lines[start + 1:end]

    def entries(self, name):
        """Entries of a section as (name, lines), each ending with the line that ends in ';'."""
        result = []
        current = []
        for line in self.body(name):
            if not current and not line.startswith("    - "):
                raise DefError(f"{self.path}: {name}: unread line: {line[:80]}")
            current.append(line)
            if line.rstrip().endswith(";"):
                result.append((current[0][6:].split(" ", 1)[0], current))
                current = []
        if current:
            raise DefError(f"{self.path}: {name}: unterminated entry {current[0][:80]}")
        return result


def split_routing(lines):
    """Header lines (connections and attributes) and routing lines of a net entry."""
    for index, line in enumerate(lines):
        if line.lstrip().startswith("+ ROUTED") or line.lstrip().startswith("+ FIXED") \
                or line.lstrip().startswith("+ COVER"):
            return lines[:index], lines[index:]
        if " + ROUTED " in line:
            raise DefError(f"routing starts inside a header line: {line[:80]}")
    return lines, []


def net_rule(header):
    words = " ".join(header).split()
    if "NONDEFAULTRULE" in words:
        return words[words.index("NONDEFAULTRULE") + 1]
    return None


# technology: widths, via shapes, rules

class Tech:
    def __init__(self, lef_paths, design):
        self.width = {}
        self.vias = {}
        self.via_layers = {}
        for path in lef_paths:
            self._read_lef(path)
        for name in SIGNAL_LAYERS:
            if name not in self.width:
                raise DefError(f"no width for layer {name} in the LEF")
        self.rules = {}
        if "NONDEFAULTRULES" in design.sections:
            self._read_rules(design.body("NONDEFAULTRULES"))
        if "VIAS" in design.sections:
            self._read_def_vias(design.body("VIAS"))

    def _read_lef(self, path):
        with open(path) as stream:
            lines = stream.read().split("\n")
        layer = None
        via = None
        shape_layer = None
        for line in lines:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and layer is not None and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer is not None and words[0] == "WIDTH" and layer not in self.width:
                self.width[layer] = round(float(words[1]) * 1000)
            elif words[0] == "VIA" and len(words) >= 2 and layer is None:
                via = words[1]
                self.vias[via] = []
            elif via is not None and words[0] == "END":
                self.via_layers[via] = sorted({shape[0] for shape in self.vias[via]})
                via = None
            elif via is not None and words[0] == "LAYER":
                shape_layer = words[1]
            elif via is not None and words[0] == "RECT":
                xl, yl, xh, yh = (round(float(value) * 1000) for value in words[1:5])
                self.vias[via].append((shape_layer, xl, yl, xh, yh))

    def _read_rules(self, lines):
        rule = None
        for line in lines:
            words = line.split()
            if words[:1] == ["-"]:
                rule = words[1]
                self.rules[rule] = {}
            elif words[:2] == ["+", "LAYER"]:
                self.rules[rule][words[2]] = int(words[4])

    def _read_def_vias(self, lines):
        # generated vias serve the supply grid alone, so their layers are enough
        for line in lines:
            words = line.split()
            if words[:1] != ["-"]:
                continue
            name = words[1]
            self.vias[name] = []
            self.via_layers[name] = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4] if "LAYERS" in words else []

    def wire_width(self, layer, rule, taper):
        if rule and not taper and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        return self.width[layer]


# routing statements of a regular net

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def routing_statements(lines):
    """Statements of a net's routing, each as its words, without '+ ROUTED' or 'NEW'."""
    text = " ".join(line.strip() for line in lines)
    if text.endswith(";"):
        text = text[:-1]
    statements = []
    for part in re.split(r"\s(?=NEW\s)|^(?=\+ )", text):
        words = part.split()
        if not words:
            continue
        if words[0] == "NEW":
            words = words[1:]
        elif words[:2] == ["+", "ROUTED"]:
            words = words[2:]
        else:
            raise DefError(f"unread routing: {part[:80]}")
        statements.append(words)
    return statements


def statement_geometry(words, rule, tech, net):
    """Shapes of one routing statement: wires as (layer, xl, yl, xh, yh, length) and vias as (via, x, y)."""
    layer = words[0]
    index = 1
    taper = False
    if index < len(words) and words[index] == "TAPER":
        taper = True
        index += 1
    if layer not in tech.width:
        raise DefError(f"{net}: unknown layer {layer}")
    width = tech.wire_width(layer, rule, taper)
    half = width // 2
    rest = " ".join(words[index:])
    points = []
    x = y = None
    while True:
        match = POINT.match(rest)
        if not match:
            break
        px, py, extension = match.groups()
        if extension is not None:
            raise DefError(f"{net}: point extensions are not read: {rest[:60]}")
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
        rest = rest[match.end():].lstrip()
    if not points:
        raise DefError(f"{net}: statement without a point: {' '.join(words)[:80]}")
    wires = []
    vias = []
    if len(points) > 2:
        raise DefError(f"{net}: path of more than two points: {' '.join(words)[:80]}")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        if x1 != x2 and y1 != y2:
            raise DefError(f"{net}: diagonal wire: {' '.join(words)[:80]}")
        wires.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half,
                      abs(x2 - x1) + abs(y2 - y1)))
    x, y = points[-1]
    words = rest.split()
    while words:
        if words[0] == "RECT":
            if len(words) < 7 or words[1] != "(" or words[6] != ")":
                raise DefError(f"{net}: unread patch: {' '.join(words)[:60]}")
            dxl, dyl, dxh, dyh = (int(value) for value in words[2:6])
            wires.append((layer, x + dxl, y + dyl, x + dxh, y + dyh, 0))
            words = words[7:]
        elif words[0] in tech.vias:
            vias.append((words[0], x, y))
            # what follows a via lies on its other metal
            others = [name for name in tech.via_layers[words[0]] if name in ROUTING_ORDER and name != layer]
            if len(others) != 1:
                raise DefError(f"{net}: via {words[0]} does not join {layer} to one other layer")
            layer = others[0]
            words = words[1:]
        else:
            raise DefError(f"{net}: unread routing word {words[0]}: {' '.join(words)[:60]}")
    return wires, vias


def net_geometry(lines, rule, tech, net):
    wires = []
    vias = []
    for words in routing_statements(lines):
        statement_wires, statement_vias = statement_geometry(words, rule, tech, net)
        wires += statement_wires
        vias += statement_vias
    return wires, vias


def via_shapes(via, tech):
    name, x, y = via
    return [(layer, x + xl, y + yl, x + xh, y + yh) for layer, xl, yl, xh, yh in tech.vias[name]]


# special wiring of a held net, shape for shape

def special_wire(layer, xl, yl, xh, yh):
    """One rectangle as special wire paths without end extension; an odd width is drawn as two."""
    if xh - xl >= yh - yl:
        width = yh - yl
        if width % 2:
            return special_wire(layer, xl, yl, xh, yh - 1) + special_wire(layer, xl, yl + 1, xh, yh)
        center = (yl + yh) // 2
        return [f"{layer} {width} ( {xl} {center} ) ( {xh} {center} )"]
    width = xh - xl
    if width % 2:
        return special_wire(layer, xl, yl, xh - 1, yh) + special_wire(layer, xl + 1, yl, xh, yh)
    center = (xl + xh) // 2
    return [f"{layer} {width} ( {center} {yl} ) ( {center} {yh} )"]


def special_entry(header, wires, vias, tech):
    words = " ".join(line.strip() for line in header).rstrip(";").split()
    kept = []
    index = 0
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] == "NONDEFAULTRULE":
            index += 3
            continue
        kept.append(words[index])
        index += 1
    paths = []
    for layer, xl, yl, xh, yh, _ in wires:
        if xh > xl and yh > yl:
            paths += special_wire(layer, xl, yl, xh, yh)
    for name, x, y in vias:
        bottom = next(layer for layer in ROUTING_ORDER if layer in tech.via_layers[name])
        paths.append(f"{bottom} 0 ( {x} {y} ) {name}")
    text = ["    " + " ".join(kept)]
    if paths:
        text.append("      + ROUTED " + paths[0])
        text += ["      NEW " + path for path in paths[1:]]
    text[-1] += " ;"
    return text


# nets and their checks

def read_net_list(path):
    with open(path) as stream:
        names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
    if not names:
        raise DefError(f"{path}: no nets listed")
    if len(set(names)) != len(names):
        raise DefError(f"{path}: a net is listed twice")
    return names


def def_name(name):
    """A net name as the DEF writes it, with the hierarchy's brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def listed_entries(design, names):
    entries = design.entries("NETS")
    index = {name: position for position, (name, _) in enumerate(entries)}
    listed = []
    for name in names:
        key = name if name in index else def_name(name)
        if key not in index:
            raise DefError(f"listed net {name} is not in {design.path}")
        listed.append(key)
    return entries, index, listed


def replace_section(lines, start, end, name, body):
    return lines[:start] + [f"{name} {sum(1 for line in body if line.startswith('    - '))} ;"] + body + lines[end:]


# hold: the routing session's DEF

def hold(args):
    design = Def(args.def_in)
    tech = Tech(args.lef, design)
    names = read_net_list(args.nets)
    entries, index, listed = listed_entries(design, names)
    listed_set = set(listed)

    trunk = []
    held = []
    routed_body = []
    for name, lines in entries:
        header, routing = split_routing(lines)
        rule = net_rule(header)
        if name in listed_set:
            if rule == TRUNK_RULE:
                raise DefError(f"listed net {name} is a clock trunk net; the trunk is drawn by its own stage and never rerouted")
            stripped = list(header)
            stripped[-1] = stripped[-1].rstrip().rstrip(";").rstrip() + " ;"
            routed_body += stripped
            continue
        wires, vias = net_geometry(routing, rule, tech, name) if routing else ([], [])
        held += special_entry(header, wires, vias, tech)
        if rule == TRUNK_RULE:
            trunk.append(name)

    lines = design.lines
    order = sorted(design.sections.items(), key=lambda item: -item[1][0])
    for name, (start, end) in order:
        if name == "NETS":
            lines = replace_section(lines, start, end, "NETS", routed_body)
        elif name == "SPECIALNETS":
            body = design.body("SPECIALNETS") + held
            lines = replace_section(lines, start, end, "SPECIALNETS", body)
        elif name == "FILLS":
            lines = lines[:start] + lines[end + 1:]
    with open(args.def_out, "w") as stream:
        stream.write("\n".join(lines))
    with open(args.trunk_out, "w") as stream:
        stream.write("".join(name + "\n" for name in trunk))
    print(f"eco hold: {len(listed)} nets to route, {len(entries) - len(listed)} nets held as special wiring, "
          f"{len(trunk)} of them clock trunk nets")


# splice: routed wiring into the input

class Buckets:
    def __init__(self, size):
        self.size = size
        self.cells = {}

    def add(self, rect, item):
        xl, yl, xh, yh = rect
        for i in range(xl // self.size, xh // self.size + 1):
            for j in range(yl // self.size, yh // self.size + 1):
                self.cells.setdefault((i, j), []).append(item)

    def near(self, rect):
        xl, yl, xh, yh = rect
        found = set()
        for i in range(xl // self.size, xh // self.size + 1):
            for j in range(yl // self.size, yh // self.size + 1):
                found.update(self.cells.get((i, j), ()))
        return found


def distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return math.hypot(dx, dy)


def read_fill_spacing(path):
    with open(path) as stream:
        config = json.load(stream)
    spacing = {}
    for layer in FILL_LAYERS:
        try:
            spacing[layer] = round(config["layers"][layer]["non-opc"]["space_to_non_fill"] * 1000)
        except KeyError:
            raise DefError(f"{path}: no space_to_non_fill for {layer}")
    return spacing


FILL_LINE = re.compile(r"^    - LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")


def splice(args):
    design = Def(args.def_in)
    routed = Def(args.routed)
    tech = Tech(args.lef, design)
    names = read_net_list(args.nets)
    entries, index, listed = listed_entries(design, names)
    routed_entries = dict(routed.entries("NETS"))

    # routed wiring under the input's own header lines
    report = []
    new_lines = {}
    shapes = []
    for name in listed:
        if name not in routed_entries:
            raise DefError(f"net {name} is missing from the routed DEF")
        header, _ = split_routing(entries[index[name]][1])
        routed_header, routing = split_routing(routed_entries[name])
        connections = sorted(re.findall(r"\( [^()]* \)", " ".join(header)))
        if connections != sorted(re.findall(r"\( [^()]* \)", " ".join(routed_header))):
            raise DefError(f"net {name}: the routing session changed its connections")
        if not routing:
            if len(connections) > 1:
                raise DefError(f"net {name} has no wiring after routing")
            # a net of one pin needs none, and any old wiring goes
            head = list(header)
            head[-1] = head[-1].rstrip().rstrip(";").rstrip() + " ;"
            new_lines[name] = head
            report.append((name, {}, 0))
            continue
        rule = net_rule(header)
        wires, vias = net_geometry(routing, rule, tech, name)
        lengths = {}
        for layer, xl, yl, xh, yh, length in wires:
            if layer not in SIGNAL_LAYERS:
                raise DefError(f"net {name}: wire on {layer}, outside met1 to met4")
            lengths[layer] = lengths.get(layer, 0) + length
            shapes.append((layer, xl, yl, xh, yh, name))
        for via in vias:
            if via[0] not in tech.via_layers or not tech.vias[via[0]]:
                raise DefError(f"net {name}: via {via[0]} is not a via of the technology LEF")
            for layer, xl, yl, xh, yh in via_shapes(via, tech):
                if layer in ("via4", "met5"):
                    raise DefError(f"net {name}: via {via[0]} reaches met5")
                shapes.append((layer, xl, yl, xh, yh, name))
        head = list(header)
        head[-1] = head[-1].rstrip().rstrip(";").rstrip()
        new_lines[name] = head + routing
        report.append((name, lengths, len(vias)))

    # fill within the fill's own keep-away from the new wiring
    spacing = read_fill_spacing(args.fill_config)
    buckets = {layer: Buckets(20000) for layer in FILL_LAYERS}
    for layer, xl, yl, xh, yh, name in shapes:
        if layer in buckets:
            grow = spacing[layer]
            buckets[layer].add((xl - grow, yl - grow, xh + grow, yh + grow), (xl, yl, xh, yh))
    removed = {layer: 0 for layer in FILL_LAYERS}
    fill_body = []
    if "FILLS" in design.sections:
        for line in design.body("FILLS"):
            match = FILL_LINE.match(line)
            if not match:
                raise DefError(f"FILLS: unread line: {line[:80]}")
            layer = match.group(1)
            if layer in buckets:
                rect = tuple(int(value) for value in match.groups()[1:])
                if any(distance(rect, shape) < spacing[layer] for shape in buckets[layer].near(rect)):
                    removed[layer] += 1
                    continue
            fill_body.append(line)

    # closest approach of the new wiring to the clock trunk on met3 and met4
    trunk = Buckets(20000)
    trunk_nets = 0
    for name, lines in entries:
        header, routing = split_routing(lines)
        if net_rule(header) != TRUNK_RULE or name in new_lines:
            continue
        trunk_nets += 1
        wires, vias = net_geometry(routing, TRUNK_RULE, tech, name)
        rects = [wire[:5] for wire in wires] + [shape for via in vias for shape in via_shapes(via, tech)]
        for layer, xl, yl, xh, yh in rects:
            if layer in ("met3", "met4"):
                trunk.add((xl, yl, xh, yh), (layer, xl, yl, xh, yh, name))
    closest = None
    for layer, xl, yl, xh, yh, name in shapes:
        if layer not in ("met3", "met4"):
            continue
        reach = 5000
        for other in trunk.near((xl - reach, yl - reach, xh + reach, yh + reach)):
            if other[0] != layer:
                continue
            gap = distance((xl, yl, xh, yh), other[1:5])
            if closest is None or gap < closest[0]:
                closest = (gap, name, other[5], layer)

    # the output: input lines with the listed nets' wiring and the fill replaced
    net_body = []
    for name, lines in entries:
        net_body += new_lines.get(name, lines)
    lines = design.lines
    for section, (start, end) in sorted(design.sections.items(), key=lambda item: -item[1][0]):
        if section == "NETS":
            lines = replace_section(lines, start, end, "NETS", net_body)
        elif section == "FILLS":
            lines = replace_section(lines, start, end, "FILLS", fill_body)
    with open(args.def_out, "w") as stream:
        stream.write("\n".join(lines))

    out = []
    out.append("Routed nets")
    out.append("")
    layers = ("li1", "met1", "met2", "met3", "met4")
    out.append(f"{'net':40} " + " ".join(f"{layer:>9}" for layer in layers) + f" {'total':>9} {'vias':>5}")
    total = {layer: 0 for layer in layers}
    for name, lengths, via_count in report:
        row = [lengths.get(layer, 0) / 1000 for layer in layers]
        for layer in layers:
            total[layer] += lengths.get(layer, 0)
        out.append(f"{name:40} " + " ".join(f"{value:9.2f}" for value in row) + f" {sum(row):9.2f} {via_count:5d}")
    out.append(f"{'all ' + str(len(report)) + ' nets':40} " + " ".join(f"{total[layer] / 1000:9.2f}" for layer in layers)
               + f" {sum(total.values()) / 1000:9.2f}")
    out.append("Wire length in um along the wires' centre lines.")
    out.append("")
    out.append("Clock trunk clearance")
    out.append("")
    if closest is None:
        out.append(f"No new met3 or met4 wire within 5 um of the {trunk_nets} trunk nets.")
    else:
        out.append(f"Closest new met3 or met4 wire to the {trunk_nets} trunk nets: {closest[0] / 1000:.3f} um "
                   f"({closest[1]} to {closest[2]} on {closest[3]}), rule {args.trunk_clearance:.2f} um.")
    out.append("")
    out.append("Metal fill")
    out.append("")
    out.append("Fill shapes within the fill's own keep-away from the new wiring are removed.")
    out.append("")
    out.append(f"{'layer':6} {'keep-away um':>12} {'removed':>8}")
    for layer in FILL_LAYERS:
        out.append(f"{layer:6} {spacing[layer] / 1000:12.2f} {removed[layer]:8d}")
    out.append(f"{'all':6} {'':12} {sum(removed.values()):8d}")
    out.append("")
    with open(args.report, "w") as stream:
        stream.write("\n".join(out))
    print(f"eco splice: {len(report)} nets spliced, {sum(removed.values())} fill shapes removed")
    if closest is not None and closest[0] < args.trunk_clearance * 1000:
        print(f"eco splice: {closest[1]} lies {closest[0] / 1000:.3f} um from trunk net {closest[2]} on {closest[3]}, "
              f"below {args.trunk_clearance:.2f} um", file=sys.stderr)
        return 1
    return 0


# compare: the output against its input outside the listed nets

def digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()[:16]


def compare(args):
    before = Def(args.def_in)
    after = Def(args.def_out)
    names = read_net_list(args.nets)
    entries_before, index, listed = listed_entries(before, names)
    listed_set = set(listed)
    faults = []
    rows = []

    # every line outside NETS and FILLS, in order
    def outside(design):
        skip = set()
        for name in ("NETS", "FILLS"):
            if name in design.sections:
                start, end = design.sections[name]
                skip.update(range(start, end + 1))
        return [line for number, line in enumerate(design.lines) if number not in skip]
    rest_before = outside(before)
    rest_after = outside(after)
    for name in sorted(before.sections):
        if name in ("NETS", "FILLS"):
            continue
        if name not in after.sections:
            faults.append(f"section {name} is missing from the output")
            continue
        same = before.body(name) == after.body(name)
        count = sum(1 for line in before.body(name) if line.startswith("    - "))
        rows.append((name, count, "identical" if same else "DIFFERS", digest(before.body(name))))
        if not same:
            faults.append(f"section {name} differs")
    if rest_before != rest_after:
        faults.append("lines outside the sections differ")
    rows.append(("all but NETS, FILLS", len(rest_before), "identical" if rest_before == rest_after else "DIFFERS",
                 digest(rest_before)))

    # met5 and via4 shapes of the supply nets, counted
    power = " ".join(before.body("SPECIALNETS"))
    met5 = len(re.findall(r"\bmet5\b", power))
    via4 = len(re.findall(r"\bvia5_6_\S+|\bM4M5_PR\S*", power))

    # nets: the same names in the same order, every unlisted one byte for byte
    entries_after = after.entries("NETS")
    if [name for name, _ in entries_before] != [name for name, _ in entries_after]:
        faults.append("the output's nets differ from the input's in name or order")
    held_same = 0
    held_before = []
    held_after = []
    for (name, lines_before), (_, lines_after) in zip(entries_before, entries_after):
        if name in listed_set:
            header_before, _ = split_routing(lines_before)
            header_after, routing = split_routing(lines_after)
            header_before = [line.rstrip().rstrip(";").rstrip() for line in header_before]
            if not routing:
                header_after = [line.rstrip().rstrip(";").rstrip() for line in header_after]
            if header_before != header_after:
                faults.append(f"routed net {name}: connections or attributes changed")
            if not routing and len(re.findall(r"\( [^()]* \)", " ".join(header_before))) > 1:
                faults.append(f"routed net {name} has no wiring in the output")
            words = " ".join(routing).split()
            for word in words:
                if word in ("met5", "via4") or word.startswith("M4M5") or word.startswith("via5_6"):
                    faults.append(f"routed net {name} uses {word}")
                    break
            continue
        held_before += lines_before
        held_after += lines_after
        if lines_before == lines_after:
            held_same += 1
        else:
            faults.append(f"held net {name}: wiring differs from the input")
    held_count = len(entries_before) - len(listed)
    rows.append(("held nets", held_count, f"{held_same} identical", digest(held_before)))

    # fill: the output's fill is the input's, in order, less the removed shapes
    fill_before = before.body("FILLS") if "FILLS" in before.sections else []
    fill_after = after.body("FILLS") if "FILLS" in after.sections else []
    position = 0
    kept = 0
    for line in fill_after:
        while position < len(fill_before) and fill_before[position] != line:
            position += 1
        if position == len(fill_before):
            faults.append(f"fill shape not in the input: {line.strip()[:80]}")
            break
        position += 1
        kept += 1
    remaining = set(fill_after)
    removed = [line for line in fill_before if line not in remaining]
    for line in removed:
        if " met5 " in line or " li1 " in line:
            faults.append(f"fill removed outside met1 to met4: {line.strip()}")
            break
    rows.append(("FILLS", len(fill_before), f"{kept} kept, {len(fill_before) - kept} removed", digest(fill_after)))

    out = ["Comparison with the input", ""]
    out.append(f"Input {before.path}, output {after.path}. Every part but the routed nets' wiring and the "
               "removed fill must be byte for byte the input's.")
    out.append("")
    out.append(f"{'part':20} {'entries':>8}  {'result':28} {'sha256 of input':16}")
    for name, count, result, value in rows:
        out.append(f"{name:20} {count:8d}  {result:28} {value}")
    out.append("")
    out.append(f"The supply nets hold {met5} met5 wires and {via4} via4 cuts, compared above with SPECIALNETS.")
    if faults:
        out.append("")
        out += ["FAIL " + fault for fault in faults[:50]]
        if len(faults) > 50:
            out.append(f"FAIL and {len(faults) - 50} more")
    else:
        out.append(f"Result: pass, {held_count} held nets and every other section identical.")
    out.append("")
    with open(args.report, "w") as stream:
        stream.write("\n".join(out))
    if faults:
        for fault in faults[:10]:
            print("eco compare: " + fault, file=sys.stderr)
        return 1
    print(f"eco compare: pass, {held_count} held nets identical")
    return 0


# shapes: the wiring of the listed nets as rectangles, for a picture

def shapes(args):
    design = Def(args.def_in)
    tech = Tech(args.lef, design)
    names = read_net_list(args.nets)
    entries, index, listed = listed_entries(design, names)
    count = 0
    with open(args.tcl_out, "w") as stream:
        stream.write("# generated by flow/eco_def.py: wire rectangles of the listed nets, in database units\n")
        for name in listed:
            header, routing = split_routing(entries[index[name]][1])
            if not routing:
                continue
            wires, vias = net_geometry(routing, net_rule(header), tech, name)
            for layer, xl, yl, xh, yh, length in wires:
                stream.write(f"lappend ::wire_shapes {{{xl} {yl} {xh} {yh}}}\n")
                count += 1
    print(f"eco shapes: {count} wire rectangles on {len(listed)} nets")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("hold")
    command.add_argument("--def-in", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--def-out", required=True)
    command.add_argument("--trunk-out", required=True)

    command = commands.add_parser("splice")
    command.add_argument("--def-in", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--fill-config", required=True)
    command.add_argument("--trunk-clearance", type=float, required=True)
    command.add_argument("--def-out", required=True)
    command.add_argument("--report", required=True)

    command = commands.add_parser("compare")
    command.add_argument("--def-in", required=True)
    command.add_argument("--def-out", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--report", required=True)

    command = commands.add_parser("shapes")
    command.add_argument("--def-in", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--tcl-out", required=True)

    args = parser.parse_args()
    try:
        return {"hold": hold, "splice": splice, "compare": compare, "shapes": shapes}[args.command](args)
    except DefError as error:
        print(f"eco {args.command}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
