import re
import sys

import odb

floorplan_path, placed_path, config_path = sys.argv[1:4]

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
CHANNEL = 25.0
ROWS = {"prev": ("top", ["R180", "MX", "R180", "MX"]), "next": ("bottom", ["MY", "R0", "MY", "R0"])}

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


settings = {}
for line in open(config_path):
    match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)

# UTILIZATION AT THE FLOORPLAN
block = load(floorplan_path)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.getName().startswith("TAPCELL"):
        area += master.getWidth() * master.getHeight()
utilization = area / (core.dx() * core.dy())
check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"utilization at the floorplan {100 * utilization:.1f}% (target {100 * UTILIZATION:.0f}%)")

# MACRO ROWS
block = load(placed_path)
core = block.getCoreArea()
die = block.getDieArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 8, f"{len(macros)} cache macros")
for frame, (edge, orientations) in ROWS.items():
    row = sorted((inst for inst in macros if f"cache_{frame}" in inst.getName()),
                 key=lambda inst: inst.getBBox().xMin())
    found = [inst.getOrient() for inst in row]
    check(found == orientations, f"{frame} row orientations {found}")
    for inst in row:
        box = inst.getBBox()
        inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                  and box.yMin() >= core.yMin() and box.yMax() <= core.yMax())
        check(inside, f"{inst.getName()} inside the core")
        gap = (core.yMax() - box.yMax()) if edge == "top" else (box.yMin() - core.yMin())
        check(gap <= dbu, f"{inst.getName()} on the {edge} core edge ({gap / dbu:.3f} um off)")
    for left, right in zip(row[0::2], row[1::2]):
        channel = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
        check(abs(channel - CHANNEL) <= 1.0, f"{frame} pin channel {channel:.2f} um wide")
overlaps = []
for first in macros:
    for second in macros:
        if first.getName() < second.getName():
            a, b = first.getBBox(), second.getBBox()
            if not (a.xMax() <= b.xMin() or b.xMax() <= a.xMin() or a.yMax() <= b.yMin() or b.yMax() <= a.yMin()):
                overlaps.append(f"{first.getName()} and {second.getName()}")
check(not overlaps, f"{len(overlaps)} overlapping macro pairs {overlaps[:2]}")

# KEEP-OUTS
blockages = [(blockage.getBBox(), blockage) for blockage in block.getBlockages()]
channels = [box for box, blockage in blockages if 0 < blockage.getMaxDensity() < 100]
mouths = [box for box, blockage in blockages if blockage.isSoft() and blockage.getMaxDensity() in (0, 100)]
check(len(channels) == 4, f"{len(channels)} pin channels with a capped density")
check(len(mouths) == 4, f"{len(mouths)} soft blockages at the channel mouths")
halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * dbu)
crowded = 0
for row in block.getRows():
    box = row.getBBox()
    for inst in macros:
        macro = inst.getBBox()
        if (box.xMin() < macro.xMax() + halo_x - 1 and macro.xMin() - halo_x + 1 < box.xMax()
                and box.yMin() < macro.yMax() + halo_y - 1 and macro.yMin() - halo_y + 1 < box.yMax()):
            crowded += 1
check(crowded == 0, f"{crowded} rows inside a macro halo")

# PIN SIDES
width, height = die.dx(), die.dy()
sides = [
    ("fill_prev_", "west", lambda x, y: y > height / 2),
    ("fill_next_", "west", lambda x, y: y < height / 2),
    ("cand_", "west", lambda x, y: 0.35 * height < y < 0.65 * height),
    ("out_", "east", lambda x, y: 0.3 * height < y < 0.7 * height),
    ("pix_", "south", lambda x, y: x < 0.05 * width),
    ("fab_", "south", lambda x, y: x < 0.15 * width),
    ("ahb_", "south", lambda x, y: x < 0.15 * width),
    ("scan_", "north", lambda x, y: x < 0.15 * width),
]
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    box = bterm.getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    edge = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
            else "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside")
    rule = next((rule for rule in sides if bterm.getName().startswith(rule[0])), None)
    if rule is None or edge != rule[1] or not rule[2](x, y):
        misplaced.append(f"{bterm.getName()} ({edge})")
check(not misplaced, f"{len(misplaced)} pins off their planned edge {misplaced[:5]}")

# ROUTING LAYERS
check(settings.get("MAX_ROUTING_LAYER") == "M7", f"signals route up to {settings.get('MAX_ROUTING_LAYER')}")
check(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"), f"signals route from {settings.get('MIN_ROUTING_LAYER')}")
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    layers = set()
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia():
                layers.add(wire.getTechLayer().getName())
    check({"M8", "M9"} <= layers, f"{net_name} straps on {sorted(layers)}")
    pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                  for pin in bterm.getBPins() for box in pin.getBoxes()}
    check(pin_layers == {"M9"}, f"{net_name} pins on {sorted(pin_layers)}")
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             for pin in bterm.getBPins() for box in pin.getBoxes()
             if box.getTechLayer().getRoutingLevel() > 7]
check(not high_pins, f"{len(high_pins)} signal pins above M7")

# SCAN FLOPS
scan_enable = block.findBTerm("scan_en").getNet()


def reaches_scan_enable(net):
    for _ in range(32):
        if net is None:
            return False
        if net.getName() == scan_enable.getName():
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


plain_flops = []
loose = []
scan_flops = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith("SDFH"):
        scan_flops += 1
        enable = inst.findITerm("SE").getNet()
        shift_in = inst.findITerm("SI").getNet()
        if shift_in is None or not reaches_scan_enable(enable):
            loose.append(inst.getName())
    elif name.startswith(("DFF", "SDFL", "DHL", "DLL")):
        plain_flops.append(inst.getName())
check(scan_flops > 0 and not plain_flops, f"{scan_flops} scan flops, {len(plain_flops)} other flops {plain_flops[:3]}")
check(not loose, f"{len(loose)} scan flops without scan_en on SE or a net on SI {loose[:3]}")

print(f"{len(failures)} failed" if failures else "floorplan and scan targets hold")
sys.exit(1 if failures else 0)
