import json
import re
import sys

import klayout.db as db
import klayout.lay as lay

data_path, image = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2000
data = json.load(open(data_path))
dbu = 1.0 / data["dbu"]
micron = data["dbu"]

# UNIT COLOURS
# Rows of the legend in data-flow order. Instances of one module share a hue.
rows = [
    ("fill_prev", ["fill_prev"], [0x1f5fb0]),
    ("fill_next", ["fill_next"], [0x6fa8e8]),
    ("cand_queue", ["cand_queue"], [0x00a0a0]),
    ("sequencer", ["sequencer"], [0x707000]),
    ("address", ["address"], [0x8c564b]),
    ("cache_prev", ["cache_prev"], [0xc02070]),
    ("cache_next", ["cache_next"], [0xf080b8]),
    ("align_prev", ["align_prev"], [0xe06000]),
    ("align_next", ["align_next"], [0xffa850]),
    ("gen_lane[0 to 3].matching", [f"gen_lane[{lane}].matching" for lane in range(4)],
     [0x1a7a1a, 0x30a030, 0x60c860, 0x98e098]),
    ("gen_lane[0 to 3].interpolation", [f"gen_lane[{lane}].interpolation" for lane in range(4)],
     [0x5a2a90, 0x8050c0, 0xa880e0, 0xd0b8f8]),
    ("out_fifo", ["out_fifo"], [0xd02020]),
    ("regs", ["regs"], [0xd0a000]),
    ("config_sync", ["config_sync"], [0x40c0e0]),
    ("gating", ["gating"], [0x000000]),
    ("pix_reset, fab_reset", ["pix_reset", "fab_reset"], [0x404040, 0x707070]),
    ("hold buffers at the top", ["hold"], [0xb8b8b8]),
    ("other top-level cells", ["top"], [0x808080]),
]
known = {unit for _, units, _ in rows for unit in units}
unknown = sorted(set(data["units"]) - known)
if unknown:
    print(f"drawn as other top-level cells: {', '.join(unknown)}")
    for unit in unknown:
        data["units"]["top"] = data["units"].get("top", []) + data["units"].pop(unit)

# The stage names come from the database, in tree order.
stages = sorted({stage for stage, _ in data["lines"]}, key=lambda stage: (stage != "trunk", stage == "leaf", stage))
stage_styles = {"trunk": (0x000000, 1.6), "H stage 1": (0xc00000, 1.0), "H stage 2": (0xff00c0, 0.8),
                "H stage 3": (0x0000c0, 0.6), "H stage 4": (0x008080, 0.5), "leaf": (0x000000, 0.15)}
stage_labels = {"trunk": "pixel clock trunk", "leaf": "tree buffer to other loads"}

layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell("placement")
styles = []


def new_layer(colour, pattern=0, line=0, frame=None):
    layer = layout.layer(len(styles) + 1, 0)
    styles.append((layer, colour, colour if frame is None else frame, pattern, line))
    return layer


# CELLS
unit_layers = {}
for _, units, colours in rows:
    for unit, colour in zip(units, colours):
        unit_layers[unit] = new_layer(colour)
for unit, boxes in data["units"].items():
    shapes = top.shapes(unit_layers[unit])
    for values in boxes:
        shapes.insert(db.Box(*values))

die = db.Box(*data["die"])
outline_layer = new_layer(0xffffff, 1, 1, 0x000000)
top.shapes(outline_layer).insert(die)

# MACROS
generator = db.TextGenerator.default_generator()


def text(label, height, x, y, centred=False):
    region = generator.text(label, dbu, height * dbu / generator.dheight())
    if centred:
        region.move(x - region.bbox().width() // 2, y - region.bbox().height() // 2)
    else:
        region.move(x, y)
    return region


macro_layer = new_layer(0xe4e4e4, 0, 2, 0x000000)
labels = []
for name, values in data["macros"]:
    box = db.Box(*values)
    top.shapes(macro_layer).insert(box)
    bank = re.match(r"(\w+)/gen_bank\[(\d+)\]", name)
    label = f"{bank.group(1)} bank {bank.group(2)}" if bank else name
    labels.append(text(label, 2.4 * micron, box.center().x, box.center().y, centred=True))

# CLOCK TREE
# A white band under each line keeps it readable over the cells.
halo_layer = new_layer(0xffffff)
line_layers = {stage: new_layer(stage_styles.get(stage, (0x404040, 0.4))[0]) for stage in reversed(stages)}
buffer_layer = new_layer(0x000000)
for stage, (x0, y0, x1, y1) in data["lines"]:
    line_width = round(stage_styles.get(stage, (0, 0.4))[1] * micron)
    points = [db.Point(x0, y0), db.Point(x1, y1)]
    path = db.Path(points, line_width, line_width // 2, line_width // 2)
    if stage != "leaf":
        halo = line_width + round(0.6 * micron)
        top.shapes(halo_layer).insert(db.Path(points, halo, halo // 2, halo // 2))
    top.shapes(line_layers[stage]).insert(path)
marker = round(0.9 * micron)
for stage, (x, y) in data["buffers"]:
    top.shapes(buffer_layer).insert(db.Box(x - marker, y - marker, x + marker, y + marker))
pin_x, pin_y = data["pin"]
top.shapes(buffer_layer).insert(db.Box(pin_x - 2 * marker, pin_y - 2 * marker, pin_x + 2 * marker, pin_y + 2 * marker))

text_layer = new_layer(0x000000)
for region in labels:
    top.shapes(text_layer).insert(region)

# LEGEND
row_height = die.height() / 25
text_height = 0.55 * row_height
swatch = round(0.6 * row_height)
x = die.right + round(6 * micron)
y = die.top - swatch
for label, units, colours in rows:
    if not any(unit in data["units"] for unit in units):
        continue
    offset = 0
    for unit in dict.fromkeys(units):
        top.shapes(unit_layers[unit]).insert(db.Box(x + offset, y, x + offset + swatch, y + swatch))
        offset += swatch
    top.shapes(text_layer).insert(text(label, text_height, x + 4 * swatch + swatch // 2, y))
    y -= round(row_height)
top.shapes(macro_layer).insert(db.Box(x, y, x + swatch, y + swatch))
top.shapes(text_layer).insert(text("cache macro", text_height, x + 4 * swatch + swatch // 2, y))
y -= round(row_height)
for stage in stages:
    line_width = round(stage_styles.get(stage, (0, 0.4))[1] * micron)
    top.shapes(line_layers[stage]).insert(db.Box(x, y + swatch // 2 - line_width // 2, x + 3 * swatch,
                                                 y + swatch // 2 + line_width // 2 + 1))
    top.shapes(text_layer).insert(text(stage_labels.get(stage, stage), text_height, x + 4 * swatch + swatch // 2, y))
    y -= round(row_height)

scale = round(50 * micron)
y -= round(row_height)
top.shapes(text_layer).insert(db.Box(x, y + swatch // 2 - swatch // 8, x + scale, y + swatch // 2 + swatch // 8))
top.shapes(text_layer).insert(text("50 um", text_height, x + scale + swatch, y))

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for layer, fill, frame, pattern, line in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
area = top.bbox()
margin = round(3 * micron)
view.zoom_box(db.DBox(area.enlarged(margin, margin).to_dtype(dbu)))
height = round(width * (area.height() + 2 * margin) / (area.width() + 2 * margin))
view.save_image(image, width, height)
print(f"wrote {image}")
