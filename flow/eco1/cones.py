#!/usr/bin/env python3
# ==========================================================================
# cones.py  -  ECO patch from the 1.0 and 1.1 netlists
# ==========================================================================

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

TOP = "pwb"

REGISTER = re.compile(r"^DFFHQN")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
BUFFER = re.compile(r"^BUFx")
TIE_CELLS = {"TIELO": "tie0", "TIEHI": "tie1"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
SOURCE_ATTRIBUTE = re.compile(r'\(\* src = "[^"]*" \*\)\n?')


# ==========================================================================
# Netlists
# ==========================================================================

class Module:
    def __init__(self, name, data):
        self.name = name
        self.ports = {port: (entry["direction"], entry["bits"]) for port, entry in data["ports"].items()}
        self.cells = {}
        for cell, entry in data["cells"].items():
            self.cells[cell] = (entry["type"], entry["connections"], entry.get("port_directions", {}))
        self.driver = {}
        self.loads = defaultdict(list)
        for port, (direction, bits) in self.ports.items():
            for index, bit in enumerate(bits):
                if direction == "input":
                    self.driver[bit] = ("port", port, index)
                else:
                    self.loads[bit].append(("port", port, index))
        for cell, (kind, connections, directions) in self.cells.items():
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    if directions.get(pin) == "output":
                        self.driver[bit] = ("cell", cell, pin, index)
                    else:
                        self.loads[bit].append(("cell", cell, pin, index))


class Design:
    def __init__(self, path):
        with open(path) as handle:
            data = json.load(handle)
        self.modules = {name: Module(name, entry) for name, entry in data["modules"].items()
                        if not entry.get("attributes", {}).get("blackbox")}
        self.paths = {}
        self.walk(TOP, "")

    def walk(self, module, path):
        self.paths[path] = self.modules[module]
        for cell, (kind, _, _) in self.modules[module].cells.items():
            if kind in self.modules:
                self.walk(kind, join(path, cell))

    def is_module(self, kind):
        return kind in self.modules

    def registers(self, path):
        module = self.paths[path]
        return {base_name(cell): cell for cell, (kind, _, _) in module.cells.items() if REGISTER.match(kind)}


def join(path, name):
    return name if path == "" else path + "/" + name


def parent_of(path):
    return path.rsplit("/", 1)[0] if "/" in path else ""


def leaf_of(path):
    return path.rsplit("/", 1)[-1]


def base_name(cell):
    return REGISTER_SUFFIX.sub("", cell)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def db_name(path, name):
    return escaped(join(path, name))


def pin_name(pin, index, width):
    return pin if width == 1 else f"{pin}[{index}]"


def module_texts(path):
    with open(path) as handle:
        text = handle.read()
    texts = {}
    for match in re.finditer(r"^module\s+\\?(\S+)\s*\(.*?^endmodule", text, re.S | re.M):
        texts[match.group(1)] = SOURCE_ATTRIBUTE.sub("", match.group(0))
    return texts


def yosys(script, log):
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", log + ".full", "-s", script], stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"cones: yosys failed, see {log}.full")


# ==========================================================================
# Endpoints by equivalence
# ==========================================================================

def is_combinational(design, kind):
    return not (design.is_module(kind) or REGISTER.match(kind) or CLOCK_GATE.match(kind) or MACRO.match(kind))


def endpoint_key(kind, cell, pin, index):
    name = base_name(cell) if REGISTER.match(kind) else cell
    return f"cell:{name}:{pin}[{index}]"


def exposed(design, module):
    """Inputs and outputs of a module with its registers, clock gates,
    macros and submodules cut out, as {key: bit}"""
    inputs = {}
    outputs = {}
    for port, (direction, bits) in module.ports.items():
        for index, bit in enumerate(bits):
            (inputs if direction == "input" else outputs)[f"port:{port}[{index}]"] = bit
    for cell, (kind, connections, directions) in module.cells.items():
        if is_combinational(design, kind):
            continue
        for pin, bits in connections.items():
            for index, bit in enumerate(bits):
                key = endpoint_key(kind, cell, pin, index)
                (inputs if directions.get(pin) == "output" else outputs)[key] = bit
    return inputs, outputs


class Structure:
    """Structural hash of each bit back to the cut points. Two bits with the
    same hash compute the same function of the same cut points."""

    def __init__(self, design, module, table):
        self.design = design
        self.module = module
        self.table = table
        self.inputs = {bit: key for key, bit in exposed(design, module)[0].items()}
        self.memo = {}

    def of(self, bit):
        if not isinstance(bit, int):
            return self.intern(("constant", bit))
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.inputs:
            result = self.intern(("input", self.inputs[bit]))
        else:
            driver = self.module.driver.get(bit)
            if driver is None or driver[0] != "cell":
                result = self.intern(("undriven", id(self), bit))
            else:
                _, cell, pin, _ = driver
                kind, connections, directions = self.module.cells[cell]
                if BUFFER.match(kind):
                    result = self.of(connections["A"][0])
                else:
                    inputs = tuple((name, self.of(bits[0])) for name, bits in sorted(connections.items())
                                   if directions.get(name) != "output")
                    result = self.intern((VT_SUFFIX.sub("", kind), pin, inputs))
        self.memo[bit] = result
        return result

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))


