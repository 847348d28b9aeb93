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

# The late and early models read as a pair by one timer give back their
# own tables, interpolated in single precision
PAIR_TOLERANCE_PS = 0.01

CLOCK_TO_OUTPUT = {"max": "clock to output", "min": "early clock to output"}

SESSION_SECONDS = 3600
HERE = os.path.dirname(os.path.abspath(__file__))


class CheckError(Exception):
    pass


class SelfTestFailure(Exception):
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

# A script in the work folder, with its output file named by CHECK_OUTPUT.
# Returns the output and the log.
def run_session(script, name, work, settings):
    os.makedirs(work, exist_ok=True)
    output = os.path.join(os.path.abspath(work), f"{name}.tsv")
    log_path = os.path.join(work, f"{name}.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, CHECK_OUTPUT=output, **settings)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                     os.path.join(HERE, script)],
                                    cwd=work, env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{name} session did not finish: {error}")
    if result.returncode != 0 or not os.path.exists(output):
        raise CheckError(f"{name} session failed, see {log_path}")
    return output, log_path


def flat_timing(arguments):
    return run_session("check_views_liberty.tcl", "flat", arguments.work,
                       {"CHECK_LIBS": " ".join(arguments.libs),
                        "CHECK_DATABASE": os.path.abspath(arguments.database),
                        "CHECK_SPEF": os.path.abspath(arguments.spef),
                        "CHECK_SDC": os.path.abspath(arguments.sdc),
                        "CHECK_ROOT": os.getcwd()})[0]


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

# Model arcs by (port, edge, check, clock, clock edge), clock to output
# read at the load plus the pin's own capacitance
def model_arcs(pins, load, side):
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
                        clocked[(name, edge, side, clock, clock_edge)] = (table.at(load + pin_load), table.estimate)
    return constraints, clocked


# side is max for the late model and min for the early library
def compare(model_path, flat, load, side="max"):
    pins = model_pins(read_liberty(model_path))
    label = CLOCK_TO_OUTPUT[side]
    problems = []
    rows = []

    missing = sorted(set(flat["ports"]) - set(pins))
    if missing:
        problems.append(f"{len(missing)} ports missing from the model, first {missing[0]}")
    constraints, clocked = model_arcs(pins, load, side)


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

    # Clock to output of every output on the model's side, and the early
    # spread
    spread = (0.0, None)
    for key, (value, estimate) in sorted(flat["outputs"].items()):
        if key[2] == "min":
            late = flat["outputs"].get(key[:2] + ("max",) + key[3:])
            if late and late[0] - value > spread[0]:
                spread = (late[0] - value, key[0])
        if key[2] != side:
            continue
        estimates += estimate
        if key not in clocked:
            problems.append(f"{key[0]} has no arc from {key[3]} {key[4]} for a {key[1]} ({value:.2f} ps flat)")
            continue
        model, marked = clocked[key]
        rows.append((*key, value, model, estimate))
        if abs(model - value) > OUTPUT_TOLERANCE_PS:
            problems.append(f"{key[0]} {label} {key[1]} {model:.2f} ps in the model at "
                            f"{load:g} fF, {value:.2f} ps flat")
        if estimate and not marked:
            problems.append(f"{key[0]} {label} {key[1]} passes a macro and is not marked as an estimate")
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
        kind = "capacitance" if row[2] == "capacitance" else CLOCK_TO_OUTPUT.get(row[2], row[2])
        difference = abs(row[6] - row[5])
        if difference >= worst.get(kind, (-1.0,))[0]:
            worst[kind] = (difference, row[0])
    return problems, rows, worst, spread, estimates


# ==========================================================================
# Early library
# ==========================================================================

# Every figure of a model but its clock-to-output values, which are the
# only ones that the early library holds apart from the late model
def fixed_figures(library):
    pins = model_pins(library)
    figures = {("cell",): [group.args[0] for group in library.groups if group.kind == "cell"]}
    for name, pin in pins.items():
        figures[(name, "direction")] = pin.attributes.get("direction")
        figures[(name, "capacitance")] = pin.attributes.get("capacitance")
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "")
            arc = (name, timing.attributes.get("related_pin", ""), kind)
            clocked = re.fullmatch(r"(rising|falling)_edge", kind)
            for table in timing.groups:
                field = "index_1" if clocked else "values"
                figures.setdefault(arc + (table.kind, field), []).append(numbers(table.attributes.get(field, [])))
    return figures


