#!/usr/bin/env python3
# ==========================================================================
# check_clock_tree.py  -  clk insertion delay and skew at SS
# ==========================================================================

import argparse
import math
import os
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent

MAX_INSERTION_PS = 350.0
MAX_SKEW_PS      = 80.0
MACRO_PINS       = 20
OPENROAD_SECONDS = 3600
THREADS          = 4

MACROS = ["fakeregfile_128x64", "fakeram7_256x34", "fakeram_256x64"]

# Slow-corner Liberty of the flow, by family and release date
FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
FLAVOURS = ["LVT", "RVT", "SLVT"]


class CheckError(Exception):
    pass


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    path = pathlib.Path(flow_home) / "platforms" / "asap7"
    if not path.is_dir():
        raise CheckError(f"no ASAP7 platform in {path}")
    return path


def slow_liberty(platform):
    paths = []
    for flavour in FLAVOURS:
        for family, date in FAMILIES.items():
            plain = platform / "lib" / "NLDM" / f"asap7sc7p5t_{family}_{flavour}_SS_nldm_{date}.lib"
            packed = plain.with_name(plain.name + ".gz")
            if packed.is_file():
                paths.append(packed)
            elif plain.is_file():
                paths.append(plain)
            else:
                raise CheckError(f"missing slow-corner Liberty {plain}[.gz]")

    # The macros ship typical views only, which is all the kit has
    for macro in MACROS:
        path = platform / "lib" / "NLDM" / f"{macro}.lib"
        if not path.is_file():
            raise CheckError(f"missing macro Liberty {path}")
        paths.append(path)
    return paths


def run_openroad(script, environment, log_path):
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not installed")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), str(script)]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, text=True,
                                    env={**os.environ, **environment}, timeout=OPENROAD_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad did not finish within {OPENROAD_SECONDS} s (log {log_path})")
    lines = log_path.read_text().splitlines()
    errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("Error:")]
    if result.returncode != 0 or errors:
        shown = errors[:3] or lines[-3:]
        raise CheckError(f"openroad exited with {result.returncode} (log {log_path}): {' '.join(shown)}")
    return lines


# ==========================================================================
# Measurement
# ==========================================================================

def measure(database, spef, rc, work):
    platform = platform_dir()
    if not database.is_file():
        raise CheckError(f"missing database {database}")
    if spef is not None and not spef.is_file():
        raise CheckError(f"missing parasitics {spef}")
    if rc is not None and not rc.is_file():
        raise CheckError(f"missing wire settings {rc}")
    environment = {
        "PWB_CLOCK_DATABASE": str(database),
        "PWB_CLOCK_LIBERTY":  " ".join(str(path) for path in slow_liberty(platform)),
        "PWB_CLOCK_SPEF":     str(spef) if spef else "",
        "PWB_CLOCK_RC":       str(rc or platform / "setRC.tcl"),
    }
    lines = run_openroad(HERE / "check_clock_tree.tcl", environment, work / f"{database.stem}.log")

    port = None
    parasitics = None
    sinks = []
    done = False
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "PORT" and len(fields) == 2:
            port = float(fields[1])
        elif key == "PARASITICS" and len(fields) >= 2:
            parasitics = " ".join(fields[1:])
        elif key == "SINK" and len(fields) == 4:
            arrival = float(fields[2])
            if not math.isfinite(arrival) or abs(arrival) > 1e6:
                raise CheckError(f"no clk arrival at {fields[3]}")
            sinks.append((fields[1], arrival, fields[3]))
        elif key == "DONE" and len(fields) == 1:
            done = True
        elif key in ("PORT", "PARASITICS", "SINK", "DONE"):
            raise CheckError(f"unparsed line in {database.stem}.log: {line}")
    if not done:
        raise CheckError("the arrival report did not finish")
    if port is None or parasitics is None:
        raise CheckError("the arrival report has no port or parasitics line")
    if not sinks:
        raise CheckError("clk reaches no sink")
    return parasitics, [(cell, arrival - port, pin) for cell, arrival, pin in sinks]


def kind_of(cell):
    if cell in MACROS:
        return "macro clock pins"
    if cell.startswith("ICG"):
        return "clock gates"
    return "registers"


