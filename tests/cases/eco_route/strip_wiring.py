#!/usr/bin/env python3
"""Copy of a routed DEF with the wiring of the listed nets removed."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
import eco_def


def main(def_in, nets, def_out):
    design = eco_def.Def(def_in)
    names = set(eco_def.read_net_list(nets))
    body = []
    stripped = 0
    for name, lines in design.entries("NETS"):
        if name in names:
            header, _ = eco_def.split_routing(lines)
            header = list(header)
            header[-1] = header[-1].rstrip().rstrip(";").rstrip() + " ;"
            body += header
            stripped += 1
        else:
            body += lines
    if stripped != len(names):
        sys.exit(f"strip wiring: {len(names) - stripped} listed nets are not in {def_in}")
    start, end = design.sections["NETS"]
    with open(def_out, "w") as stream:
        stream.write("\n".join(design.lines[:start + 1] + body + design.lines[end:]))
    print(f"strip wiring: {stripped} nets without wiring in {def_out}")


if __name__ == "__main__":
    main(*sys.argv[1:])
