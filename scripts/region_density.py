#!/usr/bin/env python3
# ==========================================================================
# region_density.py  -  placed cell density by floorplan region
# ==========================================================================

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
REGIONS = ("west", "park", "centre", "east")


def layout_constants():
    path = ROOT / "flow" / "floorplan" / "layout.tcl"
    constants = {}
    for match in re.finditer(r"^set ::pwb_(\w+)\s+([0-9.]+)", path.read_text(), re.M):
        constants[match.group(1)] = float(match.group(2))
    return constants


def overlap(low, high, other_low, other_high):
    return max(0.0, min(high, other_high) - max(low, other_low))


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -python -exit scripts/region_density.py DATABASE", file=sys.stderr)
        sys.exit(2)
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    x0, x1 = core.xMin() / dbu, core.xMax() / dbu

    # Region edges from the macro columns, as outline.py draws them
    macros = {inst.getMaster().getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    constants = layout_constants()
    park_width = macros["fakeregfile_128x64"].getMaster().getWidth() / dbu
    tag_width = macros["fakeram7_256x34"].getMaster().getWidth() / dbu
    entry_width = macros["fakeram_256x64"].getMaster().getWidth() / dbu
    west_end = x0 + constants["west_strip"]
    park_end = west_end + 2 * park_width + constants["park_channel"]
    east_start = x1 - (constants["l2_strip"] + tag_width + constants["pwc_channel"] + entry_width)
    edges = {"west": (x0, west_end), "park": (west_end, park_end),
             "centre": (park_end, east_start), "east": (east_start, x1)}

    free = dict.fromkeys(REGIONS, 0.0)
    for row in block.getRows():
        box = row.getBBox()
        height = (box.yMax() - box.yMin()) / dbu
        for region, (low, high) in edges.items():
            free[region] += height * overlap(box.xMin() / dbu, box.xMax() / dbu, low, high)

    cells = dict.fromkeys(REGIONS, 0.0)
    units = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE":
            continue
        box = inst.getBBox()
        centre = (box.xMin() + box.xMax()) / 2 / dbu
        area = master.getWidth() * master.getHeight() / dbu / dbu
        region = next((name for name, (low, high) in edges.items() if low <= centre < high), "east")
        cells[region] += area
        unit = re.split(r"[./]", inst.getName())[0]
        unit = unit if unit.startswith("u_") else "top level"
        units.setdefault(unit, dict.fromkeys(REGIONS, 0.0))[region] += area

    print(f"database {sys.argv[1]}")
    print(f"{'region':8s} {'from um':>8s} {'to um':>8s} {'rows um2':>9s} {'cells um2':>10s} {'density':>8s}")
    for region in REGIONS:
        low, high = edges[region]
        density = cells[region] / free[region] if free[region] else float("inf")
        print(f"{region:8s} {low:8.2f} {high:8.2f} {free[region]:9.0f} {cells[region]:10.0f} {100 * density:7.1f}%")
    total = sum(cells.values()) / sum(free.values())
    print(f"{'all':8s} {'':8s} {'':8s} {sum(free.values()):9.0f} {sum(cells.values()):10.0f} {100 * total:7.1f}%")
    print()
    print(f"{'unit':16s} " + " ".join(f"{region:>8s}" for region in REGIONS))
    for unit in sorted(units):
        print(f"{unit:16s} " + " ".join(f"{units[unit][region]:8.0f}" for region in REGIONS))


if __name__ == "__main__":
    main()
