#!/usr/bin/env python3
# ==========================================================================
# run_scan.py  -  trace the scan chains and shift a pattern through them
# ==========================================================================

import argparse
import collections
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "tests" / "xprop"))

import cell_models  # noqa: E402

BENCH            = HERE / "scan_tb.sv"
CHAINS           = 8
COMPILE_SECONDS  = 1800
RUN_SECONDS      = 3600
OPENROAD_SECONDS = 1800
MAX_BUFFER_DEPTH = 64

SCAN_FLOP   = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_(SL|L|R)$")
PASS_CELL   = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(SL|L|R)$")
INVERTER    = re.compile(r"^INV\w*_ASAP7_75t_(SL|L|R)$")
CONNECTION  = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}

EXPECTED_LINES = [
    re.compile(r"^scan: "),
    re.compile(r"^SCAN (PASS|FAIL)"),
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
# Netlist
# ==========================================================================

class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.aliases = collections.defaultdict(list)

        text = path.read_text(encoding="ascii")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\(", text)
        if modules != ["pwb"]:
            raise CheckError(f"{path}: expected the flat module pwb, found {modules[:5]}")

        for statement in text.replace("endmodule", ";").split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in DECLARATION:
                continue
            if first == "assign":
                match = re.match(r"^assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)$", statement)
                if match is None:
                    raise CheckError(f"{path}: unparsed assignment {statement[:80]!r}")
                self.aliases[match.group(2)].append(match.group(1))
                continue
            match = re.match(r"^(\w+)\s+(\\\S+|[\w\[\]]+)\s*\((.*)\)$", statement, flags=re.DOTALL)
            if match is None:
                raise CheckError(f"{path}: unparsed statement {statement[:80]!r}")
            cell, name, body = match.groups()
            pins = dict(CONNECTION.findall(body))
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if net:
                    self.loads[net].append((name, pin))

    def scan_flops(self):
        return {name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)}

    def successors(self, net, chain):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            net, inversion, depth = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inversion))
            for alias in self.aliases.get(net, []):
                pending.append((alias, inversion, depth))
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inversion))
                elif pin == "A" and (PASS_CELL.match(cell) or INVERTER.match(cell)):
                    if depth >= MAX_BUFFER_DEPTH:
                        raise CheckError(f"chain {chain}: more than {MAX_BUFFER_DEPTH} buffers after net {net}")
                    output = self.pins[name].get("Y", "")
                    if output:
                        pending.append((output, inversion ^ bool(INVERTER.match(cell)), depth + 1))
        return found

    def trace(self, chain):
        flops = []
        inversion = 0
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            found = self.successors(net, chain)
            if not found:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                raise CheckError(f"chain {chain} stops after {where} ({len(flops)} flops), "
                                 f"without reaching scan_out[{chain}]")
            if len(found) > 1:
                targets = ", ".join(target for kind, target, parity in found[:4])
                raise CheckError(f"chain {chain} branches after {len(flops)} flops into {targets}")
            kind, target, parity = found[0]
            inversion ^= parity
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    raise CheckError(f"chain {chain} ends at {target}")
                return flops, inversion
            if target in visited:
                raise CheckError(f"chain {chain} loops back to {target}")
            visited.add(target)
            flops.append(target)
            inversion ^= 1
            net = self.pins[target].get("QN", "")
            if not net:
                raise CheckError(f"chain {chain}: {target} has no QN net")


def trace_chains(netlist):
    chains = [netlist.trace(chain) for chain in range(CHAINS)]
    on_chains = collections.Counter(flop for flops, inversion in chains for flop in flops)
    every = netlist.scan_flops()
    twice = [flop for flop, count in on_chains.items() if count > 1]
    missing = sorted(every - set(on_chains))
    if twice:
        raise CheckError(f"{len(twice)} scan flops lie on two chains, such as {twice[0]}")
    if missing:
        raise CheckError(f"{len(missing)} of {len(every)} scan flops lie on no chain, such as {missing[0]}")
    return chains


# ==========================================================================
# Faults for the self-test
# ==========================================================================

def instance_span(text, name):
    start = text.find(f" {name} ")
    if start < 0:
        start = text.find(f" {name}(")
    if start < 0:
        raise CheckError(f"instance {name} not found in the netlist text")
    return start, text.index(";", start)


def replace_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", lambda match: f".{pin}({net})", statement)
    if count != 1:
        raise CheckError(f"{name} has no single {pin} pin")
    return text[:start] + changed + text[end:]


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\s*\(\s*([^()]*?)\s*\)", text[start:end])
    if match is None:
        raise CheckError(f"{name} has no {pin} pin")
    return match.group(1)