def cone_cells(design, module, bits):
    cells = set()
    stack = list(bits)
    seen = set()
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        driver = module.driver.get(bit)
        if driver is None or driver[0] != "cell":
            continue
        kind, connections, directions = module.cells[driver[1]]
        if not is_combinational(design, kind):
            continue
        cells.add(driver[1])
        for pin, pin_bits in connections.items():
            if directions.get(pin) != "output":
                stack.extend(pin_bits)
    return cells


def write_combinational(design, module, name, path, outputs, input_keys):
    """The cones of some bits, as outputs named by key, with the cut points
    as inputs. Every input of either netlist is declared, so that the two
    modules of a miter have the same ports."""
    inputs = exposed(design, module)[0]
    keys = list(outputs)

    def wire(bit):
        if isinstance(bit, int):
            return f"n{bit}"
        return {"0": "1'b0", "1": "1'b1"}.get(bit, "1'bx")

    cells = cone_cells(design, module, [outputs[key] for key in keys])
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  \\{key} " for key in list(input_keys) + list(keys)))
    lines.append(");")
    for key in input_keys:
        lines.append(f"  input \\{key} ;")
    for key in keys:
        lines.append(f"  output \\{key} ;")
    bits = set()
    for key in keys:
        bits.add(outputs[key])
    for cell in cells:
        for pin_bits in module.cells[cell][1].values():
            bits.update(pin_bits)
    bits = {bit for bit in bits if isinstance(bit, int)}
    for bit in sorted(bits):
        lines.append(f"  wire {wire(bit)};")
    for key in input_keys:
        if key in inputs and inputs[key] in bits:
            lines.append(f"  assign {wire(inputs[key])} = \\{key} ;")

    # Two inverters on each output keep it apart from the logic that it
    # shares with other outputs, or equiv_simple cuts the cone there
    for index, key in enumerate(keys):
        lines.append(f"  wire p{index};")
        lines.append(f"  INVx1_ASAP7_75t_R i{index} (.A({wire(outputs[key])}), .Y(p{index}));")
        lines.append(f"  INVx1_ASAP7_75t_R o{index} (.A(p{index}), .Y(\\{key} ));")
    for index, cell in enumerate(sorted(cells)):
        kind, connections, _ = module.cells[cell]
        pins = ", ".join(f".{pin}({wire(pin_bits[0])})" for pin, pin_bits in connections.items())
        lines.append(f"  {kind} c{index} ({pins});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_miter(keys, input_keys, path):
    ports = [f"\\{key} " for key in input_keys] + [f"difference{index}" for index in range(len(keys))]
    lines = [f"module miter ({', '.join(ports)});"]
    lines += [f"  input \\{key} ;" for key in input_keys]
    for index in range(len(keys)):
        lines.append(f"  output difference{index};")
        lines.append(f"  wire gold{index}, gate{index};")
        lines.append(f"  assign difference{index} = gold{index} ^ gate{index};")
    for module in ("gold", "gate"):
        pins = [f".\\{key} (\\{key} )" for key in input_keys]
        pins += [f".\\{key} ({module}{index})" for index, key in enumerate(keys)]
        lines.append(f"  {module} u_{module} ({', '.join(pins)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_aiger_outputs(path):
    """Output literals of a binary AIGER file, whose header and output lines
    are text"""
    with open(path, "rb") as handle:
        header = handle.readline().split()
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline()) for _ in range(outputs)]


