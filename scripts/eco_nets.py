"""Lists the nets whose wires an ECO changed, and why each moved.

Usage: openroad -python -exit scripts/eco_nets.py START.odb ECO.odb TOUCHED.txt REPORT.txt

A net is rerouted when its wire's encoding differs between the two databases. A rerouted net that
the patch did not touch (TOUCHED.txt, written by scripts/eco_spares.tcl) is put down to the
nearest touched net, since the detailed router rips up and routes again the wires around a new
route that break a spacing rule. One farther than a router's worker region from every touched
net is listed as unexplained.
"""

import sys

import odb

start_path, eco_path, touched_path, report_path = sys.argv[1:5]


def wires(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    shapes = {}
    boxes = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        # The wire's encoding, opcode and data, is the same exactly when its shapes are.
        shapes[net.getName()] = tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))
        # The route's box is that of its global route guides, or of its pins where it has none.
        corners = []
        for guide in net.getGuides():
            box = guide.getBox()
            corners.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for iterm in net.getITerms() if not corners else []:
            box = iterm.getInst().getBBox()
            corners.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            corners.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        boxes[net.getName()] = (min(c[0] for c in corners), min(c[1] for c in corners),
                                max(c[2] for c in corners), max(c[3] for c in corners)) if corners else None
    return shapes, boxes, block.getDbUnitsPerMicron()


start, start_boxes, dbu = wires(start_path)
eco, eco_boxes, _ = wires(eco_path)
touched = set(line.strip() for line in open(touched_path) if line.strip())

rerouted = sorted(name for name in set(start) | set(eco) if start.get(name) != eco.get(name))
untouched = [name for name in rerouted if name not in touched]


# The detailed router rips up and routes again whole worker regions around a violation, so a
# net within one region's width of a touched net's route counts as its neighbour.
NEIGHBOUR_UM = 10.0


def gap(first, second):
    if first is None or second is None:
        return float("inf")
    width = max(first[0], second[0]) - min(first[2], second[2])
    height = max(first[1], second[1]) - min(first[3], second[3])
    return max(width, height, 0)


touched_boxes = {name: eco_boxes.get(name) for name in touched if eco_boxes.get(name)}
explained = 0
with open(report_path, "w") as report:
    report.write(f"rerouted {len(rerouted)}, touched by the patch {len(rerouted) - len(untouched)}, "
                 f"not touched {len(untouched)}\n")
    for name in untouched:
        box = eco_boxes.get(name) or start_boxes.get(name)
        best = min(touched_boxes, key=lambda other: gap(box, touched_boxes[other]), default=None)
        distance = gap(box, touched_boxes[best]) / dbu if best is not None else float("inf")
        if distance <= NEIGHBOUR_UM:
            explained += 1
            reason = f"{distance:.1f} um from {best}"
        else:
            reason = f"UNEXPLAINED: {distance:.1f} um from the nearest touched net"
        where = "" if box is None else f" at ({box[0] / dbu:.1f}, {box[1] / dbu:.1f}) to ({box[2] / dbu:.1f}, {box[3] / dbu:.1f}) um"
        report.write(f"{name}{where}: {reason}\n")
    report.write(f"explained {explained} of {len(untouched)}\n")
print(open(report_path).readline().strip() + f", explained {explained} of {len(untouched)}")
if explained < len(untouched):
    print(f"{len(untouched) - explained} rerouted nets lie farther than {NEIGHBOUR_UM} um from every touched net")
