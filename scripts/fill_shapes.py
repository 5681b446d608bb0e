import os
import sys
import time

import pya

gds_path, level, shapes_path = sys.argv[1:4]
started = time.time()

# FILL LAYERS
# The fill datatype and layers of the stream, as the GDS step writes them. Activ fill carries no net, so only
# the metals are read. Every layer must hold fill at both levels, the partition's TopMetal2 included.
FILL_DATATYPE = 22
LAYERS = [
    ("Metal1", 8),
    ("Metal2", 10),
    ("Metal3", 30),
    ("Metal4", 50),
    ("Metal5", 67),
    ("TopMetal1", 126),
    ("TopMetal2", 134),
]


def fail(message):
    print(f"FAIL: cannot run: {message}")
    sys.exit(1)


if not os.path.exists(gds_path):
    fail(f"{gds_path} does not exist")
layout = pya.Layout()
layout.read(gds_path)
top = layout.cell(level)
if top is None:
    fail(f"{gds_path} holds no cell {level}")
if abs(layout.dbu - 0.001) > 1e-9:
    fail(f"the stream's database unit is {layout.dbu} um, and the layout's is 0.001 um")

# BOXES
# The shapes are read flat, so that the top also sees the fill that each partition copy carries. A piece that
# is not a rectangle is cut into rectangles, which the extraction takes as wires of its own.
lines = []
missing = []
for name, number in LAYERS:
    index = layout.find_layer(number, FILL_DATATYPE)
    region = pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()
    own = pya.Region(top.shapes(index)).count() if index is not None else 0
    if region.is_empty() or own == 0:
        missing.append(name)
        continue
    boxes = 0
    area = 0
    for polygon in region.each():
        parts = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)
        for part in parts:
            if not part.is_box():
                fail(f"{name} fill at {part.bbox()} does not cut into rectangles")
            box = part.bbox()
            lines.append(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            boxes += 1
            area += box.area()
    print(f"     {name:<10} {region.count():>8} pieces {own:>8} own {boxes:>8} boxes {area * 1e-6:>12.0f} um2")

if missing:
    fail(f"{gds_path} has no fill of {level}'s own on {', '.join(missing)}")
os.makedirs(os.path.dirname(os.path.abspath(shapes_path)), exist_ok=True)
with open(shapes_path + ".tmp", "w") as file:
    file.writelines(lines)
os.replace(shapes_path + ".tmp", shapes_path)
print(f"     {len(lines)} boxes written to {shapes_path} in {time.time() - started:.0f} s")
print(f"PASS: fill of {level} on every metal layer")