def same_figures(early_path, late_path):
    early = read_liberty(early_path)
    late = read_liberty(late_path)
    problems = []
    if early.args[0] != f"{late.args[0]}_early":
        problems.append(f"library {early.args[0]} is not named {late.args[0]}_early")
    early_figures = fixed_figures(early)
    late_figures = fixed_figures(late)
    for key in sorted(set(early_figures) | set(late_figures), key=str):
        if early_figures.get(key) != late_figures.get(key):
            problems.append(f"{' '.join(key)} is {shown(early_figures.get(key))} in the early library, "
                            f"{shown(late_figures.get(key))} in the late model")

    # Early tables at or below the late ones at every load
    early_tables = clocked_tables(early)
    for key, late_values in clocked_tables(late).items():
        above = [index for index, value in enumerate(early_tables.get(key, [])) if value > late_values[index]]
        if above:
            problems.append(f"{' '.join(key)} of the early library is above the late model at "
                            f"{len(above)} loads")
    return problems, len(late_figures)


def clocked_tables(library):
    tables = {}
    for name, pin in model_pins(library).items():
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "")
            if re.fullmatch(r"(rising|falling)_edge", kind):
                for table in timing.groups:
                    tables[(name, timing.attributes.get("related_pin", ""), kind, table.kind)] = \
                        numbers(table.attributes.get("values", []))
    return tables


def shown(figure):
    if isinstance(figure, list):
        return " ".join(",".join(f"{value:g}" for value in table) for table in figure)
    return str(figure)


def write_top(pins, cell, path):
    ports = {}
    for name, pin in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        direction, bits = ports.setdefault(base, (pin.attributes.get("direction"), []))
        if match:
            bits.append(int(match.group(2)))
    lines = [f"module top ({', '.join(ports)});"]
    for base, (direction, bits) in ports.items():
        if direction not in ("input", "output"):
            raise CheckError(f"port {base} has direction {direction}")
        lines.append(f"  {direction}{f' [{max(bits)}:{min(bits)}]' if bits else ''} {base};")
    lines.append(f"  {cell} u_{cell} ({', '.join(f'.{base}({base})' for base in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# The late model read with -max and the early library with -min in a top
# of one instance must give the late table as the max arrival and the early
# table as the min arrival at every output
def pair_timing(late_path, early_path, clocks, load, lefs, work):
    late = read_liberty(late_path)
    late_pins = model_pins(late)
    early_pins = model_pins(read_liberty(early_path))
    cell = [group.args[0] for group in late.groups if group.kind == "cell"][0]
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "top.v")
    write_top(late_pins, cell, netlist)
    output, log_path = run_session("check_views_liberty_pair.tcl", "pair", work,
                                   {"CHECK_LEFS": " ".join(os.path.abspath(lef) for lef in lefs),
                                    "CHECK_LATE": os.path.abspath(late_path),
                                    "CHECK_EARLY": os.path.abspath(early_path),
                                    "CHECK_NETLIST": netlist,
                                    "CHECK_CLOCKS": " ".join(clocks),
                                    "CHECK_LOAD": f"{load:g}"})

    problems = []
    with open(log_path) as handle:
        messages = [line.strip() for line in handle if re.match(r"\[(WARNING|ERROR)|(Warning|Error)\b", line)]
    problems += [f"pair session: {message}" for message in messages]

    measured = {}
    with open(output) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "arrival" or len(fields) != 7 or fields[3] not in ("min", "max"):
                raise CheckError(f"{output}: unparsed line {line.strip()!r}")
            key = (fields[1], fields[2], fields[3], fields[4], fields[5])
            value = float(fields[6])
            if key not in measured or (value > measured[key] if fields[3] == "max" else value < measured[key]):
                measured[key] = value

    expected = {}
    for side, pins in (("max", late_pins), ("min", early_pins)):
        expected.update({key: value for key, (value, _) in model_arcs(pins, load, side)[1].items()})
    worst = (0.0, None)
    for key in sorted(set(expected) | set(measured)):
        if key not in measured:
            problems.append(f"pair session: no {key[2]} arrival at {key[0]} {key[1]} from {key[3]} {key[4]}")
            continue
        if key not in expected:
            problems.append(f"pair session: {key[2]} arrival at {key[0]} {key[1]} from {key[3]} {key[4]} "
                            f"has no table")
            continue
        difference = abs(measured[key] - expected[key])
        if difference >= worst[0]:
            worst = (difference, key[0])
        if difference > PAIR_TOLERANCE_PS:
            problems.append(f"pair session: {key[2]} arrival at {key[0]} {key[1]} {measured[key]:.3f} ps, "
                            f"{'late' if key[2] == 'max' else 'early'} table {expected[key]:.3f} ps")
    return problems, len(expected), worst


