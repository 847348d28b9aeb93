#!/usr/bin/env python3
# ==========================================================================
# check_views_sdc.py  -  plain SDC timed against the block's own
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys

# A plain SDC of both corners names one reference register for them, while
# the block's own constraints pick the register nearest the mean at each
# corner. The view's register arrives within a fraction of a picosecond of
# each pick, early and late, as its comment states, and a plain SDC of one
# corner names that corner's pick. An endpoint within that of zero may
# change sides, so the violation counts are shown and the total negative
# slack may move by the tolerance at each.
TOLERANCE_PS = 1.0

SESSION_SECONDS = 1800
HERE = os.path.dirname(os.path.abspath(__file__))
MESSAGE = re.compile(r"\[(WARNING|ERROR|CRITICAL)\b|^(Warning|Error)\b")

NOT_PLAIN = ((r"^\s*source\b", "sources a file"),
             (r"at_mean_arrival|mean_clock_arrival", "calls the port budget helper"),
             (r"^\s*(set|if|foreach|proc)\s", "holds Tcl beyond SDC"),
             (r"\{\*\}|(^|\s)\$\{?[A-Za-z_:]", "expands a Tcl variable"),
             (r"-filter\b", "filters objects, which timers spell differently"))


class CheckError(Exception):
    pass


def read_timing(path):
    slacks = {}
    findings = []
    estimates = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack" and len(fields) == 5:
                    slacks[fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
                elif fields[0] == "check_setup" and len(fields) == 2:
                    findings.append(fields[1])
                elif fields[0] == "worst" and len(fields) == 3:
                    estimates[fields[1]] = fields[2] == "1"
                elif fields[0] not in ("document", "mean", "latency"):
                    raise CheckError(f"{path}: unparsed line {line.strip()!r}")
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    if set(slacks) != {"setup", "hold"}:
        raise CheckError(f"{path} lacks setup or hold slack")
    return slacks, sorted(findings), estimates


# ==========================================================================
# Plain text
# ==========================================================================

def not_plain(path):
    """The first construct of the file that a timer without Tcl would not read."""
    with open(path) as handle:
        text = handle.read()
    for pattern, reason in NOT_PLAIN:
        for match in re.finditer(pattern, text, re.MULTILINE):
            start = text.rfind("\n", 0, match.start()) + 1
            if text[start:match.start()].lstrip().startswith("#"):
                continue
            return f"{path}:{text.count(chr(10), 0, match.start()) + 1} {reason}"
    return None


# ==========================================================================
# Clean session
# ==========================================================================

def time_sdc(arguments, sdc, work):
    """Slacks and check_setup findings of one fresh session, and its messages."""
    os.makedirs(work, exist_ok=True)
    output = os.path.join(work, "timing.tsv")
    log = os.path.join(work, "session.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ,
                       CHECK_OUTPUT=output,
                       CHECK_LEFS=" ".join(arguments.lefs),
                       CHECK_LIBS=" ".join(arguments.libs),
                       CHECK_NETLIST=os.path.abspath(arguments.netlist),
                       CHECK_SPEF=os.path.abspath(arguments.spef),
                       CHECK_SDC=os.path.abspath(sdc))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                     os.path.join(HERE, "check_views_sdc.tcl")],
                                    cwd=work, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"timer session did not finish: {error}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        raise CheckError(f"timer session ended with {result.returncode}, see {log}")

    begin = [index for index, line in enumerate(lines) if line == "check_views_sdc: read_sdc begins"]
    end = [index for index, line in enumerate(lines) if line == "check_views_sdc: timing ends"]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        raise CheckError(f"{log} lacks the session markers")
    messages = [line for line in lines[begin[0] + 1:end[0]] if MESSAGE.search(line)]
    slacks, findings, estimates = read_timing(output)
    if set(estimates) != {"setup", "hold"}:
        raise CheckError(f"{output} lacks the macro mark of a worst path")
    return slacks, findings, estimates, messages


