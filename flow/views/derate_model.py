#!/usr/bin/env python3
# ==========================================================================
# derate_model.py  -  block timing model set to measured port timing
# ==========================================================================

import argparse
import os
import re
import sys

ESTIMATE = " /* estimate: passes a macro with a typical-only view */"


def fail(message):
    print(f"derate_model: error: {message}", file=sys.stderr)
    sys.exit(1)


# {key: (value, estimate)} for constraints and the tree, and
# {side: {key: {load: (arrival, slew, estimate)}}} for outputs
def read_measured(path):
    figures = {}
    outputs = {"max": {}, "min": {}}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "input" and len(fields) == 8:
                    figures[("input",) + tuple(fields[1:6])] = (float(fields[6]), fields[7] == "1")
                elif fields[0] == "tree" and len(fields) == 5:
                    figures[("tree",) + tuple(fields[1:4])] = (float(fields[4]), False)
                elif fields[0] == "output" and len(fields) == 10 and fields[3] in outputs:
                    key = ("output", fields[1], fields[2], fields[4], fields[5])
                    outputs[fields[3]].setdefault(key, {})[float(fields[6])] = \
                        (float(fields[7]), float(fields[8]), fields[9] == "1")
                else:
                    fail(f"{path}: unparsed line {line.strip()!r}")
    except (OSError, ValueError) as error:
        fail(str(error))
    if not figures or not outputs["max"]:
        fail(f"{path} lacks input, tree or output figures")
    if set(outputs["max"]) != set(outputs["min"]):
        different = sorted(set(outputs["max"]) ^ set(outputs["min"]))
        fail(f"{path}: {len(different)} outputs are measured on one side only, first {different[0]}")
    loads = {tuple(sorted(by_load)) for side in outputs.values() for by_load in side.values()}
    if len(loads) != 1:
        fail(f"{path}: outputs are measured at different loads")
    return figures, outputs, list(loads.pop())


# Early figures above the late ones are set to the late ones, so that a
# top never sees an early arrival or slew after the late one. The early
# slew measured at an output can exceed the late one by a few ps.
def clamp_early(outputs):
    early = {}
    clamped = {"arrival": [0, 0.0], "slew": [0, 0.0]}
    for key, by_load in outputs["min"].items():
        early[key] = {}
        for load, (arrival, slew, estimate) in by_load.items():
            late_arrival, late_slew = outputs["max"][key][load][:2]
            for name, value, late in (("arrival", arrival, late_arrival), ("slew", slew, late_slew)):
                if value > late:
                    clamped[name][0] += 1
                    clamped[name][1] = max(clamped[name][1], value - late)
            early[key][load] = (min(arrival, late_arrival), min(slew, late_slew), estimate)
    return early, clamped


# Walk the groups line by line. OpenSTA writes related_pin and timing_type
# ahead of the tables of each timing group.
def set_tables(model, lines, figures, outputs, loads):
    lines = list(lines)
    used = set()
    estimates = set()
    pin = None
    capacitance = None
    related = kind = table = None
    changed = 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)', stripped)
        if match:
            pin, capacitance = match.group(1), None
            continue
        match = re.match(r"capacitance : ([\d.eE+-]+);", stripped)
        if match and pin:
            capacitance = float(match.group(1))
        if stripped == "timing() {":
            related = kind = None
        match = re.match(r'related_pin : "([^"]+)";', stripped)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type : (\w+);", stripped)
        if match:
            kind = match.group(1)
            if not re.fullmatch(r"(setup|hold)_(rising|falling)|(rising|falling)_edge|(min|max)_clock_tree_path",
                                kind):
                fail(f"{model}: {pin} has a {kind} arc, which this script does not measure")
        match = re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(",
                         stripped)
        if match:
            table = match.group(1)
        if kind is None or table is None:
            continue

        edge = "rise" if table.startswith("rise") or table == "cell_rise" else "fall"
        check = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
        clocked = re.fullmatch(r"(rising|falling)_edge", kind)
        tree = re.fullmatch(r"(min|max)_clock_tree_path", kind)

        # Output tables over the load that a timer adds to the pin's own
        # capacitance, measured at each load
        index = re.match(r"(\s*)index_1\(", line)
        if index and clocked:
            if capacitance is None:
                fail(f"{model}: {pin} has no capacitance ahead of its tables")
            lines[number] = f'{index.group(1)}index_1("{", ".join(f"{capacitance + load:.5f}" for load in loads)}");'
            continue

        match = re.match(r'(\s*)values\("([^"]+)"\);', line)
        if not match:
            continue
        values = match.group(2).split(",")
        if check and table.endswith("constraint"):
            clock_edge = "rise" if check.group(2) == "rising" else "fall"
            key = ("input", pin, edge, check.group(1), related, clock_edge)
            if key not in figures or len(values) != 1:
                fail(f"no measured {check.group(1)} figure for {pin} {edge} against {related}")
            new, estimate = [figures[key][0]], figures[key][1]
        elif clocked and table.startswith(("cell_", "rise_transition", "fall_transition")):
            clock_edge = "rise" if clocked.group(1) == "rising" else "fall"
            key = ("output", pin, edge, related, clock_edge)
            if key not in outputs or len(values) != len(loads):
                fail(f"no measured clock to output for {pin} {edge} from {related}")
            column = 0 if table.startswith("cell_") else 1
            new = [outputs[key][load][column] for load in loads]
            estimate = any(outputs[key][load][2] for load in loads)
        elif tree and table.startswith("cell_"):
            key = ("tree", pin, tree.group(1), edge)
            if key not in figures or len(values) != 1:
                fail(f"no measured clock tree {tree.group(1)} for {pin} {edge}")
            new, estimate = [figures[key][0]], False
        else:
            continue
        used.add(key)
        if estimate:
            estimates.add(key)
        lines[number] = (f'{match.group(1)}values("{",".join(f"{value:.5f}" for value in new)}");'
                         + (ESTIMATE if estimate else ""))
        changed += 1

    # Every measured figure must have found its arc
    unused = sorted((set(figures) | set(outputs)) - used)
    if unused:
        fail(f"{len(unused)} measured figures have no arc in the model, first {unused[0]}")
    return lines, changed, estimates


