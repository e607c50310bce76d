import sys

import klayout.db as db

# M1 to M7 by the platform's stream numbers
layers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}

layout = db.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    print(f"{gds} has no cell {top}", file=sys.stderr)
    sys.exit(1)

box = cell.bbox()
size = int(round(float(keepout_um) / layout.dbu))
keepout = db.Box(box.right - size, box.top - size, box.right, box.top)
region = db.Region(keepout)

found = {}
for name, number in layers.items():
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    shapes = db.Region(cell.begin_shapes_rec_touching(index, keepout)) & region
    found[name] = shapes.count()

with open(report, "w") as file:
    file.write(f"keepout_um {keepout.left * layout.dbu:.3f} {keepout.bottom * layout.dbu:.3f} "
               f"{keepout.right * layout.dbu:.3f} {keepout.top * layout.dbu:.3f}\n")
    for name in layers:
        file.write(f"shapes_{name} {found.get(name, 0)}\n")

if any(found.values()):
    print(f"shapes on M1 to M7 in the keep-out: {found}", file=sys.stderr)
    sys.exit(1)