# Late minus early clock to output of the tables, at the load
def table_spread(late_path, early_path, load):
    late = model_arcs(model_pins(read_liberty(late_path)), load, "max")[1]
    early = model_arcs(model_pins(read_liberty(early_path)), load, "min")[1]
    spread = (0.0, None)
    for key, (value, _) in early.items():
        other = late.get(key[:2] + ("max",) + key[3:])
        if other and other[0] - value > spread[0]:
            spread = (other[0] - value, key[0])
    return spread


def changed_hold(early_path, work):
    """A copy of the early library with its first hold figure 0.5 ps higher."""
    with open(early_path) as handle:
        text = handle.read()
    mark = text.find("timing_type : hold_rising;")
    match = re.compile(r'values\("([-\d.]+)"\);').search(text, mark)
    pins = re.findall(r'pin\("([^"]+)"\)', text[:mark])
    if mark < 0 or not match or not pins:
        raise CheckError(f"{early_path}: no hold figure to change")
    path = os.path.join(work, "changed_hold.lib")
    with open(path, "w") as handle:
        handle.write(text[:match.start(1)] + f"{float(match.group(1)) + 0.5:.5f}" + text[match.end(1):])
    return path, pins[-1]


def renamed(early_path, late_path, work):
    """A copy of the early library under the name of the late model."""
    late_name = read_liberty(late_path).args[0]
    with open(early_path) as handle:
        text = handle.read()
    text, count = re.subn(r"^library \(\w+\)", f"library ({late_name})", text, count=1)
    if count != 1:
        raise CheckError(f"{early_path}: no library header")
    path = os.path.join(work, "renamed.lib")
    with open(path, "w") as handle:
        handle.write(text)
    return path, late_name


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

