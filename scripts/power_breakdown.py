#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py  -  sign-off power by cell group and unit
# ==========================================================================
"""Sums the sign-off power check's instance table by group and by unit.

    power_breakdown.py build/signoff/pwb/power/instances.tsv [--macro-mw NAME=MW ...]
"""

import argparse
import collections
import csv
import re
import sys

MACROS = ("fakeregfile_128x64", "fakeram7_256x34", "fakeram_256x64")

# Power of each macro at full activity that the specification assumes
SPEC_MACRO_MW = {"fakeregfile_128x64": 2.5, "fakeram7_256x34": 3.0, "fakeram_256x64": 3.0}

GROUPS = ("macros", "flops", "clock tree buffers", "clock gates", "other logic")


def group_of(instance, cell):
    if cell in MACROS:
        return "macros"
    if re.match(r"(S?DFF|SDF|DHL|DLL)", cell):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith("clk_tree") or instance.startswith("apb_clk_tree"):
        return "clock tree buffers"
    return "other logic"


def unit_of(instance):
    name = instance.replace("\\", "")
    if name.startswith("clk_tree") or name.startswith("apb_clk_tree"):
        return "clock tree"
    match = re.match(r"(u_[a-z_]+)[/.]", name)
    if match:
        return match.group(1)
    match = re.match(r"(u_[a-z_]+)$", name)
    if match:
        return match.group(1)
    return "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--macro-mw", nargs="*", default=[], metavar="NAME=MW",
                        help="macro power at full activity, in place of the 850 MHz figures")
    args = parser.parse_args()

    macro_mw = dict(SPEC_MACRO_MW)
    for item in args.macro_mw:
        name, _, value = item.partition("=")
        if name not in MACROS or not value:
            raise SystemExit(f"power_breakdown: unreadable macro figure {item!r}")
        macro_mw[name] = float(value)

    by_group = collections.Counter()
    by_unit = collections.Counter()
    cells = collections.Counter()
    macro_count = collections.Counter()
    leakage_by_vt = collections.Counter()
    cells_by_vt = collections.Counter()
    rows = 0
    with open(args.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            raise SystemExit(f"power_breakdown: columns missing from {args.table}: {sorted(missing)}")
        for row in reader:
            try:
                total = float(row["total_w"]) * 1000.0
            except ValueError:
                raise SystemExit(f"power_breakdown: unreadable power in row {rows + 2}: {row}")
            group = group_of(row["instance"], row["cell"])
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", row["cell"])
            if flavour and "leakage_w" in row:
                try:
                    leakage_by_vt[flavour.group(1)] += float(row["leakage_w"]) * 1000.0
                except ValueError:
                    raise SystemExit(f"power_breakdown: unreadable leakage in row {rows + 2}: {row}")
                cells_by_vt[flavour.group(1)] += 1
            by_group[group] += total
            cells[group] += 1
            if group == "macros":
                macro_count[row["cell"]] += 1
                by_unit["macros"] += total
            else:
                by_unit[unit_of(row["instance"])] += total
            rows += 1
    if rows == 0:
        raise SystemExit("power_breakdown: the table has no rows")

    table_total = sum(by_group.values())
    spec_macros = sum(macro_mw[name] * count for name, count in macro_count.items())
    print(f"instances: {rows}, table total {table_total:.1f} mW")
    print("group                 cells      mW")
    for group in GROUPS:
        print(f"{group:20s} {cells[group]:7d} {by_group[group]:7.1f}")
    print("unit                       mW")
    for unit, power in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"{unit:20s} {power:7.1f}")
    if leakage_by_vt:
        print("leakage by threshold voltage   cells      mW")
        for flavour, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
            print(f"{label:28s} {cells_by_vt[flavour]:7d} {leakage_by_vt[flavour]:7.3f}")
    logic = table_total - by_group["macros"]
    print(f"logic without macros: {logic:.1f} mW")
    print(f"macros at the specification's figures: {spec_macros:.1f} mW "
          f"({', '.join(f'{count} x {name}' for name, count in sorted(macro_count.items()))})")
    print(f"block with macros at the specification's figures: {logic + spec_macros:.1f} mW")
    print(f"sign-off figure (table plus specification's macro figures): {table_total + spec_macros:.1f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
