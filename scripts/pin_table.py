#!/usr/bin/env python3
import argparse
import hashlib
import sys

SUPPLY_USES = ("POWER", "GROUND")
MACRO_PREFIX = "sky130_sram_"


class Unreadable(Exception):
    pass


def statements(path):
    with open(path) as stream:
        tokens = []
        for line in stream:
            if line.startswith("#"):
                continue
            words = line.split()
            if words[:1] == ["END"] and not tokens:
                yield words
                if words[1:2] == ["PINS"]:
                    return
                continue
            for token in words:
                if token == ";":
                    yield tokens
                    tokens = []
                else:
                    tokens.append(token)
    raise Unreadable(f"{path}: no END PINS")


def pin_entry(tokens):
    name = tokens[1]
    fields = {"name": name, "direction": None, "use": "SIGNAL", "shapes": [], "place": None}
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "DIRECTION":
            fields["direction"] = tokens[index + 1]
        elif token == "USE":
            fields["use"] = tokens[index + 1]
        elif token == "LAYER":
            layer = tokens[index + 1]
            numbers = [tokens[index + 3], tokens[index + 4], tokens[index + 7], tokens[index + 8]]
            if tokens[index + 2] != "(" or tokens[index + 6] != "(":
                raise Unreadable(f"pin {name}: shape other than one rectangle")
            fields["shapes"].append((layer, *map(int, numbers)))
        elif token in ("PLACED", "FIXED") and tokens[index - 1] == "+":
            fields["place"] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5], token)
        index += 1
    return fields