def judge(database, parasitics, sinks, limits):
    failures = []
    print(f"database                 {database}")
    print(f"corner                   SS 0.63 V 100 C, late arrivals with 5% derate")
    print(f"clk pin                  driven by BUFx2_ASAP7_75t_R, whose delay is counted")
    print(f"parasitics               {parasitics}")
    print()
    print(f"{'sinks':24s} {'count':>7s} {'min ps':>8s} {'max ps':>8s}")
    for kind in ["registers", "clock gates", "macro clock pins"]:
        arrivals = [arrival for cell, arrival, pin in sinks if kind_of(cell) == kind]
        if arrivals:
            print(f"{kind:24s} {len(arrivals):7d} {min(arrivals):8.1f} {max(arrivals):8.1f}")
        else:
            print(f"{kind:24s} {0:7d} {'-':>8s} {'-':>8s}")

    # Skew and insertion are judged at the sinks of the whole network, the
    # clock pins of registers and macros. A clock gate's clock pin is a node
    # inside the network, whose enable is timed by its gating check.
    endpoints = [sink for sink in sinks if kind_of(sink[0]) != "clock gates"]
    if not endpoints:
        raise CheckError("clk reaches no register or macro")
    ordered = sorted(endpoints, key=lambda sink: sink[1])
    earliest = ordered[0]
    latest = ordered[-1]
    skew = latest[1] - earliest[1]
    print()
    print(f"earliest sink            {earliest[1]:8.1f} ps  {earliest[2]}")
    print(f"latest sink              {latest[1]:8.1f} ps  {latest[2]}")
    print()
    print(f"macro clock pins by query:")
    macros = [sink for sink in sinks if kind_of(sink[0]) == "macro clock pins"]
    for cell, arrival, pin in sorted(macros, key=lambda sink: sink[2]):
        print(f"  {arrival:8.1f} ps  {pin}")
    print()

    print(f"{'figure':24s} {'measured':>10s} {'limit':>10s}")
    print(f"{'insertion delay, ps':24s} {latest[1]:10.1f} {limits.max_insertion:10.1f}")
    print(f"{'skew, ps':24s} {skew:10.1f} {limits.max_skew:10.1f}")
    print(f"{'macro clock pins':24s} {len(macros):10d} {limits.macro_pins:10d}")

    if latest[1] > limits.max_insertion:
        failures.append(f"insertion delay {latest[1]:.1f} ps is above {limits.max_insertion:.1f} ps")
    if skew > limits.max_skew:
        failures.append(f"skew {skew:.1f} ps is above {limits.max_skew:.1f} ps")
    if len(macros) != limits.macro_pins:
        failures.append(f"clk reaches {len(macros)} macro clock pins, not {limits.macro_pins}")
    return failures


# ==========================================================================
# Self-test
# ==========================================================================

DISCONNECT = """\
read_db {source}
foreach inst [[ord::get_db_block] getInsts] {{
  if {{[[$inst getMaster] getName] eq "fakeregfile_128x64"}} {{
    set iterm [$inst findITerm rclk]
    puts "DISCONNECTED [$inst getName]/rclk from [[$iterm getNet] getName]"
    $iterm disconnect
    break
  }}
}}
write_db {target}
"""


def disconnected_copy(database, work):
    target = work / "one_macro_clock_open.odb"
    script = work / "disconnect.tcl"
    script.write_text(DISCONNECT.format(source=database, target=target))
    lines = run_openroad(script, {}, work / "disconnect.log")
    if not any(line.startswith("DISCONNECTED") for line in lines) or not target.is_file():
        raise CheckError("no park macro clock pin to disconnect")
    return target


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="clk insertion delay and skew at the slow corner")
    parser.add_argument("database", type=pathlib.Path, help="OpenROAD database after clock tree synthesis")
    parser.add_argument("--spef", type=pathlib.Path, help="parasitics; without it they are estimated from placement")
    parser.add_argument("--rc", type=pathlib.Path,
                        help="wire resistance and capacitance for the estimate (default: the platform's)")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/checks/clock_tree"))
    parser.add_argument("--max-insertion", type=float, default=MAX_INSERTION_PS)
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW_PS)
    parser.add_argument("--macro-pins", type=int, default=MACRO_PINS)
    parser.add_argument("--self-test", action="store_true",
                        help="disconnect one macro clock pin in a copy and require a failure")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    database = arguments.database.resolve()
    spef = arguments.spef.resolve() if arguments.spef else None

    try:
        if arguments.self_test:
            database = disconnected_copy(database, work)
        rc = arguments.rc.resolve() if arguments.rc else None
        parasitics, sinks = measure(database, spef, rc, work)
        failures = judge(database, parasitics, sinks, arguments)
    except CheckError as error:
        print(f"check_clock_tree: cannot run: {error}")
        print("FAIL")
        return 1

    print()
    for failure in failures:
        print(f"FAIL: {failure}")

    if arguments.self_test:
        caught = any("macro clock pins" in failure for failure in failures)
        print(f"self-test: one open macro clock pin {'caught' if caught else 'NOT caught'}")
        return 0 if caught else 1
    if failures:
        return 1
    print("PASS: clk insertion delay, skew and macro clock pins within limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
