#!/usr/bin/env python3
# ==========================================================================
# plain_sdc.py  -  hand-off SDC that any timer reads alone
# ==========================================================================

import argparse
import os
import re
import sys

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_case_analysis", "set_disable_timing", "set_clock_groups", "set_sense",
              "set_clock_sense", "set_logic_zero", "set_logic_one")


def fail(message):
    print(f"plain_sdc: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_session(path):
    document = []
    means = {}
    latencies = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "document":
                    document.append(fields[1] if len(fields) > 1 else "")
                elif fields[0] == "mean":
                    means[fields[1]] = (float(fields[2]), fields[3])
                elif fields[0] == "latency" and len(fields) == 5:
                    latencies.setdefault(fields[1], {})[fields[4]] = (float(fields[2]), float(fields[3]))
                elif fields[0] not in ("slack", "check_setup"):
                    fail(f"{path}: unknown line {line.strip()[:60]!r}")
    except (OSError, ValueError, IndexError) as error:
        fail(str(error))
    if not document:
        fail(f"{path}: no constraints")
    return document, means, latencies


# The port budget helper picks the register nearest the mean arrival at
# each corner on its own. The view names the one register whose earliest
# and latest arrival lie nearest those of the helper's pick at every corner,
# since a register with the same mean can spread differently. A view of one
# corner names that corner's pick.
def reference_register(clock, sessions):
    common = None
    for _, means, latencies in sessions.values():
        if clock not in means or clock not in latencies or means[clock][1] not in latencies[clock]:
            fail(f"no latencies of {clock} and its reference register in every corner")
        pins = set(latencies[clock])
        common = pins if common is None else common & pins
    if len(sessions) == 1:
        _, means, _ = next(iter(sessions.values()))
        return 0.0, means[clock][1]
    if not common:
        fail(f"no register of {clock} is measured at every corner")
    ranked = []
    for pin in sorted(common):
        offset = max(abs(time - reference)
                     for _, means, latencies in sessions.values()
                     for time, reference in zip(latencies[clock][pin], latencies[clock][means[clock][1]]))
        ranked.append((offset, pin))
    return min(ranked)


def main():
    parser = argparse.ArgumentParser(description="write the plain SDC of one mode")
    parser.add_argument("--source", required=True, help="the block's own SDC of the mode")
    parser.add_argument("--corner", nargs=2, action="append", required=True,
                        metavar=("NAME", "SESSION"), help="corner name and constraints.tcl output")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sessions = {name: read_session(path) for name, path in arguments.corner}
    documents = {name: session[0] for name, session in sessions.items()}
    first = next(iter(documents))
    for name, document in documents.items():
        if document != documents[first]:
            difference = next(index for index, (a, b) in enumerate(zip(document, documents[first])) if a != b)
            fail(f"the constraints resolve differently at {name} and {first}, line {difference + 1}: "
                 f"{document[difference][:80]!r}")
    document = documents[first]

    clocks = sorted(set(re.findall(r"@reference (\S+)@", "\n".join(document))))
    chosen = {clock: reference_register(clock, sessions) for clock in clocks}

    # ----------------------------------------------------------------------
    # Text
    # ----------------------------------------------------------------------

    single = len(sessions) == 1
    lines = []
    for line in document:
        match = re.fullmatch(r"@reference (\S+)@", line)
        if match:
            clock = match.group(1)
            offset, pin = chosen[clock]
            if not lines or not lines[-1].startswith("#  "):
                lines.append("# Port budgets count from the mean clock arrival at the registers. The")
                lines.append("# port budget helper picks the register clock pin nearest that mean at")
                if single:
                    lines.append(f"# each corner. This file holds the constraints at {first} alone and")
                    lines.append("# names the helper's pick at that corner for each clock:")
                else:
                    lines.append("# each corner. The pin named for each clock arrives, early and late,")
                    lines.append("# within the given time of the helper's pick at every corner:")
            figures = " and ".join(f"{means[clock][0]:.1f} ps at {name}"
                                   for name, (_, means, _) in sessions.items())
            lines.append(f"#   {clock:<9s}{pin}")
            if single:
                lines.append(f"#   {'':<9s}mean {figures}")
            else:
                lines.append(f"#   {'':<9s}within {offset:.2f} ps, mean {figures}")
            continue
        for clock in clocks:
            line = line.replace(f"@{clock}@", f"[get_pins {{{chosen[clock][1]}}}]")
        if "@" in line and not line.lstrip().startswith("#"):
            fail(f"unresolved placeholder in {line[:80]!r}")
        lines.append(line)

    # Generated note after the banner, and the units of every value
    if len(lines) < 3 or not lines[0].startswith("# ===") or not lines[2].startswith("# ==="):
        fail(f"{arguments.source} does not open with a ruled banner")
    note = [
        "",
        f"# Generated by flow/views/plain_sdc.py from {arguments.source} and the routed",
        "# database, do not edit. The block's own constraints are resolved by the",
        f"# timer at {first if single else 'every corner'}, so every object and value here is plain SDC.",
    ]
    if single:
        note.append(f"# Read this file at {first} only.")
    note.append("set_units -time ps -capacitance fF")
    lines = lines[:3] + note + lines[3:]

    # One blank line at most, and none between a label and its commands
    # where the Tcl between them has gone
    text = []
    for line in lines:
        if line.strip() == "" and (not text or text[-1] == ""):
            continue
        if line.strip() and not line.startswith("#") and len(text) > 1 and text[-1] == "" \
                and text[-2].startswith("#") and not re.match(r"# [=-]{10}", text[-2]):
            text.pop()
        text.append(line.rstrip())
    while text and text[-1] == "":
        text.pop()

    # Every exception keeps its reason in the comment above its group
    for index, line in enumerate(text):
        if line.split(" ", 1)[0] not in EXCEPTIONS:
            continue
        above = index - 1
        while above >= 0 and text[above] != "" and not text[above].startswith("#"):
            above -= 1
        if above < 0 or not text[above].startswith("#"):
            fail(f"no comment above the exception {line[:80]!r}")

    with open(arguments.output + ".partial", "w") as handle:
        handle.write("\n".join(text) + "\n")
    os.replace(arguments.output + ".partial", arguments.output)

    if single:
        summary = ", ".join(f"{clock} from {pin} (the helper's pick at {first})"
                            for clock, (_, pin) in chosen.items())
    else:
        summary = ", ".join(f"{clock} from {pin} (within {offset:.2f} ps of the helper's pick)"
                            for clock, (offset, pin) in chosen.items())
    print(f"plain_sdc: {arguments.output}, {len(text)} lines, {summary}")


if __name__ == "__main__":
    main()
