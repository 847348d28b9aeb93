#!/usr/bin/env python3
# ==========================================================================
# check_views_liberty.py  -  block timing model against flat timing
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys

# Setup and hold come from the same timer and the same paths as the model,
# which keeps five decimals, so any larger difference is another corner,
# another constraint or another netlist.
CONSTRAINT_TOLERANCE_PS = 1.0

# Clock to output is read from a table over load, interpolated at the load
# of the constraints plus the model's own pin capacitance, as a timer does.
# The table is measured at loads on either side of that point, and the
# straight line between them is well within a picosecond of the curve.
OUTPUT_TOLERANCE_PS = 1.0

# Capacitance is written with four decimals
CAPACITANCE_TOLERANCE_FF = 0.001

SESSION_SECONDS = 3600
HERE = os.path.dirname(os.path.abspath(__file__))


class CheckError(Exception):
    pass


# ==========================================================================
# Liberty reader
# ==========================================================================

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.DOTALL)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []
        self.estimate = False


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    # Comments go, except the estimate marks that derate_model.py writes
    tokens = ["@estimate" if token.startswith("/* estimate") else token for token in TOKEN.findall(text)
              if token.strip() and token != "\\\n" and (not token.startswith("/*") or token.startswith("/* estimate"))]
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: file ends inside a group")
        position += 1
        return tokens[position - 1]

    def parse_body(group):
        while True:
            name = take()
            if name == "}":
                return
            if name == "@estimate":
                group.estimate = True
                continue
            mark = take()
            if mark == ":":
                value = []
                while tokens[position] != ";":
                    value.append(take())
                take()
                group.attributes[name] = " ".join(value).strip('"')
            elif mark == "(":
                args = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        args.append(token.strip('"'))
                take()
                after = take()
                if after == "{":
                    child = Group(name, args)
                    parse_body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.attributes.setdefault(name, args)
                else:
                    raise CheckError(f"{path}: unparsed statement {name}({', '.join(args)}) {after}")
            else:
                raise CheckError(f"{path}: unparsed statement {name} {mark}")

    if take() != "library" or take() != "(":
        raise CheckError(f"{path} is not a Liberty library")
    name = take().strip('"')
    take()
    if take() != "{":
        raise CheckError(f"{path}: malformed library header")
    library = Group("library", [name])
    parse_body(library)
    return library


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in value.replace('"', "").split(",") if item.strip()]


def model_pins(library):
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise CheckError(f"expected one cell in library {library.args[0]}, found {len(cells)}")
    pins = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else [item for item in group.groups if item.kind == "pin"] \
            if group.kind == "bus" else []
        for pin in members:
            pins[pin.args[0]] = pin
    return pins


class Table:
    def __init__(self, group):
        self.estimate = group.estimate
        self.values = numbers(group.attributes.get("values", []))
        self.index = numbers(group.attributes["index_1"]) if "index_1" in group.attributes else None
        if not self.values or (self.index and len(self.index) != len(self.values)):
            raise CheckError(f"table {group.kind} has no values or a mismatched index")

    def at(self, load):
        if self.index is None:
            return self.values[0]
        index, values = self.index, self.values
        for low in range(len(index) - 1):
            if load <= index[low + 1] or low == len(index) - 2:
                fraction = (load - index[low]) / (index[low + 1] - index[low])
                return values[low] + fraction * (values[low + 1] - values[low])
        return values[0]


# ==========================================================================
# Flat timing
# ==========================================================================

def flat_timing(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    output = os.path.abspath(os.path.join(arguments.work, "flat.tsv"))
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ,
                       CHECK_OUTPUT=output,
                       CHECK_LIBS=" ".join(arguments.libs),
                       CHECK_DATABASE=os.path.abspath(arguments.database),
                       CHECK_SPEF=os.path.abspath(arguments.spef),
                       CHECK_SDC=os.path.abspath(arguments.sdc),
                       CHECK_ROOT=os.getcwd())
    try:
        with open(os.path.join(arguments.work, "flat.log"), "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                     os.path.join(HERE, "check_views_liberty.tcl")],
                                    cwd=arguments.work, env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"flat timing session did not finish: {error}")
    if result.returncode != 0 or not os.path.exists(output):
        raise CheckError(f"flat timing session failed, see {arguments.work}/flat.log")
    return output


