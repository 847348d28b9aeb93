#!/usr/bin/env python3
# ==========================================================================
# approved_cells.py  -  yield-approved ASAP7 cell list and netlist check
# ==========================================================================

import argparse
import collections
import gzip
import multiprocessing
import os
import re
import subprocess
import sys
import tempfile

# ==========================================================================
# Installed libraries
# ==========================================================================

FAMILIES = {
    "AO":     "211120",
    "INVBUF": "220122",
    "OA":     "211120",
    "SEQ":    "220123",
    "SIMPLE": "211120",
}

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

CELL_NAME = re.compile(
    r"^(?P<base>[A-Z][A-Za-z0-9]*?)x(?P<drive>p?\d+(?:p\d+)?)(?P<suffix>[A-Za-z]*)_ASAP7_75t_(?P<vt>L|R|SL)$")
AND_OR_FAMILY = re.compile(r"^(AOI|OAI|AO|OA)\d+$")
MAX_AND_OR_INPUTS = 6


class LibertyError(Exception):
    pass


def fail(message):
    print(f"approved_cells: error: {message}", file=sys.stderr)
    sys.exit(1)


def liberty_paths(platform, flavours, corners):
    paths = []
    for vt in flavours:
        for corner in corners:
            for family, date in FAMILIES.items():
                name = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{date}.lib"
                plain = os.path.join(platform, "lib", "NLDM", name)
                packed = plain + ".gz"
                if os.path.isfile(packed):
                    paths.append(packed)
                elif os.path.isfile(plain):
                    paths.append(plain)
                else:
                    raise LibertyError(f"missing Liberty file {plain}[.gz]")
    return paths


