#!/usr/bin/env python3
# ==========================================================================
# timing_triage.py  -  failing endpoints and worst paths by unit
# ==========================================================================

import argparse
import collections
import os
import re
import sys

ENDPOINT = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$")
ENDPOINT_PORT = re.compile(r"^(\S+)\s+\(output\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$")


def fail(message):
    print(f"timing_triage: error: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    return name.split("/")[0] if "/" in name else "ports"


def read_endpoints(path):
    endpoints = []
    with open(path) as handle:
        for line in handle:
            match = ENDPOINT.match(line.strip()) or ENDPOINT_PORT.match(line.strip())
            if match and match.group(5) == "VIOLATED":
                endpoints.append((match.group(1), float(match.group(4))))
    return endpoints


def read_paths(path):
    """Start, end and slack of each path in a report_checks listing."""
    paths = []
    start = end = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                start = line.split()[1]
            elif line.startswith("Endpoint:"):
                end = line.split()[1]
            else:
                match = re.match(r"^\s*(-?[\d.]+)\s+slack \((VIOLATED|MET)\)", line)
                if match and start and end:
                    paths.append((start, end, float(match.group(1))))
                    start = end = None
    return paths


def main():
    parser = argparse.ArgumentParser(description="group failing endpoints by unit")
    parser.add_argument("folder", help="output folder of flow/timing_report.tcl")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()

    for mode in arguments.modes:
        endpoints_path = os.path.join(arguments.folder, f"{mode}.endpoints")
        paths_path = os.path.join(arguments.folder, f"{mode}.paths")
        summary_path = os.path.join(arguments.folder, f"{mode}.summary")
        for path in (endpoints_path, paths_path, summary_path):
            if not os.path.isfile(path):
                fail(f"missing {path}")
        with open(summary_path) as handle:
            summary = handle.read()
        if "wns" not in summary or "tns" not in summary:
            fail(f"{summary_path} has no wns or tns line")

        endpoints = read_endpoints(endpoints_path)
        units = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for name, slack in endpoints:
            entry = units[unit_of(name)]
            entry[0] += 1
            entry[1] = min(entry[1], slack)
            entry[2] += slack

        print(f"## {mode}")
        print()
        print(summary.strip())
        print()
        print(f"| {'Unit':16s} | {'failing':>8s} | {'worst ps':>9s} | {'TNS ps':>10s} |")
        print("|---|---|---|---|")
        for unit, (count, worst, total) in sorted(units.items(), key=lambda item: item[1][1]):
            print(f"| {unit:16s} | {count:8d} | {worst:9.1f} | {total:10.1f} |")
        print()
        print("Worst paths:")
        print()
        for start, end, slack in sorted(read_paths(paths_path), key=lambda path: path[2])[:20]:
            print(f"- {slack:8.1f}  {start}  ->  {end}")
        print()


if __name__ == "__main__":
    main()
