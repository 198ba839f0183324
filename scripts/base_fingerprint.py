#!/usr/bin/env python3
import argparse
import collections
import hashlib
import sys

# row digests are cut to this many hex digits to keep the file small
ROW_DIGEST_DIGITS = 16
SHOWN_LINES = 20


class Unreadable(Exception):
    pass


def statements(path):
    with open(path) as stream:
        tokens = []
        for line in stream:
            if line.startswith("#"):
                continue

            # section ends carry no semicolon
            words = line.split()
            if words[:1] == ["END"] and not tokens:
                yield words
                if words[1:2] == ["COMPONENTS"]:
                    return
                continue
            for token in words:
                if token == ";":
                    yield tokens
                    tokens = []
                else:
                    tokens.append(token)
    raise Unreadable(f"{path}: no END COMPONENTS")


def component(tokens):
    name, master = tokens[1], tokens[2]
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise Unreadable(f"component {name}: bad placement {' '.join(tokens[index:index + 6])}")
            return name, master, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
        if token == "UNPLACED" and tokens[index - 1] == "+":
            return name, master, None, None, "unplaced"
    raise Unreadable(f"component {name}: no placement")


def read_def(path):
    layout = {"design": None, "units": None, "die": None, "rows": [], "instances": []}
    declared = None
    in_components = False
    for tokens in statements(path):
        if not tokens:
            continue
        keyword = tokens[0]
        if in_components:
            if keyword == "-":
                layout["instances"].append(component(tokens))
            elif tokens[:2] != ["END", "COMPONENTS"]:
                raise Unreadable(f"unparsed component statement: {' '.join(tokens[:8])}")
        elif keyword == "DESIGN":
            layout["design"] = tokens[1]
        elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout["units"] = int(tokens[3])
        elif keyword == "DIEAREA":
            layout["die"] = " ".join(token for token in tokens[1:] if token not in ("(", ")"))
        elif keyword == "ROW":
            name, site, x, y, orient = tokens[1:6]
            count_x = count_y = 1
            step_x = step_y = 0
            if len(tokens) > 6:
                if tokens[6] != "DO" or tokens[8] != "BY":
                    raise Unreadable(f"row {name}: unparsed {' '.join(tokens)}")
                count_x, count_y = int(tokens[7]), int(tokens[9])
                if len(tokens) > 10 and tokens[10] == "STEP":
                    step_x, step_y = int(tokens[11]), int(tokens[12])
            layout["rows"].append((name, site, int(x), int(y), orient, count_x, count_y, step_x, step_y))
        elif keyword == "COMPONENTS":
            declared = int(tokens[1])
            in_components = True
    for key in ("design", "units", "die"):
        if layout[key] is None:
            raise Unreadable(f"{path}: no {key.upper()} statement")
    if declared is None:
        raise Unreadable(f"{path}: no COMPONENTS section")
    if declared != len(layout["instances"]):
        raise Unreadable(f"{path}: COMPONENTS declares {declared}, found {len(layout['instances'])}")
    return layout


def span(start, count, step):
    return (start, start + (count - 1) * step + max(step, 1) - 1) if count > 1 else (start, start)


