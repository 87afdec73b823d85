import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, image = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 2000
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# KIT LAYERS
# The layer numbers come from the layer map of the kit's KLayout technology.
technology = open(os.path.join(kit, "KLayout", "asap7.lyt")).read()
kit_layers = {name: (int(number), int(datatype))
              for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology)}
signal_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
missing = [name for name in signal_layers if name not in kit_layers]
if missing:
    sys.exit(f"the kit's layer map has no {', '.join(missing)}")

tech_lef = open(os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")).read()
minimum_width = {name: float(re.search(rf"^LAYER {name}\s*$.*?^\s*WIDTH ([\d.]+) ;", tech_lef, re.S | re.M).group(1))
                 for name in signal_layers}

cell_lef = open(os.path.join(kit, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")).read()
row_height = float(re.search(r"^SITE \S+.*?SIZE [\d.]+ BY ([\d.]+) ;", cell_lef, re.S | re.M).group(1))

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu

# OVERLAYS
# Cells are drawn as their outlines, fillers, decaps and taps left out. A macro's GDS cell is
# empty, so its outline is the size in its LEF.
cells_layer = layout.layer(1001, 0)
macros_layer = layout.layer(1002, 0)
macro_sizes = {}
for inst in top.each_inst():
    name = inst.cell.name
    if "_ASAP7_75t_" in name:
        if not name.startswith(("FILLER", "DECAP", "TAPCELL")):
            top.shapes(cells_layer).insert(inst.bbox())
        continue
    lef = os.path.join(kit, "lef", name + ".lef")
    if name not in macro_sizes and os.path.exists(lef):
        size = re.search(r"CLASS BLOCK.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S)
        macro_sizes[name] = (float(size.group(1)), float(size.group(2))) if size else None
    if macro_sizes.get(name):
        macro_width, macro_height = macro_sizes[name]
        box = db.Box(0, 0, round(macro_width / dbu), round(macro_height / dbu))
        top.shapes(macros_layer).insert(box.transformed(inst.cplx_trans))
if not macro_sizes:
    sys.exit(f"{gds} places no macro")

# The power straps on M5 to M7 are five times the minimum width and more. The rails on M2 have
# the signal width, so they are told by their length and by their place on the row
# boundaries, whose offset is that of most long M2 wires. Power shapes are moved to a layer of
# their own.
rail_length = round(20.0 / dbu)
rail_pitch = round(row_height / dbu)
long_wires = [shape.bbox().center().y for shape in top.shapes(layout.find_layer(*kit_layers["M2"])).each()
              if shape.bbox().width() >= rail_length]
offsets = [y % rail_pitch for y in long_wires]
rail_offset = max(set(offsets), key=offsets.count) if offsets else None


def is_rail(box):
    return box.width() >= rail_length and box.center().y % rail_pitch == rail_offset


power_layer = layout.layer(1005, 0)
power_shapes = 0
for name in signal_layers:
    index = layout.find_layer(*kit_layers[name])
    if index is None:
        continue
    minimum = round(minimum_width[name] / dbu)
    moved = []
    for shape in top.shapes(index).each():
        box = shape.bbox()
        shape_width = shape.path_width if shape.is_path() else min(box.width(), box.height())
        if shape_width >= 5 * minimum or (name == "M2" and is_rail(box)):
            moved.append(shape)
    for shape in moved:
        top.shapes(power_layer).insert(shape.polygon)
        top.shapes(index).erase(shape)
    power_shapes += len(moved)
if power_shapes == 0:
    sys.exit(f"{gds} has no power straps below M8")

# STYLES
# Layers are drawn in this order, each above the last. The wires are drawn in a stipple so
# that the cells show through them, the upper layers denser than M2 and M3.
styles = [
    ("cells", cells_layer, 0x6c6c6c, 0, 0),
    ("macros", macros_layer, 0x283850, 0, 0),
    ("power below M8", power_layer, 0x505050, 0, 0),
    ("M2", layout.layer(*kit_layers["M2"]), 0x5080ff, 3, 0),
    ("M3", layout.layer(*kit_layers["M3"]), 0x50d070, 3, 0),
    ("M4", layout.layer(*kit_layers["M4"]), 0xf0d040, 2, 0),
    ("M5", layout.layer(*kit_layers["M5"]), 0x40d8e8, 2, 0),
    ("M6", layout.layer(*kit_layers["M6"]), 0xff8840, 2, 0),
    ("M7", layout.layer(*kit_layers["M7"]), 0xe070ff, 2, 0),
    ("", macros_layer, 0xffffff, 1, 2),
]

# LEGEND
die = top.bbox()
text_height = die.width() / 100
swatch = round(text_height)
generator = db.TextGenerator.default_generator()
magnification = text_height * dbu / generator.dheight()
legend_layer = layout.layer(1100, 0)
x = die.left
y = die.bottom - 2 * swatch
for number, (label, layer, colour, pattern, line) in enumerate(styles):
    if not label:
        continue
    swatch_layer = layout.layer(1101 + number, 0)
    top.shapes(swatch_layer).insert(db.Box(x, y - swatch, x + swatch, y))
    styles.append(("", swatch_layer, colour, 0, 0))
    text = generator.text(label, dbu, magnification)
    text.move(x + round(1.5 * swatch), y - swatch)
    top.shapes(legend_layer).insert(text)
    x += round(1.5 * swatch) + text.bbox().width() + 2 * swatch
scale = round(50.0 / dbu)
y -= 2 * swatch
top.shapes(legend_layer).insert(db.Box(die.right - scale, y - swatch // 2 - swatch // 6, die.right,
                                       y - swatch // 2 + swatch // 6))
label = generator.text("50 um", dbu, magnification)
label.move(die.right - scale - label.bbox().width() - swatch, y - swatch)
top.shapes(legend_layer).insert(label)
styles.append(("", legend_layer, 0xf0f0f0, 0, 0))

# DRAWING
# M8 and M9 and their vias carry the power grid and are left out, which shows the cells, the
# macros and the signal routing below them.
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for label, layer, colour, pattern, line in styles:
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = pattern
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
area = top.bbox()
margin = area.width() // 100
view.zoom_box(db.DBox(area.enlarged(margin, margin).to_dtype(dbu)))
height = round(width * (area.height() + 2 * margin) / (area.width() + 2 * margin))
view.save_image(image, width, height)
print(f"wrote {image}: {power_shapes} power shapes below M8 apart")