def prove_miters(miters, libraries, work):
    """Each miter as an AIG, reduced by ABC's fraig. Returns for each miter
    whether each output is proved constant 0, in the order of its outputs."""
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script.append("design -save cells")
    for name, files, _ in miters:
        aig = files[2].replace(".v", ".aig")
        script += ["design -load cells", f"read_verilog {' '.join(files)}", "hierarchy -top miter",
                   "flatten", "opt_clean", "aigmap", f"write_aiger -map {aig}.map {aig}"]
    if not miters:
        return {}
    script_path = os.path.join(work, f"{os.path.basename(miters[0][1][2])[:-2]}_prove.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    yosys(script_path, script_path[:-3] + ".log")

    proved = {}
    for name, files, count in miters:
        aig = files[2].replace(".v", ".aig")
        reduced = aig.replace(".aig", "_fraig.aig")
        with open(aig.replace(".aig", "_fraig.log"), "w") as handle:
            subprocess.run(["yosys-abc", "-c", f"read_aiger {aig}; strash; print_stats; fraig -C 10000; "
                            f"print_stats; write_aiger {reduced}"], stdout=handle, stderr=subprocess.STDOUT,
                           check=True)

        # The AIGER outputs come in the order of the map, not of the ports
        literals = read_aiger_outputs(reduced)
        order = {}
        with open(aig + ".map") as handle:
            for line in handle:
                fields = line.split()
                if fields[0] == "output":
                    order[int(fields[1])] = int(fields[3][len("difference"):])
        if len(literals) != count or sorted(order.values()) != list(range(count)):
            sys.exit(f"cones: the miter of {name} lost outputs")
        equal = [False] * count
        for position, literal in enumerate(literals):
            equal[order[position]] = literal == 0
        proved[name] = equal
    return proved


def compare_modules(old, new, names, libraries, work):
    """Endpoints of each module pair that differ. Outputs of equal structure
    are equal. The rest go into a miter of the two cones, one output for each
    endpoint, and ABC's fraig reduces every proved output to constant 0."""
    table = {}
    results = {}
    checked = []
    for index, name in enumerate(names):
        old_module = old.modules[name]
        new_module = new.modules[name]
        old_inputs, old_outputs = exposed(old, old_module)
        new_inputs, new_outputs = exposed(new, new_module)
        old_structure = Structure(old, old_module, table)
        new_structure = Structure(new, new_module, table)
        common = [key for key in new_outputs if key in old_outputs]
        different = [key for key in common
                     if old_structure.of(old_outputs[key]) != new_structure.of(new_outputs[key])]
        results[name] = {"compared": len(common), "structural": len(common) - len(different),
                         "different": different, "unproven": [],
                         "added": [key for key in new_outputs if key not in old_outputs],
                         "dropped": [key for key in old_outputs if key not in new_outputs]}
        if not different:
            continue
        input_keys = list(dict.fromkeys(list(old_inputs) + list(new_inputs)))
        files = [os.path.join(work, f"module{index}_{label}.v") for label in ("old", "new", "miter")]
        write_combinational(old, old_module, "gold", files[0], {key: old_outputs[key] for key in different},
                            input_keys)
        write_combinational(new, new_module, "gate", files[1], {key: new_outputs[key] for key in different},
                            input_keys)
        write_miter(different, input_keys, files[2])
        checked.append((name, files, len(different)))
    proved = prove_miters(checked, libraries, work)
    for name, keys in proved.items():
        results[name]["unproven"] = [key for key, equal in zip(results[name]["different"], keys) if not equal]
    for result in results.values():
        result["proven"] = result["compared"] - len(result["unproven"])
    return results


# ==========================================================================
# Simulation
# ==========================================================================

SIMULATION_WIDTH = 512


def cell_functions(libraries):
    """Output functions of the combinational cells, compiled to Python
    expressions on words of simulation patterns"""
    functions = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        cells = re.split(r"\n\s*cell\s*\(", text)
        for chunk in cells[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', chunk).group(1)
            pins = {}
            parts = re.split(r"\n\s*pin\s*\(", chunk)
            for part in parts[1:]:
                pin = re.match(r'\s*"?(\w+)"?\s*\)', part).group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', part)
                if function and re.search(r"direction\s*:\s*output", part):
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "0", expression))
                    pins[pin] = compile(expression, name, "eval")
            if pins:
                functions[name] = pins
    return functions


class Simulation:
    """Random words on the cut points, shared by name between the netlists,
    and the word of each bit computed from them"""

    def __init__(self, design, module, functions, values, random):
        self.design = design
        self.module = module
        self.functions = functions
        self.values = values
        self.random = random
        self.mask = (1 << SIMULATION_WIDTH) - 1
        self.inputs = {bit: key for key, bit in exposed(design, module)[0].items()}
        self.memo = {}

    def of(self, bit):
        if not isinstance(bit, int):
            return self.mask if bit == "1" else 0
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.inputs:
            key = self.inputs[bit]
            if key not in self.values:
                self.values[key] = self.random.getrandbits(SIMULATION_WIDTH)
            word = self.values[key]
        else:
            driver = self.module.driver.get(bit)
            word = None
            if driver is not None and driver[0] == "cell":
                kind, connections, directions = self.module.cells[driver[1]]
                function = self.functions.get(kind, {}).get(driver[2])
                if function is not None:
                    pins = {pin: self.of(bits[0]) for pin, bits in connections.items()
                            if directions.get(pin) != "output"}
                    pins["mask"] = self.mask
                    word = eval(function, {}, pins) & self.mask
            if word is None:
                word = self.random.getrandbits(SIMULATION_WIDTH)
        self.memo[bit] = word
        return word


