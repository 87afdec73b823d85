import math
import re
import sys

import odb

UTILIZATION = 0.52
ASPECT = 2.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
FLOPS_PER_TIE = 16

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# CELL AREA AFTER THE SCAN SWAP
cells = macros = scan_growth = 0.0
flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += area(master)
        continue
    cells += area(master)
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master.getName())
    if match:
        twin = database.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        scan_growth += area(twin) - area(master)
        flops += 1
ties = math.ceil(flops / FLOPS_PER_TIE) * area(database.findMaster("TIELOx1_ASAP7_75t_L"))
scanned = cells + scan_growth + ties

# CORE AND DIE
core_area = (scanned + macros) / UTILIZATION
height = math.ceil(math.sqrt(core_area / ASPECT) / ROW_HEIGHT) * ROW_HEIGHT
width = math.ceil(core_area / height / SITE_WIDTH) * SITE_WIDTH
rows = round(height / ROW_HEIGHT)

print(f"synthesized cells   {cells:10.1f} um2")
print(f"flops swapped       {flops:10d}")
print(f"scan growth         {scan_growth:10.1f} um2")
print(f"SI tie cells        {ties:10.1f} um2")
print(f"cells after scan    {scanned:10.1f} um2")
print(f"macros              {macros:10.1f} um2")
print(f"core at {100 * UTILIZATION:.0f}%         {core_area:10.1f} um2")
print(f"core                {width:.3f} x {height:.3f} um, {rows} rows")
