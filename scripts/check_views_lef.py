#!/usr/bin/env python3
# ==========================================================================
# check_views_lef.py  -  LEF abstract against the routed database
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys

# LEF coordinates are written in whole database units (1 nm), so pins and
# the outline must match exactly
SESSION_SECONDS = 900
HERE = os.path.dirname(os.path.abspath(__file__))

# Statements of a block abstract that this check reads or may pass over
SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "CLASS", "SYMMETRY",
           "SITE", "SHAPE", "PROPERTY", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
           "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNAMODEL", "MUSTJOIN"}


class CheckError(Exception):
    pass


# ==========================================================================
# Abstract
# ==========================================================================

def read_lef(path, units):
    def dbu(text):
        value = float(text) * units
        if abs(value - round(value)) > 1e-6:
            raise CheckError(f"{path}: coordinate {text} is not on the {1000 / units:g} nm grid")
        return int(round(value))

    macro = {"pins": {}, "obstructions": {}, "size": None, "origin": (0, 0), "foreign": None}
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro.get("name"):
                    raise CheckError(f"{path}:{number}: more than one MACRO")
                macro["name"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (dbu(words[1]), dbu(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (dbu(words[1]), dbu(words[2]))
            elif keyword == "FOREIGN":
                macro["foreign"] = (words[1], dbu(words[2]), dbu(words[3])) if len(words) > 4 else (words[1], 0, 0)
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "PORT":
                layer = None
            elif keyword == "OBS":
                section = "obstructions"
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                coordinates = [word for word in words[1:] if word != ";"]
                if coordinates[:1] == ["MASK"]:
                    coordinates = coordinates[2:]
                if layer is None or len(coordinates) != 4:
                    raise CheckError(f"{path}:{number}: unparsed rectangle {line.strip()!r}")
                rect = tuple(dbu(value) for value in coordinates)
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if section == "pin":
                    pin["shapes"].add((layer, rect))
                elif section == "obstructions":
                    macro["obstructions"].setdefault(layer, []).append(rect)
                else:
                    raise CheckError(f"{path}:{number}: rectangle outside a pin or OBS")
            elif keyword == "END":
                if len(words) > 1 and words[1] == "LIBRARY":
                    macro["complete"] = True
                elif len(words) > 1 and words[1] in macro["pins"]:
                    section = None
                elif len(words) == 1 and section == "obstructions":
                    section = None
            elif keyword not in SKIPPED:
                raise CheckError(f"{path}:{number}: unparsed statement {line.strip()!r}")
    if not macro.get("name") or macro["size"] is None:
        raise CheckError(f"{path}: no MACRO with a SIZE")
    if not macro.get("complete"):
        raise CheckError(f"{path} ends before END LIBRARY")
    return macro


# ==========================================================================
# Database
# ==========================================================================

def read_database(path, work):
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    output = os.path.join(work, "database.tsv")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, CHECK_DATABASE=os.path.abspath(path), CHECK_OUTPUT=output)
    try:
        with open(os.path.join(work, "database.log"), "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                     os.path.join(HERE, "check_views_lef.tcl")],
                                    cwd=work, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad could not read {path}: {error}")
    if result.returncode != 0 or not os.path.exists(output):
        raise CheckError(f"openroad failed on {path}, see {work}/database.log")

    database = {"pins": {}, "grid": [], "used": {}, "layers": []}
    with open(output) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "units":
                database["units"] = int(fields[1])
            elif fields[0] == "die":
                database["die"] = tuple(int(value) for value in fields[1:5])
            elif fields[0] == "pin":
                name, direction, use, layer = fields[1:5]
                pin = database["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": set()})
                pin["shapes"].add((layer, tuple(int(value) for value in fields[5:9])))
            elif fields[0] == "grid":
                database["grid"].append((fields[1], fields[2], tuple(int(value) for value in fields[3:7])))
            elif fields[0] == "layer":
                database["layers"].append(fields[1])
            elif fields[0] == "used":
                database["used"][fields[1]] = fields[2]
            else:
                raise CheckError(f"{output}: unparsed line {line.strip()!r}")
    if "die" not in database or not database["pins"] or not database["used"] or not database["layers"]:
        raise CheckError(f"{output} lacks the die, the pins, the layers or the used layers")
    return database


# ==========================================================================
# Comparison
# ==========================================================================

def covers(rects, area):
    """True when the union of rects covers the rectangle area."""
    x0, y0, x1, y1 = area
    xs = sorted({x0, x1} | {x for rect in rects for x in (rect[0], rect[2]) if x0 < x < x1})
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reach = y0
        for bottom, top in spans:
            if bottom > reach:
                break
            reach = max(reach, top)
        if reach < y1:
            return False
    return True


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def compare(lef, database, outline, top_signal_layer):
    problems = []
    units = database["units"]
    die = database["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline
    frozen = tuple(int(round(float(value) * units)) for value in outline)
    if die != frozen:
        problems.append(f"database die {die} is not the frozen outline {frozen}")
    if lef["size"] != (frozen[2] - frozen[0], frozen[3] - frozen[1]):
        problems.append(f"SIZE {lef['size'][0] / units} by {lef['size'][1] / units} is not the frozen outline")
    if lef["origin"] != (0, 0) or (lef["foreign"] and lef["foreign"][1:] != (0, 0)):
        problems.append("ORIGIN or FOREIGN offset is not 0 0")

    # Pins by name, direction, use, layer and position
    lef_pins, db_pins = lef["pins"], database["pins"]
    for name in sorted(set(db_pins) - set(lef_pins)):
        problems.append(f"pin {name} of the database is missing")
    for name in sorted(set(lef_pins) - set(db_pins)):
        problems.append(f"pin {name} is not in the database")
    for name in sorted(set(lef_pins) & set(db_pins)):
        ours, theirs = lef_pins[name], db_pins[name]
        if ours["direction"] != theirs["direction"]:
            problems.append(f"pin {name} is {ours['direction']}, {theirs['direction']} in the database")
        if ours["use"] != theirs["use"]:
            problems.append(f"pin {name} has use {ours['use']}, {theirs['use']} in the database")
        for layer, rect in sorted(ours["shapes"] - theirs["shapes"]):
            problems.append(f"pin {name} shape {layer} {[value / units for value in rect]} is not in the database")
        for layer, rect in sorted(theirs["shapes"] - ours["shapes"]):
            problems.append(f"pin {name} shape {layer} {[value / units for value in rect]} is missing")

    # Signal layers, and every layer that wires or cells use, are closed
    # over the whole outline
    if top_signal_layer not in database["layers"]:
        raise CheckError(f"the database has no routing layer {top_signal_layer}")
    signal = database["layers"][:database["layers"].index(top_signal_layer) + 1]
    closed = dict(database["used"])
    for layer in signal:
        closed.setdefault(layer, "signal layer")
    obstructions = lef["obstructions"]
    outline_rect = (0, 0, width, height)
    for layer, source in sorted(closed.items()):
        if not covers(obstructions.get(layer, []), outline_rect):
            problems.append(f"{layer} ({source}) is not obstructed over the whole outline")

    # The grid above them is covered shape by shape, by obstructions or by
    # the supply pins drawn on it
    grid_layers = sorted({layer for _, layer, _ in database["grid"]} - set(closed))
    if not grid_layers:
        problems.append(f"the database has no grid above {top_signal_layer}")
    pin_rects = {}
    for pin in lef_pins.values():
        for layer, rect in pin["shapes"]:
            pin_rects.setdefault(layer, []).append(rect)
    for net, layer, rect in database["grid"]:
        if layer not in grid_layers:
            continue
        blocking = obstructions.get(layer, []) + pin_rects.get(layer, [])
        if not any(contains(outer, rect) for outer in blocking):
            problems.append(f"{net} strap on {layer} at {[value / units for value in rect]} is not covered")

    # Nothing reaches past the outline
    for layer, rects in obstructions.items():
        for rect in rects:
            if not contains(outline_rect, rect):
                problems.append(f"obstruction on {layer} at {[value / units for value in rect]} leaves the outline")
    return problems, [layer for layer in database["layers"] if layer in closed], grid_layers


# ==========================================================================
# Command line
# ==========================================================================

def moved_pin(path, work):
    """A copy of the abstract with the first signal pin moved by 0.5 um."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    in_signal = False
    for index, line in enumerate(lines):
        if re.match(r"\s+PIN \S+$", line):
            name = line.split()[1]
        if re.match(r"\s+USE SIGNAL", line):
            in_signal = True
        match = re.match(r"(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)", line)
        if in_signal and match:
            values = [float(value) for value in match.group(2, 3, 4, 5)]
            values[1] += 0.5
            values[3] += 0.5
            lines[index] = match.group(1) + " ".join(f"{value:.3f}" for value in values) + match.group(6)
            moved = os.path.join(work, "moved_pin.lef")
            with open(moved, "w") as handle:
                handle.write("\n".join(lines))
            return moved, name
    raise CheckError(f"{path}: no signal pin to move")


def main():
    parser = argparse.ArgumentParser(description="hold the LEF abstract to the routed database")
    parser.add_argument("lef")
    parser.add_argument("database")
    parser.add_argument("--outline", nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="frozen die area in um")
    parser.add_argument("--top-signal-layer", required=True, help="highest layer that signals may use")
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", action="store_true", help="expect a failure on a moved pin")
    arguments = parser.parse_args()

    try:
        database = read_database(arguments.database, arguments.work)
        path = arguments.lef
        if arguments.self_test:
            path, name = moved_pin(arguments.lef, arguments.work)
        lef = read_lef(path, database["units"])
        problems, used, grid = compare(lef, database, arguments.outline, arguments.top_signal_layer)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL: check_views_lef: {error}")
        sys.exit(1)

    if arguments.self_test:
        caught = [problem for problem in problems if problem.startswith(f"pin {name} ")]
        if not caught:
            print(f"FAIL: check_views_lef self-test: pin {name} moved by 0.5 um and not caught")
            sys.exit(1)
        print(f"PASS: check_views_lef self-test: pin {name} moved by 0.5 um caught ({caught[0]})")
        return

    for problem in problems[:30]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL: {arguments.lef}: {len(problems)} differences from {arguments.database}")
        sys.exit(1)
    print(f"PASS: {arguments.lef}: {len(lef['pins'])} pins as in the database, outline "
          f"{lef['size'][0] / database['units']:g} by {lef['size'][1] / database['units']:g} um, "
          f"{' '.join(used)} obstructed over the outline, {' '.join(grid)} straps covered")


if __name__ == "__main__":
    main()