def read_pins(path):
    layout = {"design": None, "units": None, "die": None, "pins": [], "macros": {}}
    in_pins = False
    in_components = False
    for tokens in statements(path):
        if not tokens:
            continue
        keyword = tokens[0]
        if in_components:
            if keyword == "-" and tokens[2].startswith(MACRO_PREFIX):
                for index, token in enumerate(tokens):
                    if token in ("PLACED", "FIXED") and tokens[index - 1] == "+":
                        layout["macros"][tokens[1]] = (tokens[2], int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            elif keyword == "END":
                in_components = False
            continue
        if in_pins:
            if keyword == "-":
                layout["pins"].append(pin_entry(tokens))
            elif keyword == "END":
                break
            continue
        if keyword == "DESIGN":
            layout["design"] = tokens[1]
        elif keyword == "UNITS":
            layout["units"] = int(tokens[3])
        elif keyword == "DIEAREA":
            layout["die"] = tuple(int(value) for value in tokens if value.lstrip("-").isdigit())
        elif keyword == "COMPONENTS":
            in_components = True
        elif keyword == "PINS":
            in_pins = True
    if layout["units"] is None or layout["die"] is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA ahead of PINS")
    return layout


def signal_rectangles(layout):
    table = {}
    for pin in layout["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        if pin["place"] is None or len(pin["shapes"]) != 1:
            raise Unreadable(f"pin {pin['name']}: not placed with exactly one shape")
        x, y, orient, _ = pin["place"]
        if orient != "N":
            raise Unreadable(f"pin {pin['name']}: orientation {orient}")
        layer, x_low, y_low, x_high, y_high = pin["shapes"][0]
        table[pin["name"]] = (pin["direction"], layer, x + x_low, y + y_low, x + x_high, y + y_high)
    return table


def read_table(path):
    table = {}
    header = {"macros": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                continue
            if words[0] in ("design", "units", "die", "core"):
                header[words[0]] = words[1:]
                continue
            if words[0] == "macro" and len(words) == 6:
                header["macros"][words[1]] = (words[2], int(words[3]), int(words[4]), words[5])
                continue
            if words[0] != "pin" or len(words) != 8:
                raise Unreadable(f"{path}:{number}: unreadable line: {line.strip()}")
            table[words[1]] = (words[2], words[3], *map(int, words[4:8]))
    for key in ("design", "units", "die", "core"):
        if key not in header:
            raise Unreadable(f"{path}: no {key} line")
    if not table or not header["macros"]:
        raise Unreadable(f"{path}: no pins or no macros")
    return header, table


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def core_of_rows(path, units):
    x_low = y_low = None
    x_high = y_high = None
    sites = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("SITE") or line.startswith("COMPONENTS"):
                break
            words = line.split()
            if words[:1] != ["ROW"]:
                continue
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            width = count * step
            x_low = x if x_low is None else min(x_low, x)
            y_low = y if y_low is None else min(y_low, y)
            x_high = x + width if x_high is None else max(x_high, x + width)
            sites[y] = 1
            y_high = y if y_high is None else max(y_high, y)
    if x_low is None:
        raise Unreadable(f"{path}: no rows")
    row_height = sorted(sites)[1] - sorted(sites)[0]
    return (x_low, y_low, x_high, y_high + row_height)


def write(arguments):
    layout = read_pins(arguments.layout)
    table = signal_rectangles(layout)
    core = core_of_rows(arguments.layout, layout["units"])
    with open(arguments.table, "w") as stream:
        stream.write("# die, core, macros and signal pins of the released layout; a pin is its name, direction, layer,\n")
        stream.write("# lower left and upper right corner\n")
        stream.write(f"# generated by scripts/pin_table.py write from a DEF of sha256 {sha256(arguments.layout)[:16]}")
        if arguments.threads:
            stream.write(f", built at {arguments.threads} threads")
        stream.write(", not edited by hand\n")
        stream.write(f"design {layout['design']}\n")
        stream.write(f"units {layout['units']}\n")
        stream.write("die {} {} {} {}\n".format(*layout["die"]))
        stream.write("core {} {} {} {}\n".format(*core))
        for name in sorted(layout["macros"]):
            stream.write("macro {} {} {} {} {}\n".format(name, *layout["macros"][name]))
        for name in sorted(table):
            direction, layer, x_low, y_low, x_high, y_high = table[name]
            stream.write(f"pin {name} {direction} {layer} {x_low} {y_low} {x_high} {y_high}\n")
    print(f"pin table: {len(table)} signal pins written to {arguments.table}")
    return 0


def compare(arguments):
    header, table = read_table(arguments.table)
    layout = read_pins(arguments.layout)
    found = signal_rectangles(layout)
    core = core_of_rows(arguments.layout, layout["units"])
    differences = []
    if str(layout["units"]) != header["units"][0]:
        differences.append(f"units {layout['units']}, table {header['units'][0]}")
    if list(map(str, layout["die"])) != header["die"]:
        differences.append(f"die {' '.join(map(str, layout['die']))}, table {' '.join(header['die'])}")
    if list(map(str, core)) != header["core"]:
        differences.append(f"core {' '.join(map(str, core))}, table {' '.join(header['core'])}")
    for name in sorted(set(header["macros"]) | set(layout["macros"])):
        if header["macros"].get(name) != layout["macros"].get(name):
            differences.append(f"macro {name}: layout {layout['macros'].get(name)}, table {header['macros'].get(name)}")
    for name in sorted(set(table) | set(found)):
        if name not in found:
            differences.append(f"{name}: in the table, not in the layout")
        elif name not in table:
            differences.append(f"{name}: in the layout, not in the table")
        elif found[name] != table[name]:
            differences.append(f"{name}: layout {' '.join(map(str, found[name]))}, table {' '.join(map(str, table[name]))}")
    for line in differences[:20]:
        print(f"  {line}")
    if differences:
        print(f"pin table: FAIL, {len(differences)} differences between {arguments.layout} and {arguments.table}")
        return 1
    print(f"pin table: pass, die, core, {len(header['macros'])} macros and {len(table)} signal pins of {arguments.layout} equal {arguments.table}")
    return 0


def start_def(arguments):
    header, table = read_table(arguments.table)
    x_low, y_low, x_high, y_high = map(int, header["core"])
    site_width, row_height = arguments.site_width, arguments.row_height
    if (x_high - x_low) % site_width or (y_high - y_low) % row_height:
        raise Unreadable("core is not a whole number of sites and rows")
    with open(arguments.output, "w") as stream:
        stream.write("# die, rows, macros and signal pins of the pin table, written by scripts/pin_table.py start-def\n")
        stream.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        stream.write(f"DESIGN {header['design'][0]} ;\n")
        stream.write(f"UNITS DISTANCE MICRONS {header['units'][0]} ;\n")
        stream.write("DIEAREA ( {} {} ) ( {} {} ) ;\n".format(*header["die"]))
        sites = (x_high - x_low) // site_width
        for index in range((y_high - y_low) // row_height):
            orient = "N" if index % 2 == 0 else "FS"
            stream.write(f"ROW ROW_{index} {arguments.site} {x_low} {y_low + index * row_height} {orient} "
                         f"DO {sites} BY 1 STEP {site_width} 0 ;\n")
        stream.write(f"COMPONENTS {len(header['macros'])} ;\n")
        for name in sorted(header["macros"]):
            master, x, y, orient = header["macros"][name]
            stream.write(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;\n")
        stream.write(f"END COMPONENTS\nPINS {len(table)} ;\n")
        for name in sorted(table):
            direction, layer, x_left, y_bottom, x_right, y_top = table[name]
            stream.write(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n")
            stream.write(f"      + PORT\n        + LAYER {layer} ( 0 0 ) ( {x_right - x_left} {y_top - y_bottom} )\n")
            stream.write(f"        + FIXED ( {x_left} {y_bottom} ) N ;\n")
        stream.write(f"END PINS\nNETS {len(table)} ;\n")
        for name in sorted(table):
            stream.write(f"    - {name} ( PIN {name} ) ;\n")
        stream.write("END NETS\nEND DESIGN\n")
    print(f"pin table: start DEF with {len(table)} signal pins written to {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="signal pin table of a released layout")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("layout")
    writer.add_argument("table")
    writer.add_argument("--threads", type=int)
    checker = commands.add_parser("compare")
    checker.add_argument("table")
    checker.add_argument("layout")
    starter = commands.add_parser("start-def")
    starter.add_argument("table")
    starter.add_argument("output")
    starter.add_argument("--site", default="unithd")
    starter.add_argument("--site-width", type=int, default=460)
    starter.add_argument("--row-height", type=int, default=2720)
    arguments = parser.parse_args()
    try:
        return {"write": write, "compare": compare, "start-def": start_def}[arguments.command](arguments)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"pin table: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