def compare(own, plain):
    (own_slacks, own_findings, _), (slacks, findings, estimates) = own, plain
    problems = []

    # check_setup must find the same, unconstrained endpoints included
    if findings != own_findings:
        problems.append(f"check_setup reports {findings or 'nothing'}, own {own_findings or 'nothing'}")

    for check in ("setup", "hold"):
        (own_worst, own_total, own_count), (worst, total, count) = own_slacks[check], slacks[check]
        if abs(worst - own_worst) > TOLERANCE_PS:
            problems.append(f"{check} worst slack {worst:.2f} ps, own {own_worst:.2f} ps")
        if abs(total - own_total) > TOLERANCE_PS * max(1, count, own_count):
            problems.append(f"{check} total negative slack {total:.2f} ps, own {own_total:.2f} ps")
    summary = "; ".join(f"{check} worst {slacks[check][0]:.2f} ps"
                        f"{' (estimate, its path passes a macro)' if estimates.get(check) else ''}, "
                        f"total {slacks[check][1]:.2f} ps, "
                        f"{slacks[check][2]} violations (own {own_slacks[check][0]:.2f} ps, "
                        f"{own_slacks[check][1]:.2f} ps, {own_slacks[check][2]})" for check in ("setup", "hold"))
    return problems, summary


# ==========================================================================
# Self-test
# ==========================================================================

# The block's own SDC must be refused, and the plain SDC without its
# set_propagated_clock must time differently
def self_test(arguments, own):
    reason = not_plain(arguments.source)
    if reason is None:
        raise CheckError(f"self-test: {arguments.source} passes as plain SDC")
    print(f"PASS: check_views_sdc self-test: the block's own SDC is refused ({reason})")

    with open(arguments.sdc) as handle:
        lines = handle.read().split("\n")
    kept = [line for line in lines if not line.startswith("set_propagated_clock ")]
    if len(kept) != len(lines) - 1:
        raise CheckError(f"self-test: {arguments.sdc} holds no single set_propagated_clock line")
    os.makedirs(arguments.work, exist_ok=True)
    broken = os.path.join(arguments.work, "ideal_clocks.sdc")
    with open(broken, "w") as handle:
        handle.write("\n".join(kept))
    slacks, findings, estimates, messages = time_sdc(arguments, broken, os.path.join(arguments.work, "ideal_clocks"))
    problems, summary = compare(own, (slacks, findings, estimates))
    if not problems and not messages:
        raise CheckError(f"self-test: {broken} without set_propagated_clock passes ({summary})")
    print(f"PASS: check_views_sdc self-test: set_propagated_clock removed, caught ({'; '.join(problems)})")


# ==========================================================================
# Command line
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="time the hand-off netlist with the plain SDC")
    parser.add_argument("--label", required=True, help="mode and corner, for the verdict")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--reference", required=True,
                        help="constraints.tcl output, timed with the block's own constraints")
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", metavar="SOURCE", dest="source",
                        help="the block's own SDC; expect it refused and a broken plain SDC caught")
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    label = arguments.label

    try:
        own = read_timing(arguments.reference)
        if arguments.source:
            self_test(arguments, own)
            return
        reason = not_plain(arguments.sdc)
        if reason:
            raise CheckError(reason)
        slacks, findings, estimates, messages = time_sdc(arguments, arguments.sdc, arguments.work)
        if messages:
            raise CheckError(f"{len(messages)} messages after read_sdc, first: {messages[0]}")
        problems, summary = compare(own, (slacks, findings, estimates))
    except (CheckError, OSError) as error:
        print(f"FAIL: {label}: {error}")
        sys.exit(1)

    if problems:
        print(f"FAIL: {label}: {'; '.join(problems)} ({summary})")
        sys.exit(1)
    print(f"PASS: {label}: {arguments.sdc} reads alone without a message and times as the block's "
          f"own constraints within {TOLERANCE_PS} ps: {summary}; check_setup: "
          f"{'; '.join(findings) if findings else 'clean'}")


if __name__ == "__main__":
    main()