def self_test(arguments, flat, load):
    problems = compare(arguments.self_test, flat, load)[0]
    if not problems:
        raise SelfTestFailure(f"{arguments.self_test} passes at {arguments.corner}")
    print(f"PASS: check_views_liberty self-test: {arguments.self_test} at {arguments.corner} "
          f"fails with {len(problems)} differences ({problems[0]})")

    path, pin = without_arc(arguments.model, arguments.work)
    problems = compare(path, flat, load)[0]
    caught = [problem for problem in problems if problem.startswith(f"{pin} has no setup arc")]
    if not caught:
        raise SelfTestFailure(f"setup arc of {pin} removed and not caught")
    print(f"PASS: check_views_liberty self-test: setup arc of {pin} removed, caught ({caught[0]})")

    if not arguments.early:
        return
    problems = compare(arguments.model, flat, load, "min")[0]
    caught = [problem for problem in problems if CLOCK_TO_OUTPUT["min"] in problem]
    if not caught:
        raise SelfTestFailure(f"{arguments.model} as the early library is not caught")
    print(f"PASS: check_views_liberty self-test: {arguments.model} as the early library fails with "
          f"{len(caught)} early differences ({caught[0]})")

    path, pin = changed_hold(arguments.early, arguments.work)
    problems = same_figures(path, arguments.model)[0]
    caught = [problem for problem in problems if problem.startswith(f"{pin} ") and "hold" in problem]
    if not caught:
        raise SelfTestFailure(f"hold of {pin} raised by 0.5 ps in the early library and not caught")
    print(f"PASS: check_views_liberty self-test: hold of {pin} raised by 0.5 ps in the early library, "
          f"caught ({caught[0]})")

    path, name = renamed(arguments.early, arguments.model, arguments.work)
    problems = pair_timing(arguments.model, path, sorted(flat["clocks"]), load, arguments.lefs,
                           os.path.join(arguments.work, "pair_renamed"))[0]
    if not problems:
        raise SelfTestFailure(f"early library named {name} reads as a pair with the late model")
    print(f"PASS: check_views_liberty self-test: early library named {name} fails as a pair "
          f"({len(problems)} found, first {problems[0]})")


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
    parser.add_argument("--late", metavar="LATE_MODEL",
                        help="hold the model as the early library of this late model")
    parser.add_argument("--lefs", nargs="+", help="technology LEF and block abstract, to read the pair")
    parser.add_argument("--self-test", metavar="OTHER_MODEL",
                        help="expect failures on the model of another corner and on a removed arc")
    parser.add_argument("--early", metavar="EARLY_LIBRARY",
                        help="with --self-test, also expect failures on bad early libraries")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    label = f"{arguments.model} ({arguments.corner})"
    side = "min" if arguments.late else "max"

    try:
        if (arguments.late or arguments.early) and not arguments.lefs:
            raise CheckError("the early library needs --lefs to be read as a pair")
        os.makedirs(arguments.work, exist_ok=True)
        load = external_load(arguments.sdc)
        flat_path = arguments.flat or flat_timing(arguments)
        flat = read_flat(flat_path)

        if arguments.self_test:
            try:
                self_test(arguments, flat, load)
            except SelfTestFailure as failure:
                print(f"FAIL: check_views_liberty self-test: {failure}")
                sys.exit(1)
            return

        problems, rows, worst, spread, estimates = compare(arguments.model, flat, load, side)
        if arguments.late:
            fixed_problems, fixed = same_figures(arguments.model, arguments.late)
            pair_problems, pair, pair_worst = pair_timing(arguments.late, arguments.model, sorted(flat["clocks"]),
                                                          load, arguments.lefs,
                                                          os.path.join(arguments.work, "pair"))
            problems += fixed_problems + pair_problems
            spread = table_spread(arguments.late, arguments.model, load)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: check_views_liberty: {label}: {error}")
        sys.exit(1)

    report = os.path.join(arguments.work, "comparison.tsv")
    write_rows(report, rows)
    for problem in problems[:30]:
        print(f"  {problem}")
    largest = ", ".join(f"{kind} {value[0]:.3f} at {value[1]}" for kind, value in sorted(worst.items()))
    print(f"  largest differences: {largest}")
    if arguments.late:
        print(f"  early clock to output is up to {spread[0]:.1f} ps below the late model at {load:g} fF "
              f"({spread[1]})")
        print(f"  read with -max {arguments.late} and -min {arguments.model}, {pair} arrivals equal "
              f"their tables within {pair_worst[0]:.3f} ps ({pair_worst[1]})")
    else:
        print(f"  early clock to output is up to {spread[0]:.1f} ps below the late value that the model "
              f"holds ({spread[1]})")
    print(f"  {estimates} of {len(rows)} figures pass a macro, rest on its typical-only view and are "
          f"estimates (see {report})")
    if problems:
        print(f"FAIL: {label}: {len(problems)} figures outside tolerance or missing")
        sys.exit(1)
    if arguments.late:
        print(f"PASS: {label}: {len(rows)} port figures match early flat timing within {CONSTRAINT_TOLERANCE_PS} ps "
              f"(setup, hold), {OUTPUT_TOLERANCE_PS} ps (early clock to output at {load:g} fF) and "
              f"{CAPACITANCE_TOLERANCE_FF} fF (clock pins), {estimates} of them estimates, {fixed} other "
              f"figures equal to {arguments.late}, {pair} arrivals of the pair within {PAIR_TOLERANCE_PS} ps "
              f"of the tables")
        return
    print(f"PASS: {label}: {len(rows)} port figures match flat timing within {CONSTRAINT_TOLERANCE_PS} ps "
          f"(setup, hold), {OUTPUT_TOLERANCE_PS} ps (clock to output at {load:g} fF) and "
          f"{CAPACITANCE_TOLERANCE_FF} fF (clock pins), {estimates} of them estimates")


if __name__ == "__main__":
    main()