def fingerprint(layout):
    rows = sorted(layout["rows"], key=lambda row: (row[3], row[2], row[0]))
    names = [row[0] for row in rows]
    if len(set(names)) != len(names):
        raise Unreadable("duplicate row names")

    # rows by y, and rows stacked in y tried for every instance
    by_y = collections.defaultdict(list)
    stacked = []
    for row in rows:
        name, site, x, y, orient, count_x, count_y, step_x, step_y = row
        reach = (span(x, count_x, step_x if count_x > 1 else 0), span(y, count_y, step_y), name)
        if count_y > 1:
            stacked.append(reach)
        else:
            by_y[y].append(reach)

    members = {name: [] for name in names}
    outside = []
    masters = collections.Counter()
    for name, master, x, y, orient in layout["instances"]:
        masters[master] += 1
        line = f"{name} {master} {x} {y} {orient}" if x is not None else f"{name} {master} - - unplaced"
        home = None
        if x is not None:
            for (x_low, x_high), (y_low, y_high), row in by_y.get(y, []) + stacked:
                if x_low <= x <= x_high and y_low <= y <= y_high:
                    home = row
                    break
        (members[home] if home else outside).append(line)

    overall = hashlib.sha256()
    for line in (f"design {layout['design']}", f"units {layout['units']}", f"die {layout['die']}"):
        overall.update(line.encode() + b"\n")
    row_definitions = hashlib.sha256()
    row_lines = {}
    for row in rows:
        definition = "row " + " ".join(str(field) for field in row)
        row_definitions.update(definition.encode() + b"\n")
        digest = hashlib.sha256(definition.encode() + b"\n")
        overall.update(definition.encode() + b"\n")
        for line in sorted(members[row[0]]):
            digest.update(line.encode() + b"\n")
            overall.update(line.encode() + b"\n")
        row_lines[row[0]] = (len(members[row[0]]), digest.hexdigest()[:ROW_DIGEST_DIGITS])
    outside.sort()
    macros = hashlib.sha256()
    for line in outside:
        macros.update(line.encode() + b"\n")
        overall.update(b"macro " + line.encode() + b"\n")

    return {
        "design": layout["design"],
        "units": str(layout["units"]),
        "die": layout["die"],
        "instances": len(layout["instances"]),
        "rows": (len(rows), row_definitions.hexdigest()),
        "macros": (len(outside), macros.hexdigest()),
        "overall": overall.hexdigest(),
        "macro_lines": outside,
        "masters": dict(masters),
        "row_lines": row_lines,
        "row_order": names,
        "members": members,
    }


def render(summary, source, threads=None):
    lines = [
        f"# base-layer fingerprint of {summary['design']}, read from {source}",
        "# generated by scripts/base_fingerprint.py (make base-fingerprint), not edited by hand",
        f"design {summary['design']}",
        f"units {summary['units']}",
        f"die {summary['die']}",
        f"instances {summary['instances']}",
    ]
    if threads is not None:
        lines.append(f"threads {threads}")
    lines += [
        "rows {} {}".format(*summary["rows"]),
        "macros {} {}".format(*summary["macros"]),
        f"overall {summary['overall']}",
    ]
    lines += [f"macro {line}" for line in summary["macro_lines"]]
    lines += [f"master {master} {count}" for master, count in sorted(summary["masters"].items())]
    lines += ["row {} {} {}".format(name, *summary["row_lines"][name]) for name in summary["row_order"]]
    return "\n".join(lines) + "\n"


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    summary = {"masters": {}, "row_lines": {}, "row_order": [], "macro_lines": []}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        keyword = fields[0]
        if keyword in ("design", "units", "overall") and len(fields) == 2:
            summary[keyword] = fields[1]
        elif keyword == "die" and len(fields) >= 5:
            summary["die"] = " ".join(fields[1:])
        elif keyword in ("instances", "threads") and len(fields) == 2 and fields[1].isdigit():
            summary[keyword] = int(fields[1])
        elif keyword in ("rows", "macros") and len(fields) == 3 and fields[1].isdigit():
            summary[keyword] = (int(fields[1]), fields[2])
        elif keyword == "macro" and len(fields) == 6:
            summary["macro_lines"].append(" ".join(fields[1:]))
        elif keyword == "master" and len(fields) == 3 and fields[2].isdigit():
            summary["masters"][fields[1]] = int(fields[2])
        elif keyword == "row" and len(fields) == 4 and fields[2].isdigit():
            summary["row_lines"][fields[1]] = (int(fields[2]), fields[3])
            summary["row_order"].append(fields[1])
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    for key in ("design", "units", "die", "instances", "rows", "macros", "overall"):
        if key not in summary:
            raise Unreadable(f"{path}: no {key} line")

    # a truncated or hand-edited file does not add up
    placed = sum(count for count, _ in summary["row_lines"].values()) + summary["macros"][0]
    if sum(summary["masters"].values()) != summary["instances"] or placed != summary["instances"]:
        raise Unreadable(f"{path}: counts of masters and rows do not add up to {summary['instances']} instances")
    if len(summary["row_lines"]) != summary["rows"][0] or len(summary["macro_lines"]) != summary["macros"][0]:
        raise Unreadable(f"{path}: row or macro lines do not match their counts")
    return summary