def read_flat(path):
    flat = {"ports": {}, "clocks": {}, "inputs": {}, "outputs": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "port" and len(fields) == 3:
                flat["ports"][fields[1]] = fields[2]
            elif kind == "clock" and len(fields) == 3:
                flat["clocks"][fields[1]] = float(fields[2])
            elif kind == "input" and len(fields) == 8:
                key = tuple(fields[1:6])
                value = (float(fields[6]), fields[7] == "1")
                if key not in flat["inputs"] or value[0] > flat["inputs"][key][0]:
                    flat["inputs"][key] = value
            elif kind == "output" and len(fields) == 8:
                flat["outputs"][tuple(fields[1:6])] = (float(fields[6]), fields[7] == "1")
            else:
                raise CheckError(f"{path}: unparsed line {line.strip()!r}")
    if not flat["ports"] or not flat["clocks"] or not flat["inputs"] or not flat["outputs"]:
        raise CheckError(f"{path} lacks ports, clocks, inputs or outputs")
    return flat


def external_load(sdc):
    with open(sdc) as handle:
        loads = re.findall(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", handle.read(), re.MULTILINE)
    if len(loads) != 1:
        raise CheckError(f"{sdc}: expected one 'set_load VALUE [all_outputs]', found {len(loads)}")
    return float(loads[0])


# ==========================================================================
# Comparison
# ==========================================================================

def compare(model_path, flat, load):
    pins = model_pins(read_liberty(model_path))
    problems = []
    rows = []

    missing = sorted(set(flat["ports"]) - set(pins))
    if missing:
        problems.append(f"{len(missing)} ports missing from the model, first {missing[0]}")

    # Model arcs by (port, edge, check, clock, clock edge)
    constraints = {}
    clocked = {}
    for name, pin in pins.items():
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "")
            clock = timing.attributes.get("related_pin", "")
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            if match:
                clock_edge = "rise" if match.group(2) == "rising" else "fall"
                for table in timing.groups:
                    edge = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table.kind)
                    if edge:
                        table = Table(table)
                        constraints[(name, edge, match.group(1), clock, clock_edge)] = (table.at(0.0), table.estimate)
            match = re.fullmatch(r"(rising|falling)_edge", kind)
            if match:
                clock_edge = "rise" if match.group(1) == "rising" else "fall"
                for table in timing.groups:
                    edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if edge:
                        pin_load = float(pin.attributes.get("capacitance", 0.0))
                        table = Table(table)
                        clocked[(name, edge, "max", clock, clock_edge)] = (table.at(load + pin_load), table.estimate)

    # Setup and hold of every input. A figure whose flat path passes a
    # macro must be marked as an estimate in the model.
    estimates = 0
    for key, (value, estimate) in sorted(flat["inputs"].items()):
        estimates += estimate
        if key not in constraints:
            problems.append(f"{key[0]} has no {key[2]} arc to {key[3]} {key[4]} for a {key[1]} "
                            f"({value:.2f} ps flat)")
            continue
        model, marked = constraints[key]
        rows.append((*key, value, model, estimate))
        if abs(model - value) > CONSTRAINT_TOLERANCE_PS:
            problems.append(f"{key[0]} {key[2]} {key[1]} {model:.2f} ps in the model, {value:.2f} ps flat")
        if estimate and not marked:
            problems.append(f"{key[0]} {key[2]} {key[1]} passes a macro and is not marked as an estimate")
    for key in sorted(set(constraints) - set(flat["inputs"])):
        problems.append(f"{key[0]} has a {key[2]} arc to {key[3]} that flat timing does not see")

    # Clock to output of every output, late, and the early spread
    spread = (0.0, None)
    for key, (value, estimate) in sorted(flat["outputs"].items()):
        if key[2] == "min":
            late = flat["outputs"].get(key[:2] + ("max",) + key[3:])
            if late and late[0] - value > spread[0]:
                spread = (late[0] - value, key[0])
            continue
        estimates += estimate
        if key not in clocked:
            problems.append(f"{key[0]} has no arc from {key[3]} {key[4]} for a {key[1]} ({value:.2f} ps flat)")
            continue
        model, marked = clocked[key]
        rows.append((*key, value, model, estimate))
        if abs(model - value) > OUTPUT_TOLERANCE_PS:
            problems.append(f"{key[0]} clock to output {key[1]} {model:.2f} ps in the model at "
                            f"{load:g} fF, {value:.2f} ps flat")
        if estimate and not marked:
            problems.append(f"{key[0]} clock to output {key[1]} passes a macro and is not marked as an estimate")
    for key in sorted(set(clocked) - set(flat["outputs"])):
        problems.append(f"{key[0]} has an arc from {key[3]} that flat timing does not see")

    # Clock pins
    for name, capacitance in sorted(flat["clocks"].items()):
        if name not in pins or "capacitance" not in pins[name].attributes:
            problems.append(f"clock pin {name} has no capacitance in the model")
            continue
        model = float(pins[name].attributes["capacitance"])
        rows.append((name, "", "capacitance", "", "", capacitance, model, False))
        if abs(model - capacitance) > CAPACITANCE_TOLERANCE_FF:
            problems.append(f"clock pin {name} {model:.4f} fF in the model, {capacitance:.4f} fF flat")

    worst = {}
    for row in rows:
        kind = "capacitance" if row[2] == "capacitance" else ("clock to output" if row[2] == "max" else row[2])
        difference = abs(row[6] - row[5])
        if difference >= worst.get(kind, (-1.0,))[0]:
            worst[kind] = (difference, row[0])
    return problems, rows, worst, spread, estimates