def plant_fault(source, target, fault, chains):
    flops, inversion = chains[3]
    if len(flops) < 8:
        raise CheckError("chain 3 is too short for the self-test")
    netlist_text = source.read_text(encoding="ascii")
    middle = flops[len(flops) // 2]
    if fault == "shift-enable":
        # One flop of chain 3 loses its shift enable and captures D instead
        netlist_text = replace_pin(netlist_text, middle, "SE", "1'b0")
        described = f"SE of {middle} tied low"
    else:
        # Two flops of chain 3 trade scan inputs
        other = flops[len(flops) // 4]
        first_net = pin_net(netlist_text, other, "SI")
        second_net = pin_net(netlist_text, middle, "SI")
        netlist_text = replace_pin(netlist_text, other, "SI", second_net)
        netlist_text = replace_pin(netlist_text, middle, "SI", first_net)
        described = f"SI of {other} and {middle} swapped"
    target.write_text(netlist_text)
    return described


# ==========================================================================
# Simulation
# ==========================================================================

# Fillers, taps and decaps have only supply pins and stay out of the netlist
WRITE_NETLIST = """\
read_db {{{database}}}
set physical {{}}
foreach library [[ord::get_db] getLibs] {{
  foreach master [$library getMasters] {{
    set signals 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        incr signals
      }}
    }}
    if {{$signals == 0}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {{{target}}}
puts NETLIST_WRITTEN
"""


def netlist_from_database(database, work):
    need_tools("openroad")
    target = work / f"{database.stem}.v"
    script = work / "write_netlist.tcl"
    script.write_text(WRITE_NETLIST.format(database=database, target=target))
    output = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                 work / "write_netlist.log", OPENROAD_SECONDS)
    if "NETLIST_WRITTEN" not in output or not target.is_file():
        raise CheckError(f"openroad wrote no netlist from {database}")
    return target


def simulate(netlist_path, chains, work):
    need_tools("iverilog", "vvp")
    try:
        models = cell_models.build_cell_library(work)
    except cell_models.ModelError as error:
        raise CheckError(str(error))
    macros = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    if not macros:
        raise CheckError("no macro models in rtl/macros")

    image = work / "scan.vvp"
    sources = [BENCH, netlist_path] + models + macros
    run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_tb"] + [str(path) for path in sources],
        work / "iverilog.log", COMPILE_SECONDS)

    plusargs = []
    for chain, (flops, inversion) in enumerate(chains):
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inversion}"]
    output = run(["vvp", "-n", str(image)] + plusargs, work / "vvp.log", RUN_SECONDS)

    lines = output.splitlines()
    for line in lines:
        if not any(pattern.match(line) for pattern in EXPECTED_LINES):
            raise CheckError(f"unexpected simulator output: {line}")
    verdicts = [line for line in lines if line.startswith("SCAN ")]
    if len(verdicts) != 1:
        raise CheckError(f"expected one verdict line, found {len(verdicts)}")
    return lines, verdicts[0]


# ==========================================================================
# Main
# ==========================================================================

def check(design, work, fault):
    if not design.is_file():
        raise CheckError(f"missing design {design}")
    netlist_path = netlist_from_database(design, work) if design.suffix == ".odb" else design

    chains = trace_chains(Netlist(netlist_path))
    for chain, (flops, inversion) in enumerate(chains):
        print(f"scan: traced chain {chain}: {len(flops)} flops, {'inverting' if inversion else 'not inverting'}")

    if fault:
        faulty = work / f"fault_{fault}.v"
        print(f"scan: planted fault: {plant_fault(netlist_path, faulty, fault, chains)}")
        netlist_path = faulty
        chains = trace_chains(Netlist(netlist_path))

    lines, verdict = simulate(netlist_path, chains, work)
    for line in lines:
        if line.startswith("scan:") or line.startswith("SCAN"):
            print(line)
    failing = [int(match.group(1)) for match in
               (re.match(r"^scan: chain (\d+): .* (\d+) wrong$", line) for line in lines)
               if match and int(match.group(2)) > 0]
    return verdict, failing


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of pwb")
    parser.add_argument("design", type=pathlib.Path, help="stitched netlist (.v) or database (.odb)")
    parser.add_argument("--work", type=pathlib.Path, required=True, help="build folder")
    parser.add_argument("--fault", choices=["shift-enable", "swapped-inputs"],
                        help="break chain 3 in a copy and pass only when the check fails")
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    try:
        verdict, failing = check(arguments.design.resolve(), work, arguments.fault)
        error = None
    except CheckError as problem:
        verdict, failing = None, []
        error = str(problem)

    if arguments.fault:
        # Swapped inputs leave flops off every chain, which the trace finds.
        # A tied enable passes the trace and must fail in simulation.
        if arguments.fault == "swapped-inputs":
            caught = error is not None and "lie on no chain" in error
        else:
            caught = verdict is not None and verdict.startswith("SCAN FAIL") and failing == [3]
        if error:
            print(f"scan: {error}")
        print(f"scan self-test {arguments.fault}: {'fault caught' if caught else 'fault NOT caught'}")
        return 0 if caught else 1

    if error:
        print(f"scan: cannot run: {error}")
        print("SCAN FAIL")
        return 1
    print(f"scan: {arguments.design}: {'PASS' if verdict == 'SCAN PASS' else 'FAIL'}")
    return 0 if verdict == "SCAN PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
