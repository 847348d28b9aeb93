#!/usr/bin/env python3
# ==========================================================================
# via_landing_census.py  -  router V1 beside cell V1, wide M6 and M7
# ==========================================================================
"""Counts two layout patterns over the whole die of a GDS.

Run with the KLayout Python ($PYTHON_EXE):
    via_landing_census.py GDS [--report FILE] [--self-test]
"""

import argparse
import collections
import math
import re
import sys

import klayout.db as db

V1 = (21, 0)
M6 = (60, 0)
M7 = (70, 0)

# Corner distances in nm below which two V1 count as a landing. The design
# rules ask 23 nm between two V1 with end-caps and 30 nm without.
CORNER_NM = 30.0
CORNER_FAIL_NM = 23.0

# Minimum widths of M6 and M7 in nm. Widths that are even multiples of it
# are illegal on both layers.
MIN_WIDTH_NM = {"M6": 32, "M7": 32}

CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


# --------------------------------------------------------------------------
# V1 shapes by origin
# --------------------------------------------------------------------------

def v1_shapes(layout, top):
    layer = layout.find_layer(*V1)
    if layer is None:
        raise SystemExit("census: the GDS has no V1 layer")
    router = []
    cells = []
    iterator = top.begin_shapes_rec(layer)
    while not iterator.at_end():
        box = iterator.shape().bbox().transformed(iterator.trans())
        cell_name = layout.cell(iterator.cell_index()).name
        if CELL_NAME.search(cell_name):
            cells.append((box, cell_name, iterator.trans()))
        else:
            router.append(box)
        iterator.next()
    return router, cells


def corner_pairs(router, cells, dbu):
    # Grid hash of the cells' V1 by 100 nm bins
    bin_size = int(round(0.1 / dbu))
    grid = collections.defaultdict(list)
    for index, (box, _, _) in enumerate(cells):
        for bx in range(box.left // bin_size, box.right // bin_size + 1):
            for by in range(box.bottom // bin_size, box.top // bin_size + 1):
                grid[(bx, by)].append(index)

    pairs = []
    for box in router:
        seen = set()
        for bx in range(box.left // bin_size - 1, box.right // bin_size + 2):
            for by in range(box.bottom // bin_size - 1, box.top // bin_size + 2):
                for index in grid.get((bx, by), []):
                    if index in seen:
                        continue
                    seen.add(index)
                    other = cells[index][0]
                    gap_x = max(other.left - box.right, box.left - other.right)
                    gap_y = max(other.bottom - box.top, box.bottom - other.top)
                    if gap_x <= 0 or gap_y <= 0:
                        continue
                    distance = math.hypot(gap_x, gap_y) * dbu * 1000.0
                    if distance < CORNER_NM:
                        pairs.append((distance, box, index, gap_x * dbu * 1000.0, gap_y * dbu * 1000.0))
    return pairs


# --------------------------------------------------------------------------
# Wide wires
# --------------------------------------------------------------------------

def even_width_shapes(layout, top, dbu):
    found = collections.Counter()
    for name, key in (("M6", M6), ("M7", M7)):
        layer = layout.find_layer(*key)
        if layer is None:
            raise SystemExit(f"census: the GDS has no {name} layer")
        minimum = MIN_WIDTH_NM[name]
        iterator = top.begin_shapes_rec(layer)
        while not iterator.at_end():
            box = iterator.shape().bbox().transformed(iterator.trans())
            # M6 runs horizontally, so its width is the box's height
            width = box.height() if name == "M6" else box.width()
            length = box.width() if name == "M6" else box.height()
            width_nm = int(round(width * dbu * 1000.0))
            if length > width and width_nm % minimum == 0 and (width_nm // minimum) % 2 == 0:
                found[(name, width_nm)] += 1
            iterator.next()
    return found


# --------------------------------------------------------------------------
# Self-test faults
# --------------------------------------------------------------------------

def inject_faults(layout, top):
    # A router V1 10 nm beside and 18 nm above the first cell V1 found, and
    # a 64 nm M6 wire 1 um long beside it
    layer = layout.find_layer(*V1)
    iterator = top.begin_shapes_rec(layer)
    while not iterator.at_end():
        if CELL_NAME.search(layout.cell(iterator.cell_index()).name):
            break
        iterator.next()
    if iterator.at_end():
        raise SystemExit("census: no cell V1 to place the self-test landing beside")
    cut = iterator.shape().bbox().transformed(iterator.trans())
    nm = int(round(0.001 / layout.dbu))
    size = cut.width()
    left = cut.right + 10 * nm
    bottom = cut.top + 18 * nm
    top.shapes(layer).insert(db.Box(left, bottom, left + size, bottom + size))
    m6 = layout.find_layer(*M6)
    top.shapes(m6).insert(db.Box(cut.left, cut.bottom + 2000 * nm, cut.left + 1000 * nm, cut.bottom + 2064 * nm))
    print(f"self-test: landing at ({left * layout.dbu:.3f}, {bottom * layout.dbu:.3f}), 64 nm M6 wire above it")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true",
                        help="add one landing and one 64 nm M6 wire, which must be found")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    if args.self_test:
        inject_faults(layout, top)

    router, cells = v1_shapes(layout, top)
    if not router or not cells:
        raise SystemExit(f"census: {len(router)} router V1 and {len(cells)} cell V1 found, expected both")
    pairs = corner_pairs(router, cells, dbu)
    wide = even_width_shapes(layout, top, dbu)

    lines = [f"router V1: {len(router)}, cell V1: {len(cells)}"]
    histogram = collections.Counter(int(p[0]) for p in pairs)
    lines.append("corner distance nm: " + ", ".join(f"{d}: {histogram[d]}" for d in sorted(histogram)))
    failing = [p for p in pairs if p[0] < CORNER_FAIL_NM]
    by_master = collections.Counter(cells[p[2]][1] for p in failing)
    lines.append(f"landings under {CORNER_FAIL_NM:.0f} nm: {len(failing)}")
    for master, count in by_master.most_common():
        lines.append(f"  {master}: {count}")
    for distance, box, index, gap_x, gap_y in sorted(failing, key=lambda p: p[0])[:200]:
        cell_name, trans = cells[index][1], cells[index][2]
        local = cells[index][0].transformed(trans.inverted())
        lines.append(f"  at ({box.center().x * dbu:.3f}, {box.center().y * dbu:.3f}) {cell_name} "
                     f"cell V1 ({local.left * dbu:.3f}, {local.bottom * dbu:.3f}) "
                     f"gaps {gap_x:.1f} x {gap_y:.1f} nm, corner {distance:.1f} nm")
    wide_total = sum(wide.values())
    lines.append(f"M6 and M7 wires of an even multiple of the minimum width: {wide_total}")
    for (name, width), count in sorted(wide.items()):
        lines.append(f"  {name} {width} nm: {count}")

    found = len(failing) + wide_total
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")

    if args.self_test:
        if len(failing) == 0 or wide_total == 0:
            print("FAIL: census self-test found no landing or no wide wire in the layout")
            return 1
        print("PASS: census self-test found both patterns")
        return 0
    if found:
        print(f"FAIL: {len(failing)} landings and {wide_total} wide wires")
        return 1
    print("PASS: no landing and no wide wire")
    return 0


if __name__ == "__main__":
    sys.exit(main())
