#!/usr/bin/env python3
# ==========================================================================
# check_slvt.py  -  SLVT share of the standard cells
# ==========================================================================

import argparse
import collections
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

LIMIT_PCT        = 28.0
OPENROAD_SECONDS = 900
MACROS           = ["fakeregfile_128x64", "fakeram7_256x34", "fakeram_256x64"]

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(SL|L|R)$")
FLAVOURS      = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class CheckError(Exception):
    pass


# ==========================================================================
# Verilog netlist
# ==========================================================================

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam"}
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(",
                      re.DOTALL)
MODULE   = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)")


def verilog_masters(path):
    text = path.read_text(encoding="ascii")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", "; endmodule ;", text)

    # Instances per module first, then expanded from the top, so a
    # hierarchical netlist counts each module once per instance.
    contents = {}
    order = []
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = MODULE.match(statement)
        if match:
            current = match.group(1)
            contents[current] = collections.Counter()
            order.append(current)
            continue
        first = statement.split(None, 1)[0]
        if first == "endmodule":
            current = None
            continue
        if first in KEYWORDS or first.startswith("`"):
            continue
        if current is None:
            raise CheckError(f"{path}: statement outside a module: {statement[:60]!r}")
        match = INSTANCE.match(statement)
        if match is None:
            raise CheckError(f"{path}: unparsed statement {statement[:60]!r}")
        contents[current][match.group(1)] += 1

    if not order:
        raise CheckError(f"{path}: no module")
    used = {child for counts in contents.values() for child in counts if child in contents}
    tops = [name for name in order if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module, found {tops}")

    def expand(name, depth):
        if depth > 64:
            raise CheckError(f"{path}: module {name} nests too deep")
        total = collections.Counter()
        for master, count in contents[name].items():
            if master in contents:
                for leaf, leaf_count in expand(master, depth + 1).items():
                    total[leaf] += leaf_count * count
            else:
                total[master] += count
        return total

    return expand(tops[0], 0)


# ==========================================================================
# OpenROAD database
# ==========================================================================

def database_masters(path):
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not installed")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_db {{{path}}}\n"
                     "foreach inst [[ord::get_db_block] getInsts] {\n"
                     "  puts \"MASTER [[$inst getMaster] getName]\"\n"
                     "}\n"
                     "puts \"MASTERS END\"\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script.name],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=OPENROAD_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad did not read {path} within {OPENROAD_SECONDS} s")
    finally:
        pathlib.Path(script.name).unlink()
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "MASTERS END" not in lines:
        raise CheckError(f"openroad could not read {path}: {' '.join(lines[-3:])}")
    return collections.Counter(line.split()[1] for line in lines if line.startswith("MASTER "))


# ==========================================================================
# Share
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist or database")
    parser.add_argument("design", type=pathlib.Path, help="Verilog netlist or OpenROAD database (.odb)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    parser.add_argument("--macros", nargs="*", default=MACROS, help="masters that are not standard cells")
    arguments = parser.parse_args()

    try:
        if not arguments.design.is_file():
            raise CheckError(f"missing design {arguments.design}")
        if arguments.design.suffix == ".odb":
            masters = database_masters(arguments.design)
        else:
            masters = verilog_masters(arguments.design)

        counts = collections.Counter()
        for master, count in masters.items():
            if master in arguments.macros:
                counts["macro"] += count
            elif PHYSICAL_ONLY.match(master):
                counts["physical"] += count
            elif STANDARD_CELL.match(master):
                counts[FLAVOURS[STANDARD_CELL.match(master).group(1)]] += count
            else:
                raise CheckError(f"{master} is neither a standard cell nor a listed macro")
        cells = sum(counts[flavour] for flavour in FLAVOURS.values())
        if cells == 0:
            raise CheckError(f"no standard cells in {arguments.design}")
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"check_slvt: cannot run: {error}")
        print("FAIL")
        return 1

    print(f"design                   {arguments.design}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:24s} {counts[flavour]:8d}  {100.0 * counts[flavour] / cells:5.1f} %")
    print(f"{'standard cells':24s} {cells:8d}")
    print(f"{'fillers, taps, decaps':24s} {counts['physical']:8d}  not counted")
    print(f"{'macros':24s} {counts['macro']:8d}  not counted")

    share = 100.0 * counts["SLVT"] / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"{verdict}: SLVT share {share:.1f} % against a limit of {arguments.limit:.1f} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