def write_library(model, lines, name, comment, path):
    text = "\n".join(lines)
    text, count = re.subn(r'comment\s*: "";', f'comment                        : "{comment}";', text, count=1)
    if count != 1:
        fail(f"{model}: no empty library comment to fill")
    text, count = re.subn(r"^library \(\w+\) \{", f"library ({name}) {{", text, count=1)
    if count != 1:
        fail(f"{model}: no library header")
    with open(path + ".partial", "w") as handle:
        handle.write(text)


def macro_note(estimates):
    if estimates:
        return f"{len(estimates)} arcs pass a macro and are estimates, marked in place"
    return "No arc passes a macro, so none rests on the typical-only SRAM views"


def main():
    parser = argparse.ArgumentParser(description="set measured port timing into the late and early block models")
    parser.add_argument("model", help="written by write_timing_model")
    parser.add_argument("measured", help="port timing of the same session, with derates")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--output", required=True, help="late model")
    parser.add_argument("--early", required=True, help="early library")
    arguments = parser.parse_args()

    figures, outputs, loads = read_measured(arguments.measured)
    try:
        with open(arguments.model) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(str(error))
    header = re.match(r"library \((\w+)\) \{", lines[0])
    if not header:
        fail(f"{arguments.model}: no library header on the first line")
    late_name = header.group(1)
    early_name = f"{late_name}_early"
    source = (f"pwb in func mode at {arguments.corner}, from the routed database with its extracted "
              f"parasitics. Every arc carries the OCV derates of the block constraints.")

    late_lines, late_changed, late_estimates = set_tables(arguments.model, lines, figures, outputs["max"], loads)
    write_library(arguments.model, late_lines, late_name,
                  f"{source} Clock to output is the late arrival, and library {early_name} holds the early "
                  f"one. {macro_note(late_estimates)}.", arguments.output)

    # OpenSTA gives two rising_edge groups of one cell the tables of the
    # first, so the early arrival goes into a library of its own for
    # read_liberty -min. Its name must differ from the late one, or the
    # second read replaces the first.
    early, clamped = clamp_early(outputs)
    early_lines, early_changed, early_estimates = set_tables(arguments.model, lines, figures, early, loads)
    write_library(arguments.model, early_lines, early_name,
                  f"{source} Clock to output and output slew are the early figures, at most the late ones "
                  f"at each load. Setup, hold, clock tree and pin capacitance are those of library {late_name}. "
                  f"Read with read_liberty -min, and {late_name} with -max. {macro_note(early_estimates)}.",
                  arguments.early)

    os.replace(arguments.output + ".partial", arguments.output)
    os.replace(arguments.early + ".partial", arguments.early)
    print(f"derate_model: {arguments.output}, {late_changed} tables set to the measured port timing, "
          f"{len(late_estimates)} of them estimates")
    figures = sum(len(by_load) for by_load in early.values())
    print(f"derate_model: {arguments.early}, {early_changed} tables set to the early port timing, "
          f"{len(early_estimates)} of them estimates")
    for name, (count, largest) in clamped.items():
        print(f"derate_model: {count} of {figures} early {name} figures above the late ones by up to "
              f"{largest:.3f} ps, set to the late ones")


if __name__ == "__main__":
    main()
