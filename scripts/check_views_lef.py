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
# Pin sides and order
# ==========================================================================

EDGES = ("west", "east", "south", "north")


def pin_places(pins, die):
    """Edge and layer of each pin, and the pins of each edge in order along
    it. Supply pins are held to their layers alone, since the grid pitch
    follows the outline."""
    x0, y0, x1, y1 = die
    places = {}
    order = {edge: {} for edge in EDGES}
    for name, pin in pins.items():
        supply = pin["use"] in ("POWER", "GROUND")
        found = set()
        for layer, rect in pin["shapes"]:
            if supply:
                found.add(("grid", layer))
                continue
            if rect[0] == x0:
                edge, along = "west", rect[1] + rect[3]
            elif rect[2] == x1:
                edge, along = "east", rect[1] + rect[3]
            elif rect[1] == y0:
                edge, along = "south", rect[0] + rect[2]
            elif rect[3] == y1:
                edge, along = "north", rect[0] + rect[2]
            else:
                edge, along = "inside", None
            found.add((edge, layer))
            if along is not None:
                order[edge].setdefault(along, set()).add(name)
        places[name] = found
    # Pins level with each other along an edge form one group, whose own
    # order is free
    order = {edge: [sorted(order[edge][along]) for along in sorted(order[edge])] for edge in EDGES}
    return places, order


def describe(found):
    return ", ".join(f"{edge} {layer}" for edge, layer in sorted(found)) or "no shape"


def compare_order(lef, reference):
    problems = []
    size = lef["size"]
    ours, our_order = pin_places(lef["pins"], (0, 0, size[0], size[1]))
    theirs, their_order = pin_places(reference["pins"], reference["die"])
    for name in sorted(set(theirs) - set(ours)):
        problems.append(f"pin {name} of the reference is missing")
    for name in sorted(set(ours) - set(theirs)):
        problems.append(f"pin {name} is not in the reference")
    for name in sorted(set(ours) & set(theirs)):
        if ours[name] != theirs[name]:
            problems.append(f"pin {name} on {describe(ours[name])}, on {describe(theirs[name])} in the reference")
    for edge in EDGES:
        mine, wanted = our_order[edge], their_order[edge]
        for index, (group, other) in enumerate(zip(mine, wanted)):
            if group != other:
                problems.append(f"{edge} order differs at place {index + 1}: {' '.join(group)}, "
                                f"{' '.join(other)} in the reference")
                break
        else:
            if len(mine) != len(wanted):
                problems.append(f"{edge} edge holds {len(mine)} places, {len(wanted)} in the reference")
    counts = {edge: sum(len(group) for group in our_order[edge]) for edge in EDGES}
    return problems, counts


def reordered(path, units, work):
    """Two copies of the abstract: one with two west pins on one layer
    swapped, one with the first east pin moved onto the west edge."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    blocks = {}
    name = None
    for index, line in enumerate(lines):
        match = re.match(r"\s+PIN (\S+)$", line)
        if match:
            name = match.group(1)
        elif name and re.match(r"\s+RECT\s", line):
            blocks.setdefault(name, []).append(index)
        elif name and line.strip() == f"END {name}":
            name = None

    lef = read_lef(path, units)
    _, order = pin_places(lef["pins"], (0, 0, lef["size"][0], lef["size"][1]))
    layer_of = {name: next(iter(lef["pins"][name]["shapes"]))[0] for name in lef["pins"]}
    west = [group[0] for group in order["west"] if len(group) == 1 and len(blocks.get(group[0], [])) == 1]
    pairs = list(zip(west, west[1:])) + list(zip(west, west[2:]))
    pair = next(((first, second) for first, second in pairs if layer_of[first] == layer_of[second]), None)
    east = [group[0] for group in order["east"] if len(blocks.get(group[0], [])) == 1]
    if pair is None or not east:
        raise CheckError(f"{path}: no two west pins on one layer, or no east pin")

    swapped = list(lines)
    first, second = blocks[pair[0]][0], blocks[pair[1]][0]
    swapped[first], swapped[second] = lines[second], lines[first]
    swapped_path = os.path.join(work, "swapped_pins.lef")
    with open(swapped_path, "w") as handle:
        handle.write("\n".join(swapped))

    moved = list(lines)
    index = blocks[east[0]][0]
    match = re.match(r"(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)", lines[index])
    if match is None:
        raise CheckError(f"{path}: unparsed rectangle of pin {east[0]}")
    values = [float(value) for value in match.group(2, 3, 4, 5)]
    values = [0.0, values[1], values[2] - values[0], values[3]]
    moved[index] = match.group(1) + " ".join(f"{value:.3f}" for value in values) + match.group(6)
    moved_path = os.path.join(work, "moved_edge.lef")
    with open(moved_path, "w") as handle:
        handle.write("\n".join(moved))
    return (swapped_path, pair), (moved_path, east[0])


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
    parser.add_argument("--outline", nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="frozen die area in um")
    parser.add_argument("--top-signal-layer", help="highest layer that signals may use")
    parser.add_argument("--work", required=True)
    parser.add_argument("--same-order", action="store_true",
                        help="hold only the pin set, each pin's edge and layer, and the order along each "
                             "edge to the database, which is then that of another outline")
    parser.add_argument("--self-test", action="store_true",
                        help="expect a failure on a moved pin, or with --same-order on two swapped "
                             "west pins and on a pin moved to another edge")
    arguments = parser.parse_args()
    if not arguments.same_order and (arguments.outline is None or arguments.top_signal_layer is None):
        parser.error("--outline and --top-signal-layer are required without --same-order")

    if arguments.same_order:
        return same_order(arguments)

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


def same_order(arguments):
    try:
        reference = read_database(arguments.database, arguments.work)
        units = reference["units"]
        if arguments.self_test:
            (swapped, pair), (moved, name) = reordered(arguments.lef, units, arguments.work)
            swap_problems, _ = compare_order(read_lef(swapped, units), reference)
            move_problems, _ = compare_order(read_lef(moved, units), reference)
        else:
            lef = read_lef(arguments.lef, units)
            problems, counts = compare_order(lef, reference)
    except (CheckError, OSError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL: check_views_lef: {error}")
        sys.exit(1)

    if arguments.self_test:
        swap_caught = [problem for problem in swap_problems if problem.startswith("west order ")
                       and problem.endswith(f": {pair[1]}, {pair[0]} in the reference")]
        move_caught = [problem for problem in move_problems if problem.startswith(f"pin {name} on west ")]
        if not swap_caught or not move_caught:
            print(f"FAIL: check_views_lef self-test: west pins {pair[0]} and {pair[1]} swapped "
                  f"{'caught' if swap_caught else 'not caught'}, pin {name} moved to the west edge "
                  f"{'caught' if move_caught else 'not caught'}")
            sys.exit(1)
        print(f"PASS: check_views_lef self-test: west pins {pair[0]} and {pair[1]} swapped caught "
              f"({swap_caught[0]}); pin {name} moved to the west edge caught ({move_caught[0]})")
        return

    for problem in problems[:30]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL: {arguments.lef}: {len(problems)} differences in pin sides, layers or order "
              f"from {arguments.database}")
        sys.exit(1)
    print(f"PASS: {arguments.lef}: {len(lef['pins'])} pins on the edges and layers of {arguments.database}, "
          f"in its order along each edge (west {counts['west']}, east {counts['east']}, "
          f"south {counts['south']}, north {counts['north']})")


if __name__ == "__main__":
    main()