# ==========================================================================
# Patch
# ==========================================================================

class Patch:
    def __init__(self, old, new, changed, endpoints, inventory, libraries, work):
        self.old = old
        self.new = new
        self.changed = changed
        self.endpoints = endpoints
        self.inventory = inventory
        self.cone = {}
        self.alias = {}
        self.reuse = {}
        self.new_flops = {}
        self.cells = []
        self.flops = []
        self.reconnects = {}
        self.nets = set()
        self.errors = []
        self.signals = {}
        self.libraries = libraries
        self.work = work
        self.matched = {}
        self.boundary = {}

    # ----------------------------------------------------------------------
    # Cones in the new netlist
    # ----------------------------------------------------------------------

    def build_cones(self):
        """Fan-in of each changed endpoint in the new netlist, back to the cut
        points or to a net of the 1.0 netlist of the same function, which the
        cone then reads from the database. Nets of equal structure are taken
        at once. Nets of equal random simulation are taken once ABC proves
        them equal."""
        reuse = {}
        candidates = {}
        for path in self.changed:
            self.new_flops[path] = self.added_registers(path)
            reuse[path], existing = self.structural_matches(path)
            cells, bits = self.walk(path, reuse[path])
            candidates[path] = self.simulated_matches(path, bits, existing)

        miters = []
        for index, path in enumerate(self.changed):
            pairs = candidates[path]
            if not pairs:
                continue
            keys = {f"match:{bit}": (bit, old_bit) for bit, old_bit in pairs.items()}
            old_module = self.old.paths[path]
            new_module = self.new.paths[path]
            input_keys = list(dict.fromkeys(list(exposed(self.old, old_module)[0]) +
                                            list(exposed(self.new, new_module)[0])))
            files = [os.path.join(self.work, f"match{index}_{label}.v") for label in ("old", "new", "miter")]
            write_combinational(self.old, old_module, "gold", files[0],
                                {key: old_bit for key, (_, old_bit) in keys.items()}, input_keys)
            write_combinational(self.new, new_module, "gate", files[1],
                                {key: bit for key, (bit, _) in keys.items()}, input_keys)
            write_miter(list(keys), input_keys, files[2])
            miters.append((path, files, len(keys)))
        proved = prove_miters(miters, self.libraries, self.work)
        for path, equal in proved.items():
            pairs = list(candidates[path].items())
            self.matched[path] = sum(equal)
            for (bit, old_bit), same in zip(pairs, equal):
                if same:
                    reuse[path][bit] = old_bit

        for path in self.changed:
            self.cone[path], _ = self.walk(path, reuse[path])
            self.reuse[path] = reuse[path]

    def added_registers(self, path):
        module = self.new.paths[path]
        old_registers = self.old.registers(path) if path in self.old.paths else {}
        return [cell for cell, (kind, _, _) in module.cells.items()
                if REGISTER.match(kind) and base_name(cell) not in old_registers]

    def existing_bits(self, path):
        """Outputs of the 1.0 logic of a module that stand in the database"""
        old_module = self.old.paths[path]
        bits = []
        for bit, driver in old_module.driver.items():
            if driver[0] != "cell" or not isinstance(bit, int):
                continue
            kind = old_module.cells[driver[1]][0]
            if is_combinational(self.old, kind) and not BUFFER.match(kind) \
                    and db_name(path, driver[1]) in self.inventory:
                bits.append(bit)
        return bits

    def structural_matches(self, path):
        if path not in self.old.paths:
            return {}, []
        table = {}
        new_structure = Structure(self.new, self.new.paths[path], table)
        old_structure = Structure(self.old, self.old.paths[path], table)
        existing = self.existing_bits(path)
        by_structure = {}
        for bit in existing:
            by_structure.setdefault(old_structure.of(bit), bit)
        matches = {}
        module = self.new.paths[path]
        for bit, driver in module.driver.items():
            if driver[0] == "cell" and is_combinational(self.new, module.cells[driver[1]][0]):
                match = by_structure.get(new_structure.of(bit))
                if match is not None:
                    matches[bit] = match
        return matches, existing

    def simulated_matches(self, path, bits, existing):
        if not existing or not bits:
            return {}
        if not hasattr(self, "functions"):
            self.functions = cell_functions(self.libraries)
        generator = random.Random(1)
        values = {}
        old_simulation = Simulation(self.old, self.old.paths[path], self.functions, values, generator)
        new_simulation = Simulation(self.new, self.new.paths[path], self.functions, values, generator)
        by_word = {}
        for bit in existing:
            by_word.setdefault(old_simulation.of(bit), bit)
        pairs = {}
        for bit in bits:
            word = new_simulation.of(bit)
            if word in (0, new_simulation.mask):
                continue
            if word in by_word:
                pairs[bit] = by_word[word]
        return pairs

    def walk(self, path, reuse):
        """Cone cells from the endpoints and new registers, and the bits that
        they drive"""
        module = self.new.paths[path]
        cells = set()
        alias = {}
        stack = [self.endpoint_bit(module, key) for key in self.endpoints[path]]
        for cell in self.new_flops[path]:
            stack.append(module.cells[cell][1]["D"][0])
        seen = set()
        driven = []
        boundary = set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in reuse:
                boundary.add(bit)
                continue
            driver = module.driver.get(bit)
            if driver is None or driver[0] != "cell":
                continue
            cell = driver[1]
            kind, connections, directions = module.cells[cell]
            if not is_combinational(self.new, kind):
                continue
            if BUFFER.match(kind):
                alias[bit] = connections["A"][0]
            else:
                cells.add(cell)
                driven.append(bit)
            for pin, bits in connections.items():
                if directions.get(pin) != "output":
                    stack.extend(bits)
        self.alias[path] = alias
        self.boundary[path] = boundary
        return cells, driven

    def endpoint_bit(self, module, key):
        kind, rest = key.split(":", 1)
        if kind == "port":
            port, index = re.match(r"(.*)\[(\d+)\]$", rest).groups()
            return module.ports[port][1][int(index)]
        name, pin_index = rest.rsplit(":", 1)
        pin, index = re.match(r"(.*)\[(\d+)\]$", pin_index).groups()
        for cell, (kind, connections, _) in module.cells.items():
            if cell == name or (REGISTER.match(kind) and base_name(cell) == name):
                return connections[pin][int(index)]
        raise KeyError(key)

    # ----------------------------------------------------------------------
    # Signals: new nets or existing drivers in the database
    # ----------------------------------------------------------------------

    def signal(self, path, bit, crossing=None):
        """Signal of a bit of the module at path in the new netlist. crossing
        is the port through which the bit was reached, where the old netlist
        gives the equal signal of logic that the patch leaves in place."""
        module = self.new.paths[path]
        while path in self.alias and bit in self.alias[path]:
            bit = self.alias[path][bit]
        if not isinstance(bit, int):
            return ["tie0" if bit == "0" else "tie1", escaped(path)]
        key = (path, bit)
        if key in self.signals:
            return self.signals[key]
        driver = module.driver.get(bit)
        if bit in self.reuse.get(path, {}):
            result = self.old_bit_signal(self.old, path, self.reuse[path][bit])
        elif driver is None:
            self.errors.append(f"undriven bit {bit} in {path or TOP}")
            result = ["unknown"]
        elif driver[0] == "port":
            _, port, index = driver
            if path == "":
                result = ["port", pin_name(port, index, len(module.ports[port][1]))]
            else:
                parent = self.new.paths[parent_of(path)]
                parent_bit = parent.cells[leaf_of(path)][1][port][index]
                result = self.signal(parent_of(path), parent_bit, (path, port, index))
        else:
            _, cell, pin, index = driver
            kind, connections, _ = module.cells[cell]
            changed = path in self.changed
            if self.new.is_module(kind):
                child = join(path, cell)
                result = self.signal(child, self.new.modules[kind].ports[pin][1][index], (child, pin, index))
            elif changed and cell in self.cone[path]:
                result = ["net", self.net_name(path, bit)]
            elif changed and REGISTER.match(kind) and cell in self.new_flops.get(path, []):
                result = ["net", self.net_name(path, bit)]
            elif REGISTER.match(kind):
                result = ["pin", self.database_register(path, cell), "QN"]
            elif changed and is_combinational(self.new, kind):
                if crossing is None:
                    self.errors.append(f"logic outside the cone reached inside {path}")
                    result = ["unknown"]
                else:
                    result = self.old_signal_at(*crossing)
            else:
                width = len(connections[pin])
                result = self.driver_signal(self.new, path, cell, pin, index, width)
        self.signals[key] = result
        return result

    def net_name(self, path, bit):
        name = db_name(path, f"eco1_n{bit}")
        self.nets.add(name)
        return name

    def database_register(self, path, cell):
        old_cell = self.old.registers(path).get(base_name(cell), cell)
        return db_name(path, old_cell)

    def driver_signal(self, design, path, cell, pin, index, width):
        """Existing driver in the database, through synthesis buffers that
        the floorplan removed"""
        module = design.paths[path]
        kind = module.cells[cell][0]
        name = db_name(path, cell)
        if REGISTER.match(kind):
            return ["pin", self.database_register(path, cell), "QN"]
        if name in self.inventory:
            return ["pin", name, pin_name(pin, index, width)]
        if BUFFER.match(kind):
            return self.old_bit_signal(design, path, module.cells[cell][1]["A"][0])
        for prefix, tie in TIE_CELLS.items():
            if kind.startswith(prefix):
                return [tie, escaped(path)]
        self.errors.append(f"{name} ({kind}) is not in the database")
        return ["unknown"]

    def old_bit_signal(self, design, path, bit):
        """Signal of a bit in a netlist whose cells all stand in the database"""
        module = design.paths[path]
        if not isinstance(bit, int):
            return ["tie0" if bit == "0" else "tie1", escaped(path)]
        driver = module.driver.get(bit)
        if driver is None:
            return ["unknown"]
        if driver[0] == "port":
            _, port, index = driver
            if path == "":
                return ["port", pin_name(port, index, len(module.ports[port][1]))]
            parent = design.paths[parent_of(path)]
            return self.old_bit_signal(design, parent_of(path), parent.cells[leaf_of(path)][1][port][index])
        _, cell, pin, index = driver
        kind, connections, _ = module.cells[cell]
        if design.is_module(kind):
            child = join(path, cell)
            return self.old_bit_signal(design, child, design.modules[kind].ports[pin][1][index])
        return self.driver_signal(design, path, cell, pin, index, len(connections[pin]))

    def old_signal_at(self, path, port, index):
        module = self.old.paths.get(path)
        if module is None or port not in module.ports:
            self.errors.append(f"port {path}.{port} is not in the 1.0 netlist")
            return ["unknown"]
        return self.old_bit_signal(self.old, path, module.ports[port][1][index])

    # ----------------------------------------------------------------------
    # New cells and registers
    # ----------------------------------------------------------------------

    def build_cells(self):
        for path in self.changed:
            module = self.new.paths[path]
            for cell in sorted(self.cone[path]):
                kind, connections, directions = module.cells[cell]
                pins = []
                for pin, bits in connections.items():
                    if directions.get(pin) == "output":
                        pins.append([pin, ["net", self.net_name(path, bits[0])]])
                    else:
                        pins.append([pin, self.signal(path, bits[0])])
                self.cells.append([db_name(path, "eco1_" + cell.strip("_").replace("$", "_")), kind, pins])
            for cell in self.new_flops.get(path, []):
                kind, connections, _ = module.cells[cell]
                data = self.signal(path, connections["D"][0])
                output = ["net", self.net_name(path, connections["QN"][0])]
                clock = self.clock_source(path, connections["CLK"][0])
                self.flops.append([db_name(path, cell), kind, data, output, clock])

    def clock_source(self, path, bit):
        """Clock port or clock gate behind a clock pin of the new netlist"""
        design = self.new
        while True:
            module = design.paths[path]
            driver = module.driver.get(bit)
            if driver is None:
                break
            if driver[0] == "port":
                _, port, index = driver
                if path == "":
                    return ["clock", port]
                parent = design.paths[parent_of(path)]
                bit = parent.cells[leaf_of(path)][1][port][index]
                path = parent_of(path)
                continue
            _, cell, pin, index = driver
            kind = module.cells[cell][0]
            if design.is_module(kind):
                path = join(path, cell)
                bit = design.modules[kind].ports[pin][1][index]
                continue
            if CLOCK_GATE.match(kind):
                return ["gate", db_name(path, cell)]
            break
        self.errors.append(f"no clock port or clock gate behind bit {bit} of {path or TOP}")
        return ["unknown"]

    # ----------------------------------------------------------------------
    # Existing pins to reconnect
    # ----------------------------------------------------------------------

    def build_reconnects(self):
        for path in self.changed:
            module = self.new.paths[path]
            for key in self.endpoints[path]:
                bit = self.endpoint_bit(module, key)
                signal = self.signal(path, bit)
                kind, rest = key.split(":", 1)
                if kind == "port":
                    port, index = re.match(r"(.*)\[(\d+)\]$", rest).groups()
                    self.reconnect_outside(path, port, int(index), signal)
                    continue
                name, pin_index = rest.rsplit(":", 1)
                pin, index = re.match(r"(.*)\[(\d+)\]$", pin_index).groups()
                cell = self.find_cell(module, name)
                cell_kind, connections, _ = module.cells[cell]
                if REGISTER.match(cell_kind):
                    if cell in self.new_flops.get(path, []):
                        continue
                    if pin == "CLK":
                        self.errors.append(f"clock of register {path}/{cell} changes")
                        continue
                    self.add_reconnect(self.database_register(path, cell), pin, signal,
                                       self.old_pin_signal(path, cell, pin))
                elif self.new.is_module(cell_kind):
                    self.reconnect_inside(join(path, cell), pin, int(index), signal)
                else:
                    width = len(connections[pin])
                    self.add_reconnect(db_name(path, cell), pin_name(pin, int(index), width), signal,
                                       self.old_pin_signal(path, cell, pin, int(index)))

    def find_cell(self, module, name):
        for cell, (kind, _, _) in module.cells.items():
            if cell == name or (REGISTER.match(kind) and base_name(cell) == name):
                return cell
        raise KeyError(name)

    def old_pin_signal(self, path, cell, pin, index=0):
        module = self.old.paths.get(path)
        if module is None:
            return ["unknown"]
        if REGISTER.match(self.new.paths[path].cells[cell][0]):
            cell = self.old.registers(path).get(base_name(cell))
        if cell not in module.cells or pin not in module.cells[cell][1]:
            return ["unknown"]
        return self.old_bit_signal(self.old, path, module.cells[cell][1][pin][index])

    def reconnect_inside(self, path, port, index, signal):
        """Pins behind a submodule input: every kept cell in the new netlist,
        and the 1.0 logic of changed modules in the old one"""
        self.kept_loads(self.new, path, self.new.paths[path].ports[port][1][index], signal, new_side=True)
        if path in self.old.paths and port in self.old.paths[path].ports:
            self.kept_loads(self.old, path, self.old.paths[path].ports[port][1][index], signal, new_side=False)

    def reconnect_outside(self, path, port, index, signal):
        """Pins that a changed module output reaches in its parent"""
        if path == "":
            self.add_reconnect_port(pin_name(port, index, len(self.new.paths[""].ports[port][1])), signal)
            return
        parent = parent_of(path)
        cell = leaf_of(path)
        for design, new_side in ((self.new, True), (self.old, False)):
            if parent not in design.paths or cell not in design.paths[parent].cells:
                continue
            connections = design.paths[parent].cells[cell][1]
            if port not in connections:
                continue
            self.kept_loads(design, parent, connections[port][index], signal, new_side, skip=cell)

    def kept_loads(self, design, path, bit, signal, new_side, skip=None):
        module = design.paths[path]
        changed = path in self.changed
        for load in module.loads.get(bit, []):
            if load[0] == "port":
                _, port, index = load
                if path == "":
                    if new_side:
                        self.add_reconnect_port(pin_name(port, index, len(module.ports[port][1])), signal)
                    continue
                parent = design.paths[parent_of(path)]
                self.kept_loads(design, parent_of(path), parent.cells[leaf_of(path)][1][port][index],
                                signal, new_side, skip=leaf_of(path))
                continue
            _, cell, pin, index = load
            if cell == skip:
                continue
            kind, connections, _ = module.cells[cell]
            if design.is_module(kind):
                child = join(path, cell)
                self.kept_loads(design, child, design.modules[kind].ports[pin][1][index], signal, new_side)
                continue
            combinational = is_combinational(design, kind)
            if new_side and changed and combinational:
                continue
            if not new_side and not (changed and combinational):
                continue
            if REGISTER.match(kind):
                if new_side and cell in self.new_flops.get(path, []):
                    continue
                name = self.database_register(path, cell)
            else:
                name = db_name(path, cell)
            width = len(connections[pin])
            if not REGISTER.match(kind) and name not in self.inventory:
                if BUFFER.match(kind):
                    self.kept_loads(design, path, connections["Y"][0], signal, new_side)
                    continue
                if not new_side:
                    continue
                self.errors.append(f"load {name} ({kind}) is not in the database")
                continue
            expected = self.old_bit_signal(self.old, path, self.old.paths[path].cells[cell][1][pin][index]) \
                if not new_side or (path in self.old.paths and cell in self.old.paths[path].cells) else ["unknown"]
            self.add_reconnect(name, pin_name(pin, index, width), signal, expected)

    def add_reconnect(self, inst, pin, signal, expected):
        self.reconnects[(inst, pin)] = [inst, pin, signal, expected]

    def add_reconnect_port(self, port, signal):
        self.reconnects[("port", port)] = ["port", port, signal, ["unknown"]]


