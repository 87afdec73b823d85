import json
import os
import re
import sys

import odb

database_path, output_path = sys.argv[1], sys.argv[2]
if not os.path.isfile(database_path):
    sys.exit(f"{database_path} does not exist")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
if block is None:
    sys.exit(f"{database_path} holds no design")


def box(shape):
    return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


def centre(inst):
    shape = inst.getBBox()
    return [(shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2]


# CELLS BY UNIT
# The netlist is flat, and an instance keeps its module path in its name (align_prev/_07324_).
# Cells that the flow adds at the top have no path.
units = {}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append([inst.getName().replace("\\", ""), box(inst.getBBox())])
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST") or \
            master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    # The tree builder names its buffers after the net they drive, path included.
    name = inst.getName().replace("\\", "")
    if name.startswith("hold"):
        unit = "hold"
    elif "/" in name and not name.startswith(("clkbuf_", "clkload")):
        unit = name.split("/")[0]
    else:
        unit = "top"
    units.setdefault(unit, []).append(box(inst.getBBox()))

# PIXEL CLOCK TREE
# The trunk buffers (clock_trunk_N) and the H stage buffers (clock_branch_STAGE_N, and the
# _part_N copies of a split leaf) are followed from the pin. Each line runs from a driver to a
# load and takes the stage of the load; a load that is no tree buffer ends a leaf line.
pin = block.findBTerm("pix_clk")
if pin is None:
    sys.exit(f"{database_path} has no pix_clk pin")
pin_box = pin.getBPins()[0].getBBox()
pin_point = [(pin_box.xMin() + pin_box.xMax()) // 2, (pin_box.yMin() + pin_box.yMax()) // 2]


def stage_of(inst):
    name = inst.getName()
    if re.fullmatch(r"clock_trunk_\d+", name):
        return "trunk"
    branch = re.fullmatch(r"clock_branch_(\d+)_\d+(_part_\d+)?", name)
    return f"H stage {branch.group(1)}" if branch else None


lines = []
buffers = []
pending = [(pin.getNet(), pin_point)]
while pending:
    net, source = pending.pop()
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        stage = stage_of(inst)
        point = centre(inst)
        lines.append([stage or "leaf", source + point])
        if stage is None:
            continue
        buffers.append([stage, point])
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                pending.append((output.getNet(), point))
if not any(stage == "trunk" for stage, _ in buffers):
    print(f"no pixel clock tree drawn: {database_path} has no clock_trunk buffer on pix_clk")
    lines = []
    buffers = []

with open(output_path, "w") as output:
    json.dump({"dbu": block.getDbUnitsPerMicron(), "die": box(block.getDieArea()), "units": units,
               "macros": macros, "pin": pin_point, "lines": lines, "buffers": buffers}, output)
print(f"wrote {output_path}: {sum(len(cells) for cells in units.values())} cells in {len(units)} groups, "
      f"{len(macros)} macros, {len(lines)} clock lines")
