#!/usr/bin/env python3
# ==========================================================================
# drc_window_map.py  -  which die windows each DRC draw judged
# ==========================================================================
"""Reads the window files that the sign-off drc check leaves in each run
folder and prints, for each window of the die, how many draws judged it.

Run with the KLayout Python ($PYTHON_EXE):
    drc_window_map.py WIDTH_UM HEIGHT_UM NAME=FOLDER [NAME=FOLDER ...]
"""

import argparse
import glob
import math
import sys

import klayout.db as db

WINDOW_UM = 10.0

def windows(folder, columns, rows, width, height):
    found = set()
    files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not files:
        sys.exit(f"window map: no window files in {folder}/drc")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        # Long straps are kept whole, so the window lies at the median of the
        # shapes' centres
        xs, ys = [], []
        for layer in layout.layer_indexes():
            for polygon in db.Region(layout.top_cell().begin_shapes_rec(layer)).each():
                centre = polygon.bbox().center()
                xs.append(centre.x)
                ys.append(centre.y)
        if not xs:
            sys.exit(f"window map: {path} has no shape")
        x = sorted(xs)[len(xs) // 2] * layout.dbu
        y = sorted(ys)[len(ys) // 2] * layout.dbu
        found.add((int(x // (width / columns)), int(y // (height / rows))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    parser.add_argument("draws", nargs="+")
    args = parser.parse_args()
    columns, rows = math.ceil(args.width / WINDOW_UM), math.ceil(args.height / WINDOW_UM)

    counts = {}
    for draw in args.draws:
        name, folder = draw.split("=", 1)
        judged = windows(folder, columns, rows, args.width, args.height)
        print(f"{name}: {len(judged)} windows")
        for window in judged:
            counts[window] = counts.get(window, 0) + 1

    print(f"judged by at least one draw: {len(counts)} of {columns * rows}")
    print("draws per window, north at the top, '.' for none:")
    for row in reversed(range(rows)):
        line = "".join(str(min(counts.get((column, row), 0), 9)) if (column, row) in counts else "."
                       for column in range(columns))
        print(f"  {row:2d}  {line}")


if __name__ == "__main__":
    main()
