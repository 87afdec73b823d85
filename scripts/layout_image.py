import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1:3]
lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

# MASTER SIZES
sizes = {}
for lef in glob.glob(os.path.join(lef_dir, "*.lef")):
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

# PLACEMENT
text = open(def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.findall(r"- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.S)
pins = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S).group(1)
pin_places = re.findall(r"- \S+ \+ NET \S+.*?\+ USE SIGNAL.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins, re.S)
blockage_text = re.search(r"\nBLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
blockage_boxes = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                            blockage_text.group(1)) if blockage_text else []

# SHAPES
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("placement")
outline, cells, macros, blockages, ports = (layout.layer(index, 0) for index in range(1, 6))
top.shapes(outline).insert(db.Box(*die))
for master, x, y, orientation in placed:
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
    target = macros if master.startswith("fakeram") else cells
    if master.startswith("TAPCELL"):
        continue
    top.shapes(target).insert(box)
for x0, y0, x1, y1 in blockage_boxes:
    top.shapes(blockages).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
pin_size = round(0.6 * dbu)
for x, y in pin_places:
    top.shapes(ports).insert(db.Box(int(x) - pin_size, int(y) - pin_size, int(x) + pin_size, int(y) + pin_size))

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = ((outline, 0x000000, 0xffffff, 1), (cells, 0x4a78b0, 0x4a78b0, 0),
          (macros, 0x303030, 0xa8a8a8, 0), (blockages, 0xd07020, 0xd07020, 5),
          (ports, 0xc01818, 0xc01818, 0))
for layer, frame, fill, pattern in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1600, 830)
print(f"wrote {png_path}")
