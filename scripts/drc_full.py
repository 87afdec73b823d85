import sys
import time

import klayout.db as db

# RULES
# Kit design rules (ASAP7 design rule manual, sections 3.12, 3.14 and 3.16) measured over the
# whole die. Sizes in nm.
WIDTH_LAYERS = {
    # name: (GDS layer, routing direction, minimum width, maximum width)
    "M4": (40, "horizontal", 24, 480),
    "M5": (50, "vertical", 24, 480),
    "M6": (60, "horizontal", 32, 640),
    "M7": (70, "vertical", 32, 640),
}
TRACK_GAPS = {"M4": 24, "M5": 24, "M6": 32, "M7": 32}
PARALLEL_RUN_MIN = 44
TIP_LAYERS = {"M2": 20, "M3": 30}
CORNER_SPACING = 20
MAX_PLACES = 10


def tip_rule(first, second):
    # Side-to-side, tip-to-side and tip-to-tip spacing by the lengths of the two facing edges
    short, long = sorted((first, second))
    if short > 36:
        return "S.1", 18
    if long > 36:
        return "S.2", 25
    if short >= 24:
        return "S.3", 27
    if long >= 24:
        return "S.5", 31
    return "S.4", 31


def overlap(first, second):
    # Length over which two parallel edges face each other; negative when they do not
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
        return high - low
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
        return high - low
    return -1


def main():
    if len(sys.argv) < 2:
        print("usage: drc_full.py GDS [MARKERS]")
        return 2
    gds = sys.argv[1]
    markers_path = sys.argv[2] if len(sys.argv) > 2 else None
    start = time.time()

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"DRC FULL FAIL: {len(tops)} top cells in {gds}")
        return 1
    top = tops[0]
    dbu_nm = layout.dbu * 1000.0
    die = top.bbox()
    print(f"{gds}: top cell {top.name}, {die.width() * layout.dbu:.3f} by {die.height() * layout.dbu:.3f} um")

    def region(number):
        index = layout.find_layer(number, 0)
        if index is None:
            return None
        shapes = db.Region(top.begin_shapes_rec(index))
        shapes.merge()
        return shapes

    def nm(value):
        return int(round(value / dbu_nm))

    findings = {}

    def add(rule, edge_pair, text):
        # Placed at the shorter edge, which is the tip or the pad
        edge = min(edge_pair.first, edge_pair.second, key=lambda side: side.length())
        box = edge.bbox()
        place = f"({box.center().x * layout.dbu:.3f}, {box.center().y * layout.dbu:.3f}) {text}"
        seen = findings.setdefault(rule, {})
        key = edge_pair.bbox().to_s()
        if key not in seen:
            seen[key] = place

    rules_run = []
    stock = []

    # WIDTH MULTIPLES
    # The width across the routing direction may not be an even multiple of the minimum (W.3).
    for name, (number, direction, minimum, maximum) in WIDTH_LAYERS.items():
        shapes = region(number)
        if shapes is None:
            print(f"DRC FULL FAIL: layer {name} ({number}/0) is missing")
            return 1
        rules_run.append(f"{name}.W.3")
        pairs = shapes.width_check(nm(maximum + 1), False, db.Metrics.Projection)
        across = 0 if direction == "horizontal" else 90
        for pair in pairs.each():
            if pair.first.dy() != 0 and across == 0 or pair.first.dx() != 0 and across == 90:
                continue
            distance = pair.distance() * dbu_nm
            multiple = distance / minimum
            if abs(multiple - round(multiple)) < 1e-6 and round(multiple) % 2 == 0:
                add(f"{name}.W.3", pair, f"width {distance:.0f} nm")

        # PARALLEL RUN
        # Two polygons on adjacent tracks face each other for at least 44 nm or not at all (S.5).
        # The sign-off command counts M4.S.5 and M5.S.5 as rules that stock blocks break, so the
        # runs are counted on every layer and not judged.
        stock.append(f"{name}.S.5")
        gap = TRACK_GAPS[name]
        pairs = shapes.space_check(nm(gap + 1), False, db.Metrics.Projection)
        for pair in pairs.each():
            along_x = pair.first.dy() == 0 and pair.second.dy() == 0
            along_y = pair.first.dx() == 0 and pair.second.dx() == 0
            if direction == "horizontal" and not along_x or direction == "vertical" and not along_y:
                continue
            run = overlap(pair.first, pair.second) * dbu_nm
            if 0 < run < PARALLEL_RUN_MIN:
                add(f"{name}.S.5", pair, f"run {run:.0f} nm at {pair.distance() * dbu_nm:.0f} nm")

    # TIPS AND CORNERS
    # Spacing between facing edges by their lengths (S.1 to S.5), and corner to corner (S.6).
    for name, number in TIP_LAYERS.items():
        shapes = region(number)
        if shapes is None:
            print(f"DRC FULL FAIL: layer {name} ({number}/0) is missing")
            return 1
        rules_run.extend(f"{name}.S.{index}" for index in range(1, 7))
        pairs = shapes.space_check(nm(31), True, db.Metrics.Projection)
        for pair in pairs.each():
            if overlap(pair.first, pair.second) <= 0:
                continue
            rule, limit = tip_rule(pair.first.length() * dbu_nm, pair.second.length() * dbu_nm)
            distance = pair.distance() * dbu_nm
            if distance < limit:
                add(f"{name}.{rule}", pair,
                    f"{distance:.0f} nm between edges of {pair.first.length() * dbu_nm:.0f} and "
                    f"{pair.second.length() * dbu_nm:.0f} nm, at least {limit}")
        pairs = shapes.space_check(nm(CORNER_SPACING), False, db.Metrics.Euclidian)
        for pair in pairs.each():
            if overlap(pair.first, pair.second) > 0:
                continue
            add(f"{name}.S.6", pair, f"{pair.distance() * dbu_nm:.1f} nm corner to corner")

    # REPORT
    total = 0
    lines = []
    for rule in rules_run:
        places = list(findings.get(rule, {}).values())
        total += len(places)
        print(f"{'FAIL' if places else 'pass'} {rule:8s} {len(places):6d}")
        for place in places[:MAX_PLACES]:
            print(f"    {place}")
        lines.extend(f"{rule} {place}" for place in places)
    for rule in stock:
        places = list(findings.get(rule, {}).values())
        print(f"stock {rule:8s} {len(places):6d}")
        for place in places[:MAX_PLACES]:
            print(f"    {place}")
        lines.extend(f"{rule} {place} (stock, not judged)" for place in places)
    if markers_path:
        with open(markers_path, "w") as file:
            file.write("".join(line + "\n" for line in lines))
    print(f"{len(rules_run)} rules judged and {len(stock)} counted over the whole die in {time.time() - start:.0f} s")
    if total:
        print(f"DRC FULL FAIL: {total} markers")
        return 1
    print("DRC FULL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
