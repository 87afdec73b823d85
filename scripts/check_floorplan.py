import math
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

# SPARE CELLS
SPARE_REACH = 20.0
SPARE_SHARE = 0.01
ECO_GROUP_REACH = 5.0
SPARE_KINDS = {"inverter": "INV", "buffer": "BUF", "nand2": "NAND2", "nor2": "NOR2", "and2": "AND2", "or2": "OR2",
               "ao21": "AO21", "oa21": "OA21", "xor2": "XOR2", "gate": "ICG", "flop": "SDFH", "tie": "TIELO"}
GROUP_MIX = {kind: 1 for kind in SPARE_KINDS}
GROUP_MIX["flop"] = 2
# mci_regs' bus side and its configuration registers, which placement pulls apart, each have a
# group; flow/spares.tcl holds the same sets.
CONFIG_NAMES = r"stripes|groups|rows|phase\\?\[|threshold|penalty|shadow"
ECO_GROUPS = {
    "regs": (rf"^regs/(?!({CONFIG_NAMES}))", {}),
    "config": (rf"^regs/({CONFIG_NAMES})", {}),
    "status": (r"^config_sync/status_(pictures|errors)", {"nor2": 48, "buffer": 4}),
}
spare_name = re.compile(r"^spare_(c\d+_r\d+|" + "|".join(ECO_GROUPS) + r")_(" + "|".join(SPARE_KINDS) + r")_(\d+)$")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def mean(points):
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


# The port that a clock pin is driven from, through buffers and clock gates, with the gates.
def clock_source(iterm):
    gates = []
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None, gates
        if net.getBTerms():
            return net.getBTerms()[0].getName(), gates
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            return None, gates
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            gates.append(inst)
            net = inst.findITerm("CLK").getNet()
        elif master.startswith(("BUF", "HB")):
            net = [pin for pin in inst.getITerms() if pin.isInputSignal()][0].getNet()
        else:
            return None, gates
    return None, gates


groups = {}
for inst in block.getInsts():
    match = spare_name.match(inst.getName())
    if match:
        groups.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(inst)
spares = [inst for kinds in groups.values() for insts in kinds.values() for inst in insts]
instances = len(block.getInsts())
by_kind = {kind: sum(len(kinds.get(kind, [])) for kinds in groups.values()) for kind in SPARE_KINDS}
print("spare cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in by_kind.items()))
check(len(spares) >= SPARE_SHARE * instances,
      f"{len(spares)} spare cells in {len(groups)} groups, {100 * len(spares) / instances:.2f}% of {instances} "
      f"instances (at least {100 * SPARE_SHARE:.0f}%)")

wrong_mix = []
wrong_master = []
wrong_ties = []
wrong_touch = []
wrong_clock = []
for group, kinds in sorted(groups.items()):
    mix = dict(GROUP_MIX)
    for kind, extra in ECO_GROUPS.get(group, ((), {}))[1].items():
        mix[kind] += extra
    if {kind: len(insts) for kind, insts in kinds.items()} != mix:
        wrong_mix.append(group)
        continue
    tie_net = kinds["tie"][0].findITerm("L").getNet()
    for kind, insts in kinds.items():
        for inst in insts:
            if not inst.getMaster().getName().startswith(SPARE_KINDS[kind]):
                wrong_master.append(inst.getName())
            if inst.isDoNotTouch() != (kind != "flop"):
                wrong_touch.append(inst.getName())
            tied = {"flop": ["D"], "tie": []}.get(
                kind, [pin.getMTerm().getName() for pin in inst.getITerms() if pin.isInputSignal()])
            if any(inst.findITerm(pin).getNet() is None or inst.findITerm(pin).getNet().getName() != tie_net.getName()
                   for pin in tied):
                wrong_ties.append(inst.getName())
    clock = "fab_clk" if group in ECO_GROUPS else "pix_clk"
    for flop in kinds["flop"]:
        port, gates = clock_source(flop.findITerm("CLK"))
        if port != clock or gates or not reaches_scan_enable(flop.findITerm("SE").getNet()):
            wrong_clock.append(flop.getName())
check(not wrong_mix, f"{len(groups) - len(wrong_mix)} of {len(groups)} spare groups with their planned mix "
      f"{wrong_mix[:4]}")
check(not wrong_master, f"{len(wrong_master)} spare cells of another kind than their name {wrong_master[:3]}")
check(not wrong_ties, f"{len(wrong_ties)} spare cells with a logic or clock gate input, or flop D, off their group's "
      f"tie {wrong_ties[:3]}")
check(not wrong_touch, f"{len(wrong_touch)} spare cells with dont_touch other than on logic, gates and ties "
      f"{wrong_touch[:3]}")
check(not wrong_clock, f"{len(wrong_clock)} spare flops not clocked from their clock without a clock gate, "
      f"with SE on scan_en {wrong_clock[:3]}")

# Every cell counts at the nearest point of the rows, where legalization puts a cell that
# global placement left over a macro.
row_blocks = []
for x0, x1, y0, y1 in sorted((row.getBBox().xMin(), row.getBBox().xMax(), row.getBBox().yMin(), row.getBBox().yMax())
                             for row in block.getRows()):
    if row_blocks and row_blocks[-1][0] == x0 and row_blocks[-1][2] == x1 and row_blocks[-1][3] == y0:
        row_blocks[-1][3] = y1
    else:
        row_blocks.append([x0, y0, x1, y1])
row_blocks = [[value / dbu for value in box] for box in row_blocks]


def on_rows(x, y):
    best = None
    for x0, y0, x1, y1 in row_blocks:
        px, py = min(max(x, x0), x1), min(max(y, y0), y1)
        distance = (px - x) ** 2 + (py - y) ** 2
        if best is None or distance < best[0]:
            best = (distance, px, py)
    return best[1], best[2]


group_centres = {group: mean([centre(inst) for insts in kinds.values() for inst in insts])
                 for group, kinds in groups.items()}
worst = (0.0, None, None)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    x, y = on_rows(*centre(inst))
    distance, group = min((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in group_centres.items()) \
        if group_centres else (math.inf, None)
    if distance > worst[0] or worst[1] is None:
        worst = (distance, inst.getName(), group)
check(worst[0] <= SPARE_REACH, f"every cell within {worst[0]:.1f} um of a spare group's centre, the farthest "
      f"{worst[1]} from {worst[2]} (limit {SPARE_REACH:.0f} um)")

for group, (pattern, extra) in ECO_GROUPS.items():
    registers = [centre(inst) for inst in block.getInsts()
                 if re.match(pattern, inst.getName()) and inst.getMaster().getName().startswith("SDFH")]
    if group not in groups or not registers:
        check(False, f"spare group {group} and its registers ({len(registers)} flops)")
        continue
    gx, gy = group_centres[group]
    rx, ry = mean(registers)
    contents = ", ".join(f"{kind} {len(insts)}" for kind, insts in sorted(groups[group].items()))
    check(math.hypot(gx - rx, gy - ry) <= ECO_GROUP_REACH,
          f"spare group {group} at ({gx:.1f}, {gy:.1f}) um, {math.hypot(gx - rx, gy - ry):.1f} um from the centre "
          f"of its {len(registers)} registers at ({rx:.1f}, {ry:.1f}) um: {contents}")

print(f"{len(failures)} failed" if failures else "floorplan and scan targets hold")
sys.exit(1 if failures else 0)
