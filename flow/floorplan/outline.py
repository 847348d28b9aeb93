#!/usr/bin/env python3
# ==========================================================================
# outline.py  -  synthesized area against the frozen outline
# ==========================================================================

import argparse
import gzip
import os
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"

VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Units by the region that holds most of their cells
REGION_OF_UNIT = {
    "u_intake": "west",
    "u_release": "west",
    "u_park": "park",
    "u_sorter": "centre",
    "u_merge_table": "centre",
    "u_walker": "east",
    "u_apb": "south",
    "u_counters": "south",
}


def fail(message):
    print(f"outline.py: {message}", file=sys.stderr)
    sys.exit(1)


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*|\\\S+)")


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                modules[current] = []
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    if not modules:
        fail(f"no module in {path}")
    used = {kind for cells in modules.values() for kind, _ in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"expected one top module in {path}, found {tops}")
    return modules, tops[0]


def leaf_cells(modules, top):
    """Leaf cell instances as (type, unit), where unit is the top-level
    instance or the name prefix that holds the cell."""
    cells = []

    def walk(module, unit):
        for kind, name in modules[module]:
            here = unit
            if here is None:
                here = name.split(".")[0] if "." in name else name
            if kind in modules:
                walk(kind, here)
            else:
                cells.append((kind, here))

    walk(top, None)
    return cells


# --------------------------------------------------------------------------
# Cell and macro areas
# --------------------------------------------------------------------------

def liberty_areas(kinds):
    needed = set()
    for kind in kinds:
        match = re.search(r"_ASAP7_75t_(SL|R|L)$", kind)
        if match:
            needed.add(VT_OF_SUFFIX[match.group(1)])
    areas = {}
    for vt in sorted(needed):
        files = sorted((PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))
        if not files:
            fail(f"no SS Liberty for {vt} under {PLATFORM}")
        for path in files:
            opener = gzip.open if path.suffix == ".gz" else open
            cell = None
            with opener(path, "rt") as liberty:
                for line in liberty:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                    if match and cell and cell not in areas:
                        areas[cell] = float(match.group(1))
    return areas


def macro_size(kind):
    path = PLATFORM / "lef" / f"{kind}.lef"
    if not path.exists():
        return None
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", path.read_text(), re.M)
    if not match:
        fail(f"no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def layout_constants():
    path = Path(__file__).with_name("layout.tcl")
    constants = {}
    for match in re.finditer(r"^set ::pwb_(\w+)\s+([0-9.]+)", path.read_text(), re.M):
        constants[match.group(1)] = float(match.group(2))
    for name in ("west_strip", "park_channel", "pwc_channel", "l2_strip", "row_halo_x"):
        if name not in constants:
            fail(f"{path} has no ::pwb_{name}")
    return constants


# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

def frozen_outline(path):
    """DIE_AREA and CORE_AREA as the flow settings (flow/config.mk, or a
    variant's own file) pin them."""
    found = {}
    for name in ("DIE_AREA", "CORE_AREA"):
        match = re.search(rf"^export\s+{name}\s*=\s*([0-9. ]+)$", path.read_text(), re.M)
        if not match:
            fail(f"{path} sets no {name}")
        values = [float(value) for value in match.group(1).split()]
        if len(values) != 4:
            fail(f"{name} in {path} is not four figures")
        found[name] = values
    return found["DIE_AREA"], found["CORE_AREA"]


def main():
    parser = argparse.ArgumentParser(description="PWB synthesized area against the frozen outline")
    parser.add_argument("--netlist", default=str(ROOT / "build/flow/results/asap7/pwb/base/1_2_yosys.v"))
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"),
                        help="flow settings that pin DIE_AREA and CORE_AREA")
    args = parser.parse_args()

    if not Path(args.netlist).exists():
        fail(f"no netlist at {args.netlist}")
    modules, top = read_netlist(args.netlist)
    cells = leaf_cells(modules, top)
    kinds = Counter(kind for kind, _ in cells)

    areas = liberty_areas(kinds)
    macros = {}
    missing = []
    for kind in kinds:
        if kind in areas:
            continue
        size = macro_size(kind)
        if size is None:
            missing.append(kind)
        else:
            macros[kind] = size
    if missing:
        fail(f"no Liberty area or LEF size for {', '.join(sorted(missing))}")

    cell_area = 0.0
    macro_area = 0.0
    unit_area = Counter()
    for kind, unit in cells:
        if kind in macros:
            width, height = macros[kind]
            macro_area += width * height
        else:
            cell_area += areas[kind]
            unit_area[unit] += areas[kind]
    # Scan twins replace the flops before the floorplan is made, so the core
    # is sized for the scan netlist.
    scan_area = 0.0
    for kind, count in kinds.items():
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", kind)
        if match:
            twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            if twin not in areas:
                fail(f"no scan twin {twin} for {kind}")
            scan_area += count * (areas[twin] - areas[kind])
    cell_area += scan_area
    cell_count = sum(count for kind, count in kinds.items() if kind not in macros)
    macro_count = sum(count for kind, count in kinds.items() if kind in macros)

    die, core = frozen_outline(Path(args.config))
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    utilization = (cell_area + macro_area) / (core_width * core_height)

    # Report
    print(f"netlist            {args.netlist}")
    print(f"cells              {cell_count:8d}   {cell_area:10.1f} um2, "
          f"{scan_area:.1f} um2 of it for scan flops")
    print(f"macros             {macro_count:8d}   {macro_area:10.1f} um2")
    for kind, (width, height) in sorted(macros.items()):
        print(f"  {kind:22s} {kinds[kind]:4d} x {width:.3f} x {height:.3f} um")
    print(f"core               {core_width:.3f} x {core_height:.3f} um   "
          f"{core_width * core_height:10.1f} um2")
    print(f"die                {die_width:.3f} x {die_height:.3f} um   {die_width * die_height:10.1f} um2")
    print(f"utilization        {100 * utilization:.2f} %")
    print(f"aspect             {core_height / core_width:.4f}")

    # Regions
    layout = layout_constants()
    park_width, _ = macros.get("fakeregfile_128x64", (0.0, 0.0))
    tag_width, _ = macros.get("fakeram7_256x34", (0.0, 0.0))
    entry_width, _ = macros.get("fakeram_256x64", (0.0, 0.0))
    region_width = {
        "west": layout["west_strip"],
        "park": 2 * park_width + layout["park_channel"],
        "east": layout["l2_strip"] + tag_width + layout["pwc_channel"] + entry_width,
    }
    region_width["centre"] = core_width - sum(region_width.values())
    region_cells = Counter()
    for unit, area in unit_area.items():
        region_cells[REGION_OF_UNIT.get(unit, "centre")] += area
    region_cells["centre"] += region_cells.pop("south", 0.0)
    macro_in = Counter()
    for kind, (width, height) in macros.items():
        region = "park" if kind == "fakeregfile_128x64" else "east"
        macro_in[region] += kinds[kind] * width * height
    print()
    print(f"{'region':8s} {'width um':>9s} {'free um2':>9s} {'cells um2':>10s} {'density':>8s}")
    for region in ("west", "park", "centre", "east"):
        free = region_width[region] * core_height - macro_in[region]
        density = region_cells[region] / free if free > 0 else float("inf")
        print(f"{region:8s} {region_width[region]:9.2f} {free:9.0f} "
              f"{region_cells[region]:10.0f} {100 * density:7.1f}%")
    unassigned = sum(area for unit, area in unit_area.items() if unit not in REGION_OF_UNIT)
    print(f"cells without a unit name: {unassigned:.0f} um2, counted in the centre")


if __name__ == "__main__":
    main()