def show(before, after, where):
    for side, lines in (("committed", set(before) - set(after)), ("current", set(after) - set(before))):
        for line in sorted(lines)[:SHOWN_LINES]:
            print(f"      {where}{side}: {line}")
        if len(lines) > SHOWN_LINES:
            print(f"      {where}{side}: {len(lines) - SHOWN_LINES} more")


def compare(current, reference, committed_members):
    differences = []

    def differ(text):
        differences.append(text)
        print(f"FAIL  {text}")

    for key in ("design", "units", "die", "instances"):
        if str(current[key]) != str(reference[key]):
            differ(f"{key}: committed {reference[key]}, current {current[key]}")
    if current["rows"] != reference["rows"]:
        differ("row definitions: committed {} rows {}, current {} rows {}".format(*reference["rows"], *current["rows"]))

    for row in reference["row_order"]:
        if row not in current["row_lines"]:
            differ(f"row {row}: only in the committed fingerprint")
        elif current["row_lines"][row] != reference["row_lines"][row]:
            (count_before, before), (count_after, after) = reference["row_lines"][row], current["row_lines"][row]
            differ(f"row {row}: committed {count_before} instances {before}, current {count_after} instances {after}")
            if committed_members is not None:
                show(committed_members[row], current["members"][row], "")
    for row in current["row_order"]:
        if row not in reference["row_lines"]:
            differ(f"row {row}: only in the current build")

    for master in sorted(set(current["masters"]) | set(reference["masters"])):
        before, after = reference["masters"].get(master, 0), current["masters"].get(master, 0)
        if before != after:
            differ(f"master {master}: committed {before}, current {after}")

    if current["macros"] != reference["macros"]:
        differ("macros and other instances outside the rows: committed {} {}, current {} {}".format(
            *reference["macros"], *current["macros"]))
        show(reference["macro_lines"], current["macro_lines"], "outside the rows, ")

    if current["overall"] != reference["overall"]:
        differ(f"overall: committed {reference['overall']}, current {current['overall']}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="fingerprint of the base layers of a placed or routed DEF")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the fingerprint of a DEF")
    write.add_argument("layout")
    write.add_argument("output")
    write.add_argument("--threads", type=int, help="thread count of the base build, recorded for its rebuild")
    check = commands.add_parser("check", help="compare a DEF with a committed fingerprint")
    check.add_argument("layout")
    check.add_argument("reference")
    check.add_argument("--output", help="also write the current fingerprint here")
    check.add_argument("--reference-layout", help="DEF of the committed fingerprint, to name changed instances")
    arguments = parser.parse_args()

    try:
        current = fingerprint(read_def(arguments.layout))
        text = render(current, arguments.layout, getattr(arguments, "threads", None))
        if arguments.command == "write" or arguments.output:
            with open(arguments.output, "w") as stream:
                stream.write(text)
        if arguments.command == "write":
            print(f"base fingerprint: {current['instances']} instances, {current['rows'][0]} rows, "
                  f"{current['macros'][0]} macros, overall {current['overall'][:16]}, {len(text)} bytes")
            return 0
        reference = parse(arguments.reference)

        # the reference layout names instances only when it is the committed one
        committed_members = None
        if arguments.reference_layout:
            committed = fingerprint(read_def(arguments.reference_layout))
            if committed["overall"] == reference["overall"]:
                committed_members = committed["members"]
            else:
                print(f"note  {arguments.reference_layout} is not the layout of {arguments.reference}, so no instance is named")
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL  base fingerprint: {error}")
        return 2

    differences = compare(current, reference, committed_members)
    if differences:
        print(f"base fingerprint: FAIL, {len(differences)} differences from {arguments.reference}")
        return 1
    print(f"base fingerprint: pass, {current['instances']} instances in {current['rows'][0]} rows "
          f"and {current['macros'][0]} macros equal {arguments.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
