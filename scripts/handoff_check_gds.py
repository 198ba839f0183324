import re
import sys

import klayout.db as db

# GDS layer of each routing layer; labels on datatype 5, pin shapes on 16
LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
LABEL, PIN = 5, 16

gds_file, lef_file, top_name = sys.argv[1:4]


def fail(message):
    print(f"FAIL  gds: {message}")
    sys.exit(1)


# pins of the abstract: name -> [(layer, box in database units)]
pins = {}
with open(lef_file) as text:
    lines = text.read().splitlines()
units = 1000
pin = None
layer = None
for line in lines:
    words = line.split()
    if not words:
        continue
    if words[0] == "DATABASE" and words[1] == "MICRONS":
        units = int(words[2].rstrip(";"))
    elif words[0] == "PIN":
        pin = words[1]
        pins[pin] = []
    elif words[0] == "END" and pin is not None and words[1:] == [pin]:
        pin = None
    elif pin is not None and words[0] == "LAYER":
        layer = words[1]
    elif pin is not None and words[0] == "RECT":
        x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
        pins[pin].append((layer, db.Box(x1, y1, x2, y2)))
if not pins:
    fail(f"{lef_file} has no pins")

layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"top cells {tops}, expected only {top_name}")
top = layout.top_cell()
scale = units * layout.dbu

# labels and pin shapes on every routing layer
labels = []
pin_shapes = {}
for name, number in LAYERS.items():
    index = layout.find_layer(number, LABEL)
    if index is not None:
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.append((text.string, name, db.Point(round(text.x * scale), round(text.y * scale))))
    index = layout.find_layer(number, PIN)
    pin_shapes[name] = db.Region(top.shapes(index)) if index is not None else db.Region()

misses = []
found = set()
for text, layer, point in labels:
    if text not in pins:
        misses.append(f"label {text} on {layer} names no pin of the abstract")
        continue
    inside = [box for pin_layer, box in pins[text] if pin_layer == layer and box.contains(point)]
    if not inside:
        misses.append(f"label {text} on {layer} at {point} lies on none of its abstract shapes")
        continue
    probe = db.Region(db.Box(point, point + db.Vector(1, 1)))
    if pin_shapes[layer].interacting(probe).is_empty():
        misses.append(f"label {text} on {layer} at {point} lies on no pin shape")
        continue
    found.add(text)
for name in sorted(set(pins) - found):
    misses.append(f"pin {name} of the abstract has no label on its shapes")

if misses:
    for miss in misses[:20]:
        print(miss)
    fail(f"{len(misses)} misses among {len(pins)} pins and {len(labels)} labels")
print(f"pass  gds: top cell {top_name}, {len(pins)} pins of the abstract, each labelled on its own pin shape")
