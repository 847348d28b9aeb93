#!/usr/bin/env python3
# ==========================================================================
# run_xprop.py  -  four-state reset simulation in Icarus
# ==========================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))

import cell_models  # noqa: E402

BENCH           = HERE / "xprop_tb.sv"
COMPILE_SECONDS = 1800
RUN_SECONDS     = 1800

# Lines that the bench and the simulator are allowed to print
EXPECTED_LINES = [
    re.compile(r"^xprop: "),
    re.compile(r"^XPROP (PASS|FAIL)"),
    re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$"),
]


class CheckError(Exception):
    pass


def run(command, log_path, seconds):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} did not finish within {seconds} s")
    log_path.write_text(result.stdout)
    if result.returncode != 0:
        lines = result.stdout.splitlines()
        shown = [line for line in lines if "error" in line.lower()][:10] or lines[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log_path})\n" + "\n".join(shown))
    return result.stdout


def need_tools(*names):
    for name in names:
        if shutil.which(name) is None:
            raise CheckError(f"{name} is not installed")


# ==========================================================================
# Design sources
# ==========================================================================

def rtl_copy(work, source, patch):
    if patch is None:
        return source
    copy = work / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)
    need_tools("patch")
    run(["patch", "-p1", "--batch", "--forward", "-d", str(work), "-i", str(patch.resolve())],
        work / "patch.log", 60)
    return copy


def rtl_sources(rtl):
    files = [rtl / "pwb_pkg.sv"]
    files += sorted(path for path in rtl.glob("*.sv") if path.name != "pwb_pkg.sv")
    files += sorted(rtl.glob("macros/*.sv"))
    files += sorted(rtl.glob("sim/*.sv"))
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing RTL file {path}")
    return files


def netlist_sources(work, netlist):
    if not netlist.is_file():
        raise CheckError(f"missing netlist {netlist}")
    try:
        models = cell_models.build_cell_library(work)
    except cell_models.ModelError as error:
        raise CheckError(str(error))
    macros = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    if not macros:
        raise CheckError("no macro models in rtl/macros")
    return [netlist] + models + macros


# ==========================================================================
# Simulation
# ==========================================================================

def simulate(work, sources):
    need_tools("iverilog", "vvp")
    image = work / "xprop.vvp"
    # Concurrent assertions in the RTL are beyond Icarus and are left out
    run(["iverilog", "-g2012", "-gsupported-assertions", "-o", str(image), "-s", "xprop_tb", str(BENCH)]
        + [str(path) for path in sources],
        work / "iverilog.log", COMPILE_SECONDS)
    output = run(["vvp", "-n", str(image)], work / "vvp.log", RUN_SECONDS)

    lines = output.splitlines()
    for line in lines:
        if not any(pattern.match(line) for pattern in EXPECTED_LINES):
            raise CheckError(f"unexpected simulator output: {line}")
    verdicts = [line for line in lines if line.startswith("XPROP ")]
    if len(verdicts) != 1:
        raise CheckError(f"expected one verdict line, found {len(verdicts)}")
    return lines, verdicts[0]


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of pwb")
    parser.add_argument("--netlist", type=pathlib.Path, help="gate-level netlist instead of the RTL")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="RTL folder (default rtl)")
    parser.add_argument("--patch", type=pathlib.Path, help="patch applied to a copy of rtl/ first")
    parser.add_argument("--work", type=pathlib.Path, required=True, help="build folder")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the simulation finds an unknown output")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = str(arguments.netlist) if arguments.netlist else "RTL"
    if arguments.patch:
        design += f" with {arguments.patch}"

    try:
        if arguments.netlist:
            if arguments.patch:
                raise CheckError("--patch applies to the RTL only")
            sources = netlist_sources(work, arguments.netlist.resolve())
        else:
            sources = rtl_sources(rtl_copy(work, arguments.rtl.resolve(), arguments.patch))
        lines, verdict = simulate(work, sources)
    except CheckError as error:
        print(f"xprop: {design}: cannot run: {error}")
        print("XPROP FAIL")
        return 1

    for line in lines:
        if line.startswith("xprop:") or line.startswith("XPROP"):
            print(line)

    passed = verdict == "XPROP PASS"
    if arguments.expect_fail:
        caught = re.match(r"XPROP FAIL: \d+ unknown control output samples", verdict) is not None
        print(f"xprop self-test: {design}: {'fault caught' if caught else 'fault NOT caught'}")
        return 0 if caught else 1
    print(f"xprop: {design}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
