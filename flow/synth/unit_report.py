#!/usr/bin/env python3
# ==========================================================================
# unit_report.py  -  synthesized cells and area by unit
# ==========================================================================

import argparse
import collections
import glob
import gzip
import os
import re
import sys

STAT = "build/flow/reports/asap7/pwb/base/synth_stat.txt"
SECTION = re.compile(r"^=== (.+) ===$")
CELL_LINE = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")
SUMMARY_NAMES = {"cells", "wires", "ports", "submodules"}


def fail(message):
    print(f"unit_report: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_stat(path):
    """Cell counts by module, as printed by Yosys stat for every module."""
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = SECTION.match(line)
            if match:
                current = None if " " in match.group(1) else match.group(1)
                if current is not None:
                    modules[current] = collections.Counter()
                continue
            if current is None:
                continue
            match = CELL_LINE.match(line)
            if match and match.group(3) not in SUMMARY_NAMES:
                modules[current][match.group(3)] += int(match.group(1))
    if not modules:
        fail(f"no module sections in {path}")
    return modules


def liberty_areas(platform):
    areas = {}
    files = glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_[LR]VT_SS_nldm_*.lib*"))
    files += glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_SLVT_SS_nldm_*.lib*"))
    files += glob.glob(os.path.join(platform, "lib", "NLDM", "fake*.lib"))
    if not files:
        fail(f"no Liberty files under {platform}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def kind_of(cell):
    if cell.startswith("fake"):
        return "macros"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock_gates"
    if cell.startswith("BUF"):
        return "buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="cells and area by unit from Yosys stat")
    parser.add_argument("--stat", default=STAT)
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--top", default="pwb")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.stat):
        fail(f"missing {arguments.stat}")
    modules = read_stat(arguments.stat)
    if arguments.top not in modules:
        fail(f"top module {arguments.top} not in {arguments.stat}")
    areas = liberty_areas(arguments.platform)

    def leaves(module):
        found = collections.Counter()
        for cell, count in modules[module].items():
            if cell in modules:
                for leaf, leaf_count in leaves(cell).items():
                    found[leaf] += count * leaf_count
            else:
                found[cell] += count
        return found

    units = {}
    for cell, count in modules[arguments.top].items():
        if cell in modules:
            unit = cell.split("$")[-1].split(".")[-1] if "$" in cell else cell
            units[unit] = leaves(cell)
        else:
            units.setdefault("top", collections.Counter())[cell] += count

    missing = sorted({cell for counts in units.values() for cell in counts if cell not in areas})
    if missing:
        fail(f"no Liberty area for {' '.join(missing[:5])}")

    columns = ["cells", "flops", "buffers", "clock_gates", "macros", "cell_um2", "macro_um2"]
    rows = []
    for unit in sorted(units, key=lambda name: -sum(units[name].values())):
        row = collections.Counter()
        for cell, count in units[unit].items():
            kind = kind_of(cell)
            if kind == "macros":
                row["macros"] += count
                row["macro_um2"] += count * areas[cell]
            else:
                row["cells"] += count
                row["cell_um2"] += count * areas[cell]
                if kind != "logic":
                    row[kind] += count
        rows.append((unit, row))

    total = collections.Counter()
    for _, row in rows:
        total.update(row)

    print(f"| {'Unit':16s} | " + " | ".join(f"{name:>11s}" for name in columns) + " |")
    print("|" + "---|" * (len(columns) + 1))
    for unit, row in rows + [("total", total)]:
        values = []
        for name in columns:
            value = row[name]
            values.append(f"{value:11.1f}" if name.endswith("um2") else f"{int(value):11d}")
        print(f"| {unit:16s} | " + " | ".join(values) + " |")


if __name__ == "__main__":
    main()
