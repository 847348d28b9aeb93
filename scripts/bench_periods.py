#!/usr/bin/env python3
# ==========================================================================
# bench_periods.py  -  flush-start aim of the bench at several clk periods
# ==========================================================================

import argparse
import json
import pathlib
import re
import subprocess
import sys

SWEEP_LINE = re.compile(r"^NOTE request for (\w+) met the start of a queued flush: "
                        r"C flushed in (\d+) of (\d+) steps$")
AIM_LINE   = re.compile(r"^NOTE request at the start of a queued flush: L2 delays from (-?\d+) cycles")
RUN_SECONDS = 120


def bench_files(design, sources):
    bench = json.loads(design.read_text())["bench"]
    prefix = "build/g900/src/"
    files = []
    for name in json.loads(design.read_text())["files"] + bench["files"]:
        if not name.startswith(prefix):
            raise SystemExit(f"FAIL  {design}: {name} is not under {prefix}")
        files.append(str(sources / name[len(prefix):]))
    models = sorted(str(path) for path in pathlib.Path("rtl/macros").glob("*.sv"))
    models += sorted(str(path) for path in pathlib.Path("rtl/sim").glob("*.sv"))
    if not models:
        raise SystemExit("FAIL  no macro or cell models under rtl/macros and rtl/sim")
    return models + files


def build(files, sources, work):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "pwb_tb", f"-I{sources}/tb", "-j", "4",
               "--Mdir", str(work / "obj"), "-o", "pwb_tb"] + files
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"FAIL  Verilator build, exit {result.returncode} ({work / 'build.log'})")
    return work / "obj" / "pwb_tb"


# One request must meet the start in some steps and miss it in others, and
# with the queue full every step must keep the queue's scope
def judge(lines):
    sweeps = [SWEEP_LINE.match(line) for line in lines]
    sweeps = [match for match in sweeps if match]
    aims = [AIM_LINE.match(line) for line in lines]
    aims = [int(match.group(1)) for match in aims if match]
    problems = []
    if not lines or lines[-1] != "BENCH PASS":
        problems.append("last line is not BENCH PASS")
    if len(sweeps) != 2:
        problems.append(f"{len(sweeps)} sweep lines, expected 2")
        return problems, aims, sweeps
    merged, steps = int(sweeps[0].group(2)), int(sweeps[0].group(3))
    if not 0 < merged < steps:
        problems.append(f"one request merged in {merged} of {steps} steps")
    merged, steps = int(sweeps[1].group(2)), int(sweeps[1].group(3))
    if merged != steps:
        problems.append(f"full queue merged in {merged} of {steps} steps")
    return problems, aims, sweeps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, type=pathlib.Path)
    parser.add_argument("--design", default="design_pwb900.json", type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--periods", nargs="+", default=["1.0", "1.111", "1.176", "1.25"])
    arguments = parser.parse_args()

    arguments.work.mkdir(parents=True, exist_ok=True)
    binary = build(bench_files(arguments.design, arguments.sources), arguments.sources, arguments.work)

    failed = 0
    print(f"{'period_ns':>9}  {'first delay':>11}  {'one request':>11}  {'full queue':>10}  verdict")
    for period in arguments.periods:
        log = arguments.work / f"flush_{period}.log"
        try:
            with open(log, "w") as output:
                subprocess.run([str(binary), "+test=flush", f"+period_ns={period}"],
                               stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            print(f"{period:>9}  run did not end in {RUN_SECONDS} s  FAIL")
            failed += 1
            continue
        # Verilator's own report lines start with a dash
        lines = [line.rstrip("\n") for line in open(log, errors="replace")
                 if line.strip() and not line.startswith("- ")]
        problems, aims, sweeps = judge(lines)
        first = str(aims[0]) if aims else "-"
        counts = [f"{match.group(2)} of {match.group(3)}" for match in sweeps] + ["-", "-"]
        verdict = "PASS" if not problems else "FAIL  " + "; ".join(problems)
        failed += bool(problems)
        print(f"{period:>9}  {first:>11}  {counts[0]:>11}  {counts[1]:>10}  {verdict}")
        for line in lines:
            if line.startswith("NOTE request") or line.startswith("ERROR"):
                print(f"           {line}")

    print("PASS  flush-start aim at every period" if failed == 0
          else f"FAIL  flush-start aim at {failed} of {len(arguments.periods)} periods")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