# ==========================================================================
# Output
# ==========================================================================

def tcl_word(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if text == "":
        return "{}"
    if re.search(r"[\s{}\\\[\]\"$;]", text):
        return "{" + text + "}"
    return text


def write_patch(patch, path):
    with open(path, "w") as handle:
        for name in sorted(patch.nets):
            handle.write(f"net {tcl_word(name)}\n")
        for name, master, pins in patch.cells:
            handle.write(f"cell {tcl_word(name)} {master} {tcl_word([item for pin in pins for item in pin])}\n")
        for name, master, data, output, clock in patch.flops:
            handle.write(f"flop {tcl_word(name)} {master} {tcl_word(data)} {tcl_word(output)} {tcl_word(clock)}\n")
        for key in sorted(patch.reconnects):
            inst, pin, signal, expected = patch.reconnects[key]
            handle.write(f"reconnect {tcl_word(inst)} {tcl_word(pin)} {tcl_word(signal)} {tcl_word(expected)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="1.0 synthesized netlist")
    parser.add_argument("--new", required=True, help="1.1 synthesized netlist")
    parser.add_argument("--inventory", required=True, help="instances of the 1.0 database")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    os.makedirs(args.work, exist_ok=True)

    # Netlists as JSON
    cell_libraries = [library for library in args.libs]
    for label, netlist in (("old", args.old), ("new", args.new)):
        script = os.path.join(args.work, f"{label}_json.ys")
        with open(script, "w") as handle:
            for library in cell_libraries:
                handle.write(f"read_liberty -lib {library}\n")
            handle.write(f"read_verilog {netlist}\nwrite_json {os.path.join(args.work, label + '.json')}\n")
        yosys(script, os.path.join(args.work, f"{label}_json.log"))
    old = Design(os.path.join(args.work, "old.json"))
    new = Design(os.path.join(args.work, "new.json"))

    with open(args.inventory) as handle:
        inventory = dict(line.split() for line in handle if line.strip())

    # Modules that differ in text
    old_texts = module_texts(args.old)
    new_texts = module_texts(args.new)
    report = []
    differing = []
    for name in sorted(new_texts):
        if name not in old_texts:
            sys.exit(f"cones: module {name} is new, which the patch does not support")
        if old_texts[name] != new_texts[name]:
            differing.append(name)
    for name in sorted(set(old_texts) - set(new_texts)):
        sys.exit(f"cones: module {name} is gone, which the patch does not support")
    report.append(f"modules: {len(new_texts)}, identical: {len(new_texts) - len(differing)}, "
                  f"differing: {len(differing)}")

    # Endpoints by equivalence
    functional = [library for library in args.libs if "_SEQ_" not in library and "fake" not in library]
    results = compare_modules(old, new, differing, functional, args.work)
    by_module = {module.name: path for path, module in new.paths.items()}
    changed = []
    endpoints = {}
    report.append("")
    report.append(f"{'module':<40} {'compared':>9} {'same':>7} {'proven':>7} {'changed':>8} {'new':>5} {'gone':>5}")
    for name in differing:
        result = results[name]
        path = by_module[name]
        keys = result["unproven"] + result["added"]
        report.append(f"{name:<40} {result['compared']:>9} {result['structural']:>7} {result['proven']:>7} "
                      f"{len(result['unproven']):>8} {len(result['added']):>5} {len(result['dropped']):>5}")
        if keys:
            changed.append(path)
            endpoints[path] = keys

    patch = Patch(old, new, changed, endpoints, inventory, functional, args.work)
    for path in differing:
        path = by_module[path]
        if path not in changed:
            patch.changed.append(path)
            patch.endpoints[path] = []
    patch.build_cones()
    patch.build_cells()
    patch.build_reconnects()

    # Cone figures
    report.append("")
    report.append(f"{'instance':<20} {'endpoints':>9} {'cells':>6} {'nets':>6} {'registers':>9} {'reused':>7} "
                  f"{'proved':>7}")
    for path in patch.changed:
        cells = patch.cone[path]
        nets = {name for name in patch.nets if name.startswith(db_name(path, "eco1_n"))}
        report.append(f"{path or TOP:<20} {len(patch.endpoints[path]):>9} {len(cells):>6} {len(nets):>6} "
                      f"{len(patch.new_flops.get(path, [])):>9} {len(patch.boundary.get(path, ())):>7} "
                      f"{patch.matched.get(path, 0):>7}")
    report.append("")
    report.append(f"new cells {len(patch.cells)}, new registers {len(patch.flops)}, new nets {len(patch.nets)}, "
                  f"pins to reconnect {len(patch.reconnects)}")
    for name in differing:
        for key in results[name]["unproven"] + results[name]["added"]:
            report.append(f"endpoint {by_module[name] or TOP} {key}")
        for key in results[name]["dropped"]:
            report.append(f"gone {by_module[name] or TOP} {key}")
    for error in patch.errors:
        report.append(f"error {error}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith(("endpoint", "gone"))))
    if patch.errors:
        sys.exit(f"cones: {len(patch.errors)} errors, see {args.report}")
    for name in differing:
        if results[name]["dropped"]:
            sys.exit(f"cones: {name} loses outputs, which the patch does not support")
    write_patch(patch, args.patch)


if __name__ == "__main__":
    main()
