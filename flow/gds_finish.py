import re
import sys

import klayout.db as db

# The merged GDS lacks two things that the decks read. Pin shapes of the top
# cell are drawn again on their layer's drawing datatype, and the metal fill
# of the layout database, which the merge leaves out, goes on the fill layers.
source, def_file, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

pins = 0
for layer_number in (67, 68, 69, 70, 71, 72):
    pin = layout.find_layer(layer_number, 16)
    if pin is None:
        continue
    drawing = layout.layer(layer_number, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        pins += 1

fill_layers = {"met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}
fill_pattern = re.compile(r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units = None
fills = 0
in_fills = False
with open(def_file) as text:
    for line in text:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("FILLS "):
            in_fills = True
        elif line.startswith("END FILLS"):
            break
        elif in_fills:
            match = fill_pattern.search(line)
            if match and match.group(1) in fill_layers:
                scale = 1.0 / units / layout.dbu
                x1, y1, x2, y2 = (round(int(value) * scale) for value in match.groups()[1:])
                top.shapes(layout.layer(*fill_layers[match.group(1)])).insert(db.Box(x1, y1, x2, y2))
                fills += 1

layout.write(target)
print(f"gds finish: {pins} pin shapes copied to the drawing datatype, {fills} fill shapes added")