def lef_paths(platform, flavours):
    paths = []
    for vt in flavours:
        path = os.path.join(platform, "lef", f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef")
        if not os.path.isfile(path):
            raise LibertyError(f"missing cell LEF {path}")
        paths.append(path)
    return paths


# ==========================================================================
# Liberty reader
# ==========================================================================

TOKEN = re.compile(r"""
    (?P<space>[ \t\r]+|\\\r?\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[^\s(){};,:"\\]+)
  | (?P<punct>[(){};,:])
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    line = 1
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            raise LibertyError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        position = match.end()
        if kind == "newline":
            line += 1
            yield kind, value, line - 1
        elif kind in ("comment", "space"):
            line += value.count("\n")
        else:
            if kind == "string":
                line += value.count("\n")
                value = value[1:-1]
            yield kind, value, line


def read_liberty(path):
    """Return {cell: {pin: direction}} from one Liberty file."""
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="ascii") as handle:
                text = handle.read()
        else:
            with open(path, encoding="ascii") as handle:
                text = handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise LibertyError(f"{path}: cannot read ({error})")

    stream = tokens(text, path)
    stack = []
    cells = {}
    pending = []

    # Statements are 'name : value ;', 'name ( args ) ;' or 'name ( args ) {'.
    # Some kit files end a simple attribute at the line end without ';'.
    for kind, value, line in stream:
        if kind == "newline":
            if len(pending) == 3 and pending[1] == ":":
                kind, value = "punct", ";"
            else:
                continue
        if kind == "punct" and value == "}":
            if pending:
                raise LibertyError(f"{path}:{line}: unterminated statement {' '.join(pending)}")
            if not stack:
                raise LibertyError(f"{path}:{line}: unbalanced closing brace")
            stack.pop()
            continue
        if kind == "punct" and value in ";{":
            statement = pending
            pending = []
            if value == "{":
                if len(statement) < 3 or statement[1] != "(" or statement[-1] != ")":
                    raise LibertyError(f"{path}:{line}: malformed group header {' '.join(statement)}")
                group = statement[0]
                args = [item for item in statement[2:-1] if item != ","]
                stack.append((group, args))
                if group == "cell" and len(stack) == 2:
                    if len(args) != 1:
                        raise LibertyError(f"{path}:{line}: cell group without one name")
                    cells[args[0]] = {}
                continue
            if len(statement) >= 3 and statement[1] == ":":
                if len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] == "pin" \
                        and statement[0] == "direction":
                    cells[stack[1][1][0]][stack[2][1][0]] = statement[2]
                continue
            if len(statement) >= 3 and statement[1] == "(" and statement[-1] == ")":
                continue
            if not statement:
                continue
            raise LibertyError(f"{path}:{line}: malformed statement {' '.join(statement[:6])}")
        pending.append(value)

    if stack or pending:
        raise LibertyError(f"{path}: file ends inside group {stack[-1][0] if stack else pending[0]}")
    if not cells:
        raise LibertyError(f"{path}: no cell groups")
    for cell, pins in cells.items():
        if not pins:
            raise LibertyError(f"{path}: cell {cell} has no pin with a direction")
    return cells


def read_lef_classes(path):
    classes = {}
    macro = None
    with open(path, encoding="ascii") as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro is not None and macro not in classes:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == macro:
                macro = None
    if not classes:
        raise LibertyError(f"{path}: no MACRO with a CLASS")
    return classes


# ==========================================================================
# Derivation
# ==========================================================================

def drive_strength(text):
    if text.startswith("p"):
        return float("0." + text[1:])
    return float(text.replace("p", "."))


def removal_reasons(cell, pins):
    match = CELL_NAME.match(cell)
    if match is None:
        raise LibertyError(f"cell name {cell} has no drive strength")
    reasons = []
    if drive_strength(match.group("drive")) < 1.0:
        reasons.append(f"drive x{match.group('drive')} below x1")
    if AND_OR_FAMILY.match(match.group("base")):
        inputs = sum(1 for direction in pins.values() if direction == "input")
        if inputs > MAX_AND_OR_INPUTS:
            reasons.append(f"{inputs} inputs")
    return reasons


def derive(arguments):
    platform = os.path.join(os.path.expandvars(arguments.platform))
    try:
        libraries = liberty_paths(platform, arguments.flavours, arguments.corners)
        lefs = lef_paths(platform, arguments.flavours)
        with multiprocessing.Pool(min(4, len(libraries))) as pool:
            by_file = dict(zip(libraries, pool.map(read_liberty, libraries)))
        lef_classes = {}
        for path in lefs:
            lef_classes.update(read_lef_classes(path))
    except LibertyError as error:
        fail(str(error))

    # One cell set per flavour, equal at every corner
    cells = {}
    for vt in arguments.flavours:
        seen = None
        for corner in arguments.corners:
            found = {}
            for path, content in by_file.items():
                if f"_{vt}_{corner}_" in os.path.basename(path):
                    found.update(content)
            if seen is not None and set(seen) != set(found):
                fail(f"{vt} cells differ between corners: {sorted(set(seen) ^ set(found))[:5]}")
            seen = found
        cells.update(seen)

    removed = {}
    for cell in sorted(cells):
        try:
            reasons = removal_reasons(cell, cells[cell])
        except LibertyError as error:
            fail(str(error))
        if reasons:
            removed[cell] = reasons

    # Fillers, decaps and taps have no Liberty view and stay on the list
    physical = sorted(cell for cell, kind in lef_classes.items()
                      if kind in ("CORE SPACER", "CORE WELLTAP") and cell not in cells)
    untimed = sorted(cell for cell in lef_classes if cell not in cells and cell not in physical)
    if untimed:
        fail(f"LEF cells without Liberty view: {' '.join(untimed[:5])}")

    approved = sorted(set(cells) - set(removed)) + physical

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "approved.txt"), "w") as handle:
        handle.write("\n".join(approved) + "\n")
    with open(os.path.join(arguments.out, "dont_use.txt"), "w") as handle:
        handle.write("\n".join(sorted(removed)) + "\n")
    with open(os.path.join(arguments.out, "removed.tsv"), "w") as handle:
        for cell in sorted(removed):
            handle.write(f"{cell}\t{'; '.join(removed[cell])}\n")

    print(f"Liberty files read   {len(libraries)}")
    print(f"cells in libraries   {len(cells) + len(physical)}")
    print(f"removed              {len(removed)}")
    print(f"approved             {len(approved)}")
    print(f"written to           {arguments.out}")
    for cell in sorted(removed):
        print(f"  removed {cell:32s} {'; '.join(removed[cell])}")


# ==========================================================================
# Netlist check
# ==========================================================================

VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.DOTALL)


def verilog_masters(path):
    with open(path, encoding="ascii", errors="strict") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"\bendmodule\b", ";", text)

    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    counts = collections.Counter()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in VERILOG_KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if match is None:
            raise LibertyError(f"{path}: unparsed statement {statement[:60]!r}")
        if match.group(1) not in modules:
            counts[match.group(1)] += 1
    return counts


def odb_masters(path):
    script = tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False)
    script.write(f"read_db {{{path}}}\n"
                 "foreach inst [[ord::get_db_block] getInsts] {\n"
                 "  puts \"MASTER [[$inst getMaster] getName]\"\n"
                 "}\n")
    script.close()
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1",
                                 "-exit", script.name],
                                capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise LibertyError(f"openroad could not list {path}: {error}")
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        raise LibertyError(f"openroad failed on {path}: {result.stderr.strip()[-300:]}")
    counts = collections.Counter()
    for line in result.stdout.splitlines():
        if line.startswith("MASTER "):
            counts[line.split()[1]] += 1
    return counts


def check(arguments):
    try:
        with open(arguments.approved) as handle:
            approved = {line.strip() for line in handle if line.strip()}
        if not approved:
            raise LibertyError(f"{arguments.approved} is empty")
        if not os.path.isfile(arguments.netlist):
            raise LibertyError(f"missing netlist {arguments.netlist}")
        if arguments.netlist.endswith(".odb"):
            counts = odb_masters(arguments.netlist)
        else:
            counts = verilog_masters(arguments.netlist)
    except (LibertyError, OSError, UnicodeDecodeError) as error:
        fail(str(error))
    if not counts:
        fail(f"no instances found in {arguments.netlist}")

    allowed = approved | set(arguments.allow)
    outside = {master: count for master, count in counts.items() if master not in allowed}
    total = sum(counts.values())
    print(f"instances            {total}")
    print(f"masters              {len(counts)}")
    for master in sorted(outside):
        print(f"  not approved {master:32s} {outside[master]}")
    if outside:
        print(f"FAIL: {sum(outside.values())} instances of {len(outside)} masters outside the approved list")
        sys.exit(1)
    print("PASS: every instance is on the approved list")


# ==========================================================================
# Command line
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="ASAP7 yield-approved cell list")
    commands = parser.add_subparsers(dest="command", required=True)

    derive_parser = commands.add_parser("derive", help="write approved.txt and dont_use.txt")
    derive_parser.add_argument("--platform", default="$FLOW_HOME/platforms/asap7")
    derive_parser.add_argument("--flavours", nargs="+", default=["LVT", "RVT", "SLVT"],
                               choices=sorted(VT_TAGS))
    derive_parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    derive_parser.add_argument("--out", default="build/flow/approved")

    check_parser = commands.add_parser("check", help="fail on any instance outside the list")
    check_parser.add_argument("netlist", help="Verilog netlist or OpenROAD database (.odb)")
    check_parser.add_argument("--approved", default="build/flow/approved/approved.txt")
    check_parser.add_argument("--allow", nargs="*", default=[],
                              help="macro masters that the list does not cover")

    arguments = parser.parse_args()
    if arguments.command == "derive":
        derive(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
