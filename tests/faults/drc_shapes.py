import sys

import klayout.db as db

# Plants one kind of rule break in a free spot of the GDS's west halo, between the die edge and
# the core, and writes the GDS back in place.
SHAPES = {
    # kind: (GDS layer, boxes in nm from the spot's corner)
    "width": (60, [(0, 0, 300, 64)]),
    "tip": (20, [(0, 0, 600, 18), (625, 0, 1200, 18)]),
}

gds, kind = sys.argv[1], sys.argv[2]
number, boxes = SHAPES[kind]
layout = db.Layout()
layout.read(gds)
top = layout.top_cells()[0]
layer = layout.layer(number, 0)
scale = 0.001 / layout.dbu
die = top.bbox()

# FREE SPOT
spot = None
for row in range(20, 200):
    corner = db.Point(die.left + int(200 * scale), die.bottom + int(row * 700 * scale))
    area = db.Box(corner.x - int(200 * scale), corner.y - int(200 * scale),
                  corner.x + int(1400 * scale), corner.y + int(300 * scale))
    if not any(True for _ in top.begin_shapes_rec_overlapping(layer, area)):
        spot = corner
        break
if spot is None:
    sys.exit("no free spot in the west halo")

for x1, y1, x2, y2 in boxes:
    top.shapes(layer).insert(db.Box(spot.x + int(x1 * scale), spot.y + int(y1 * scale),
                                    spot.x + int(x2 * scale), spot.y + int(y2 * scale)))
layout.write(gds)
print(f"planted {kind} on layer {number} at ({spot.x * layout.dbu:.3f}, {spot.y * layout.dbu:.3f}) um")