def write_rows(path, rows):
    with open(path, "w") as handle:
        handle.write("port\tedge\tcheck\tclock\tclock_edge\tflat\tmodel\testimate\n")
        for row in rows:
            handle.write("\t".join(str(item) if not isinstance(item, float) else f"{item:.3f}"
                                   for item in row[:7]) + f"\t{'estimate' if row[7] else ''}\n")


def without_arc(model_path, work):
    """A copy of the model with the first setup arc removed."""
    with open(model_path) as handle:
        text = handle.read()
    mark = text.find("timing_type : setup_rising;")
    start = text.rfind("timing() {", 0, mark)
    pins = re.findall(r'pin\("([^"]+)"\)', text[:start])
    if mark < 0 or start < 0 or not pins:
        raise CheckError(f"{model_path}: no setup arc to remove")
    depth = 0
    for end in range(start, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    path = os.path.join(work, "without_arc.lib")
    with open(path, "w") as handle:
        handle.write(text[:start] + text[end + 1:])
    return path, pins[-1]


# ==========================================================================
# Command line
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="hold a block timing model to flat timing")
    parser.add_argument("model")
    parser.add_argument("--corner", required=True, help="name of the corner, for the verdict")
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the block's own SDC of the mode")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--flat", help="flat timing of an earlier session, instead of a new one")
    parser.add_argument("--self-test", metavar="OTHER_MODEL",
                        help="expect failures on the model of another corner and on a removed arc")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    label = f"{arguments.model} ({arguments.corner})"

    try:
        load = external_load(arguments.sdc)
        flat_path = arguments.flat or flat_timing(arguments)
        flat = read_flat(flat_path)

        if arguments.self_test:
            problems = compare(arguments.self_test, flat, load)[0]
            if not problems:
                print(f"FAIL: check_views_liberty self-test: {arguments.self_test} passes at {arguments.corner}")
                sys.exit(1)
            print(f"PASS: check_views_liberty self-test: {arguments.self_test} at {arguments.corner} "
                  f"fails with {len(problems)} differences ({problems[0]})")
            path, pin = without_arc(arguments.model, arguments.work)
            problems = compare(path, flat, load)[0]
            caught = [problem for problem in problems if problem.startswith(f"{pin} has no setup arc")]
            if not caught:
                print(f"FAIL: check_views_liberty self-test: setup arc of {pin} removed and not caught")
                sys.exit(1)
            print(f"PASS: check_views_liberty self-test: setup arc of {pin} removed, caught ({caught[0]})")
            return

        problems, rows, worst, spread, estimates = compare(arguments.model, flat, load)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: check_views_liberty: {label}: {error}")
        sys.exit(1)

    report = os.path.join(arguments.work, "comparison.tsv")
    write_rows(report, rows)
    for problem in problems[:30]:
        print(f"  {problem}")
    largest = ", ".join(f"{kind} {value[0]:.3f} at {value[1]}" for kind, value in sorted(worst.items()))
    print(f"  largest differences: {largest}")
    print(f"  early clock to output is up to {spread[0]:.1f} ps below the late value that the model "
          f"holds ({spread[1]})")
    print(f"  {estimates} of {len(rows)} figures pass a macro, rest on its typical-only view and are "
          f"estimates (see {report})")
    if problems:
        print(f"FAIL: {label}: {len(problems)} figures outside tolerance or missing")
        sys.exit(1)
    print(f"PASS: {label}: {len(rows)} port figures match flat timing within {CONSTRAINT_TOLERANCE_PS} ps "
          f"(setup, hold), {OUTPUT_TOLERANCE_PS} ps (clock to output at {load:g} fF) and "
          f"{CAPACITANCE_TOLERANCE_FF} fF (clock pins), {estimates} of them estimates")


if __name__ == "__main__":
    main()
