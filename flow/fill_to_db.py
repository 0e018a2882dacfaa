import os
import re
import sys
import time

import klayout.db as db

def_path = os.path.abspath(os.environ["FILL_DEF"])
gds_path = os.path.abspath(os.environ["FILL_GDS"])
target_path = os.path.abspath(os.environ["FILL_DEF_OUT"])
model = os.environ.get("FILL_MODEL", "grounded")
started = time.time()

# routing layer, GDS layer
METALS = [
    ("Metal1", 8),
    ("Metal2", 10),
    ("Metal3", 30),
    ("Metal4", 50),
    ("Metal5", 67),
    ("TopMetal1", 126),
    ("TopMetal2", 134),
]
FILLER = 22
FILL_NET = "metal_fill"

if model not in ("grounded", "floating"):
    sys.exit(f"FILL_MODEL is {model}, not grounded or floating")

# DESIGN
with open(def_path) as def_file:
    design = def_file.read()
header = {}
for key, pattern in (("design", r"^DESIGN (\S+) ;"), ("units", r"^UNITS DISTANCE MICRONS (\d+) ;"),
                     ("die", r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")):
    match = re.search(pattern, design, re.M)
    if not match:
        sys.exit(f"{def_path} has no {key} line")
    header[key] = match.groups()
if re.search(r"^FILLS ", design, re.M):
    sys.exit(f"{def_path} already holds fill")
if re.search(rf"^\s+- {FILL_NET} ", design, re.M):
    sys.exit(f"{def_path} already has a net {FILL_NET}")
die = db.Box(*[int(value) for value in header["die"]])

# FILL SHAPES
# Every filler shape of the GDS, wherever it sits in the hierarchy, in top-cell coordinates
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
if top.name != header["design"][0]:
    sys.exit(f"{gds_path} has top cell {top.name}, the DEF is of {header['design'][0]}")
if int(header["units"][0]) != round(1.0 / layout.dbu):
    sys.exit(f"{gds_path} has a database unit of {layout.dbu} um, the DEF {header['units'][0]} units per um")

boxes = {}
for name, number in METALS:
    boxes[name] = []
    index = layout.find_layer(number, FILLER)
    if index is None:
        continue
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        box = shape.bbox().transformed(iterator.trans())
        if not shape.is_box() or not die.contains(box.p1) or not die.contains(box.p2):
            sys.exit(f"{name} filler {box} is not a box inside the die {die}")
        boxes[name].append(box)
        iterator.next()
count = sum(len(layer_boxes) for layer_boxes in boxes.values())
if count == 0:
    sys.exit(f"{gds_path} holds no metal filler (datatype {FILLER})")
print(f"read {gds_path} in {time.time() - started:.1f} s")
for name, layer_boxes in boxes.items():
    print(f"{name}: {len(layer_boxes)} fill boxes")

# FILLED DEF
# Floating fill goes in as the DEF's own fill. Grounded fill is a ground net of fill wires, which the
# extractor takes as a neighbour of every signal wire, while it passes over fill of the first kind.
if model == "floating":
    lines = [f"FILLS {count} ;\n"]
    for name, layer_boxes in boxes.items():
        for box in layer_boxes:
            lines.append(f"    - LAYER {name} RECT ( {box.left} {box.bottom} ) ( {box.right} {box.top} ) ;\n")
    lines.append("END FILLS\n")
    anchor = "\nSPECIALNETS "
    insert = "".join(lines)
    design = design.replace(anchor, "\n" + insert + anchor.lstrip("\n"), 1)
else:
    lines = [f"    - {FILL_NET} + USE GROUND\n"]
    keyword = "+ ROUTED"
    for name, layer_boxes in boxes.items():
        for box in layer_boxes:
            if box.width() >= box.height():
                width, middle = box.height(), box.center().y
                if (box.bottom + box.top) % 2:
                    sys.exit(f"{name} filler {box} has no centre line on the grid")
                points = f"( {box.left} {middle} ) ( {box.right} {middle} )"
            else:
                width, middle = box.width(), box.center().x
                if (box.left + box.right) % 2:
                    sys.exit(f"{name} filler {box} has no centre line on the grid")
                points = f"( {middle} {box.bottom} ) ( {middle} {box.top} )"
            lines.append(f"      {keyword} {name} {width} + SHAPE FILLWIRE {points}\n")
            keyword = "NEW"
    lines.append("      ;\n")
    match = re.search(r"^SPECIALNETS (\d+) ;", design, re.M)
    if not match:
        sys.exit(f"{def_path} has no SPECIALNETS section")
    design = (design[:match.start()] + f"SPECIALNETS {int(match.group(1)) + 1} ;"
              + design[match.end():].replace("\nEND SPECIALNETS", "\n" + "".join(lines).rstrip("\n")
                                             + "\nEND SPECIALNETS", 1))
if design.count(FILL_NET if model == "grounded" else "\nEND FILLS") != 1:
    sys.exit(f"the fill did not go into {target_path}")

with open(target_path, "w") as target:
    target.write(design)
print(f"wrote {count} fill boxes, {model}, to {target_path} in {time.time() - started:.1f} s")
