#!/usr/bin/env python3
# ==========================================================================
# rc_calibrate.py  -  per-layer wire RC fitted to extracted parasitics
# ==========================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "pwb"

LAYERS = [f"M{index}" for index in range(1, 8)]
CUTS = [f"V{index}" for index in range(1, 9)]

# Layers with less than this share of the routed wire keep the platform value
MINIMUM_SHARE = 0.001

# Nets below this extracted Elmore delay (ps) are left out of delay ratios
MINIMUM_DELAY = 1.0

# Signal nets are compared in bins of routed length (um)
LENGTH_BINS = [(0, 10), (10, 50), (50, 200), (200, float("inf"))]

HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
                   "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
                   "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
LIST_SECTIONS = {"*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"}
CAPACITANCE_SCALE = {"PF": 1e3, "FF": 1.0}
RESISTANCE_SCALE = {"OHM": 1e-3, "KOHM": 1.0}


class CalibrationError(Exception):
    pass


# ==========================================================================
# Inputs
# ==========================================================================

def require(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CalibrationError(f"missing or empty input {path}")
    return path


def liberty_files():
    library = PLATFORM / "lib" / "NLDM"
    files = []
    for threshold in ("LVT", "RVT"):
        files += [library / f"asap7sc7p5t_AO_{threshold}_SS_nldm_211120.lib.gz",
                  library / f"asap7sc7p5t_INVBUF_{threshold}_SS_nldm_220122.lib.gz",
                  library / f"asap7sc7p5t_OA_{threshold}_SS_nldm_211120.lib.gz",
                  library / f"asap7sc7p5t_SEQ_{threshold}_SS_nldm_220123.lib",
                  library / f"asap7sc7p5t_SIMPLE_{threshold}_SS_nldm_211120.lib.gz"]
    for macro in ("fakeregfile_128x64", "fakeram7_256x34", "fakeram_256x64"):
        files.append(library / f"{macro}.lib")
    return [require(path) for path in files]


def run_tool(command, log_path, environment=None):
    with open(log_path, "w") as log:
        result = subprocess.run([str(part) for part in command], stdout=log,
                                stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        raise CalibrationError(f"{' '.join(map(str, command))} failed "
                               f"(exit {result.returncode}), see {log_path}")


def normal_name(name):
    return name.replace("\\", "")


def read_wires(path):
    nets = {}
    with open(require(path)) as table:
        columns = table.readline().rstrip("\n").split("\t")
        for column in ["net", "type"] + LAYERS + CUTS:
            if column not in columns:
                raise CalibrationError(f"{path}: no column {column}")
        upper_layers = [column for column in columns
                        if re.fullmatch(r"M\d+", column) and column not in LAYERS]
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise CalibrationError(f"{path}: bad line {line.strip()!r}")
            record = dict(zip(columns, fields))
            name = normal_name(record["net"])
            if name in nets:
                raise CalibrationError(f"{path}: net {name} appears twice")
            if any(float(record[column]) > 0 for column in upper_layers):
                raise CalibrationError(f"{path}: net {name} has wire above M7")
            nets[name] = {"kind": record["type"],
                          "length": [float(record[layer]) for layer in LAYERS],
                          "vias": [int(record[cut]) for cut in CUTS]}
    if not nets:
        raise CalibrationError(f"{path}: no routed nets")
    return nets


def read_pin_caps(path):
    caps = {}
    with open(require(path)) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise CalibrationError(f"{path}: bad line {line.strip()!r}")
            caps[(fields[0], fields[1])] = float(fields[2])
    return caps


def read_platform(path):
    values = {"cap": {}, "res": {}, "via": {}, "wire": {}}
    with open(require(path)) as source:
        for line in source:
            words = line.split("#")[0].split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            settings = {}
            index = 1
            while index < len(words):
                if index + 1 < len(words) and not words[index + 1].startswith("-"):
                    settings[words[index]] = words[index + 1]
                    index += 2
                else:
                    settings[words[index]] = None
                    index += 1
            if words[0] == "set_layer_rc" and "-layer" in settings:
                values["res"][settings["-layer"]] = float(settings["-resistance"])
                values["cap"][settings["-layer"]] = float(settings["-capacitance"])
            elif words[0] == "set_layer_rc" and "-via" in settings:
                values["via"][settings["-via"]] = float(settings["-resistance"])
            elif words[0] == "set_wire_rc":
                kind = "clock" if "-clock" in settings else "signal"
                values["wire"][kind] = (float(settings["-resistance"]),
                                        float(settings["-capacitance"]))
    for layer in LAYERS:
        if layer not in values["cap"]:
            raise CalibrationError(f"{path}: no set_layer_rc for {layer}")
    for cut in CUTS:
        if cut not in values["via"]:
            raise CalibrationError(f"{path}: no set_layer_rc for via {cut}")
    if set(values["wire"]) != {"signal", "clock"}:
        raise CalibrationError(f"{path}: no set_wire_rc -signal and -clock")
    return values


# ==========================================================================
# SPEF reader
# ==========================================================================

def elmore(driver, loads, resistors, node_caps):
    neighbours = {}
    for first, second, value in resistors:
        neighbours.setdefault(first, []).append((second, value))
        neighbours.setdefault(second, []).append((first, value))
    if driver not in neighbours:
        return None

    # Spanning tree from the driver
    order = [driver]
    parent = {driver: (None, 0.0)}
    for node in order:
        for other, value in neighbours[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)

    downstream = {node: node_caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        above, value = parent[node]
        delay[node] = delay[above] + value * downstream[node]
    if any(load not in delay for load in loads):
        return None
    return max(delay[load] for load in loads)


def pin_cap(pin_caps, cell, node, where):
    pin = normal_name(node.rsplit(":", 1)[1])
    for key in ((cell, pin), (cell, re.sub(r"\[\d+\]$", "", pin))):
        if key in pin_caps:
            return pin_caps[key]
    raise CalibrationError(f"{where}: no Liberty pin {cell}/{pin}")


def read_spef(path, pin_caps=None):
    """Per net: capacitance in fF (ground and coupling), resistance in kohm and,
    with pin capacitances, the largest Elmore delay to a load in ps."""
    path = require(path)
    names = {}
    nets = {}
    units = {}
    divider = "/"
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            where = f"{path}:{number}"

            # Net sections
            if keyword == "*D_NET":
                if net is not None:
                    raise CalibrationError(f"{where}: *D_NET inside net {net['name']}")
                if "C" not in units or "R" not in units:
                    raise CalibrationError(f"{where}: net before *C_UNIT and *R_UNIT")
                if len(fields) != 3:
                    raise CalibrationError(f"{where}: unparsed line {line.strip()!r}")
                net = {"name": normal_name(names.get(fields[1], fields[1])),
                       "cap": 0.0, "res": 0.0, "driver": None, "loads": [],
                       "node_caps": {}, "resistors": []}
                section = "*D_NET"
                continue
            if keyword == "*END":
                if net is None:
                    raise CalibrationError(f"{where}: *END outside a net")
                if net["name"] in nets:
                    raise CalibrationError(f"{where}: net {net['name']} appears twice")
                delay = None
                if pin_caps is not None and net["driver"] is not None and net["loads"]:
                    delay = elmore(net["driver"], net["loads"], net["resistors"],
                                   net["node_caps"])
                nets[net["name"]] = {"cap": net["cap"], "res": net["res"], "delay": delay}
                net = None
                section = None
                continue
            if net is not None:
                if keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                    continue
                try:
                    if section == "*CONN" and keyword in ("*P", "*I"):
                        node, direction = fields[1], fields[2]
                        if direction not in ("I", "O", "B"):
                            raise ValueError
                        if (keyword, direction) in (("*I", "O"), ("*P", "I")):
                            if net["driver"] is not None:
                                raise CalibrationError(f"{where}: second driver of "
                                                       f"{net['name']}")
                            net["driver"] = node
                        else:
                            net["loads"].append(node)
                            if keyword == "*I" and pin_caps is not None:
                                cell = fields[fields.index("*D") + 1]
                                net["node_caps"][node] = net["node_caps"].get(node, 0.0) + \
                                    pin_cap(pin_caps, cell, node, where)
                        continue
                    if section == "*CONN" and keyword == "*N":
                        continue
                    if section == "*CAP" and len(fields) in (3, 4) and keyword.isdigit():
                        value = float(fields[-1]) * units["C"]
                        net["cap"] += value
                        net["node_caps"][fields[1]] = net["node_caps"].get(fields[1], 0.0) + value
                        continue
                    if section == "*RES" and len(fields) == 4 and keyword.isdigit():
                        value = float(fields[3]) * units["R"]
                        net["res"] += value
                        net["resistors"].append((fields[1], fields[2], value))
                        continue
                except (ValueError, IndexError):
                    pass
                raise CalibrationError(f"{where}: unparsed line in {section} of net "
                                       f"{net['name']}: {line.strip()!r}")

            # Header and name sections
            if keyword in HEADER_KEYWORDS:
                section = None
                if keyword in ("*C_UNIT", "*R_UNIT"):
                    scale = CAPACITANCE_SCALE if keyword == "*C_UNIT" else RESISTANCE_SCALE
                    if len(fields) != 3 or fields[2].upper() not in scale:
                        raise CalibrationError(f"{where}: unknown unit {line.strip()!r}")
                    units[keyword[1]] = float(fields[1]) * scale[fields[2].upper()]
                elif keyword == "*DIVIDER":
                    divider = fields[1]
                continue
            if keyword in LIST_SECTIONS:
                section = keyword
                continue
            if section == "*NAME_MAP" and len(fields) == 2 and keyword.startswith("*"):
                names[keyword] = fields[1]
                continue
            if section == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                continue
            if section in ("*POWER_NETS", "*GROUND_NETS") and \
                    not re.fullmatch(r"\*[A-Z_]+", keyword):
                continue
            raise CalibrationError(f"{where}: unparsed line in section {section}: "
                                   f"{line.strip()!r}")
    if net is not None:
        raise CalibrationError(f"{path}: file ends inside net {net['name']} (truncated)")
    if not nets:
        raise CalibrationError(f"{path}: no *D_NET section")
    if divider != "/":
        nets = {name.replace(divider, "/"): value for name, value in nets.items()}
    return nets


# ==========================================================================
# Fit
# ==========================================================================

def nnls(matrix, target):
    """Non-negative least squares, active-set method of Lawson and Hanson."""
    columns = matrix.shape[1]
    solution = numpy.zeros(columns)
    passive = numpy.zeros(columns, dtype=bool)
    for _ in range(3 * columns + 10):
        gradient = matrix.T @ (target - matrix @ solution)
        candidates = ~passive & (gradient > 1e-12 * max(1.0, abs(gradient).max()))
        if not candidates.any():
            break
        passive[numpy.argmax(numpy.where(candidates, gradient, -numpy.inf))] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = (solution[blocked] / (solution[blocked] - trial[blocked])).min()
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
            solution[~passive] = 0.0
    return solution


class Fit:
    def __init__(self, wires, extracted, platform):
        self.names = sorted(wires)
        self.kind = numpy.array([wires[name]["kind"] for name in self.names])
        self.lengths = numpy.array([wires[name]["length"] for name in self.names])
        self.vias = numpy.array([wires[name]["vias"] for name in self.names], dtype=float)
        self.capacitance = numpy.array([extracted[name]["cap"] for name in self.names])
        self.resistance = numpy.array([extracted[name]["res"] for name in self.names])
        self.share = self.lengths.sum(axis=0) / self.lengths.sum()
        fitted = [index for index, share in enumerate(self.share) if share >= MINIMUM_SHARE]
        self.fitted_layers = [LAYERS[index] for index in fitted]
        platform_vias = numpy.array([platform["via"][cut] for cut in CUTS])

        # Capacitance on wire length alone
        # Via and pin-access capacitance is spread over the layers, because
        # neither estimator models it.
        solution = nnls(self.lengths[:, fitted], self.capacitance)
        self.cap = dict(platform["cap"])
        self.cap.update(zip(self.fitted_layers, map(float, solution)))

        # Resistance on wire length, with the platform's vias taken off
        wire_resistance = self.resistance - self.vias @ platform_vias
        solution = nnls(self.lengths[:, fitted], wire_resistance)
        self.res = dict(platform["res"])
        self.res.update(zip(self.fitted_layers, map(float, solution)))

        # Free fit of the vias as a check
        used = [index for index in range(len(CUTS)) if self.vias[:, index].sum() > 0]
        solution = nnls(numpy.hstack([self.lengths[:, fitted], self.vias[:, used]]),
                        self.resistance)
        self.free_res = dict(zip(self.fitted_layers, map(float, solution)))
        self.free_via = {CUTS[index]: float(value)
                         for index, value in zip(used, solution[len(fitted):])}
        self.via_share = float((self.vias @ platform_vias).sum() / self.resistance.sum())

    def totals(self, cap, res, via):
        capacitance = self.lengths @ numpy.array([cap[layer] for layer in LAYERS])
        resistance = self.lengths @ numpy.array([res[layer] for layer in LAYERS]) + \
            self.vias @ numpy.array([via[cut] for cut in CUTS])
        return capacitance, resistance

    def wire_rc(self, kinds):
        usage = self.lengths[numpy.isin(self.kind, kinds)].sum(axis=0)
        weights = usage / usage.sum()
        return (float(weights @ numpy.array([self.res[layer] for layer in LAYERS])),
                float(weights @ numpy.array([self.cap[layer] for layer in LAYERS])),
                weights)


# ==========================================================================
# Output
# ==========================================================================

def write_layer_rc(path, run, fit, platform, signal, clock):
    lines = ["# " + "=" * 74,
             f"# {pathlib.Path(path).name}  -  wire RC fitted to extracted parasitics",
             "# " + "=" * 74,
             f"# generated by scripts/rc_calibrate.py from run {run}; do not edit",
             "",
             "# Units are the Liberty's: kohm/um, fF/um and kohm per via.",
             "",
             "# Routing layers"]
    kept = [layer for layer in LAYERS if layer not in fit.fitted_layers]
    if kept:
        lines.append(f"# {', '.join(kept)} carries no routed wire and keeps the platform value.")
    for layer in LAYERS:
        lines.append(f"set_layer_rc -layer {layer} -resistance {fit.res[layer]:.5E} "
                     f"-capacitance {fit.cap[layer]:.5E}")
    lines += ["",
              "# Vias, platform values",
              "# The extraction takes via resistance from these same figures."]
    for cut in CUTS:
        lines.append(f"set_layer_rc -via {cut} -resistance {platform['via'][cut]:.2E}")
    lines += ["",
              "# Placement estimate, weighted by the routed layer usage",
              f"set_wire_rc -signal -resistance {signal[0]:.5E} -capacitance {signal[1]:.5E}",
              f"set_wire_rc -clock  -resistance {clock[0]:.5E} -capacitance {clock[1]:.5E}"]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def spread(values):
    values = numpy.asarray([value for value in values if value is not None])
    if values.size == 0:
        return "      n/a      n/a      n/a"
    return " ".join(f"{value:8.3f}" for value in numpy.percentile(values, [10, 50, 90]))


def compare(estimate, extracted, names):
    capacitance, resistance, delay = [], [], []
    for name in names:
        reference, value = extracted[name], estimate[name]
        if reference["cap"] > 0:
            capacitance.append(value["cap"] / reference["cap"])
        if reference["res"] > 0:
            resistance.append(value["res"] / reference["res"])
        if reference["delay"] is not None and reference["delay"] >= MINIMUM_DELAY and \
                value["delay"] is not None:
            delay.append(value["delay"] / reference["delay"])
    total = sum(estimate[name]["cap"] for name in names) / \
        sum(extracted[name]["cap"] for name in names)
    return (f"{len(names):>6} {spread(capacitance)}  {total:6.3f} {spread(resistance)} "
            f"{len(delay):>6} {spread(delay)}")


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Fit per-layer wire RC of a routed run to its extracted parasitics")
    parser.add_argument("--run", required=True, help="name of the routed run")
    parser.add_argument("--routed", default=RESULTS / "base" / "6_final.odb")
    parser.add_argument("--spef", default=RESULTS / "base" / "6_final.spef")
    parser.add_argument("--global-route", default=RESULTS / "base" / "5_1_grt.odb")
    parser.add_argument("--sdc", default=RESULTS / "base" / "5_1_grt.sdc")
    parser.add_argument("--second-routed", default=RESULTS / "eco" / "6_final.odb",
                        help="database of a second extraction, fitted for comparison")
    parser.add_argument("--second-spef",
                        default=ROOT / "build" / "signoff" / "pwb" / "parasitics" / "SS.spef")
    parser.add_argument("--platform-rc", default=PLATFORM / "setRC.tcl")
    parser.add_argument("--output", default=ROOT / "flow" / "layer_rc.tcl")
    parser.add_argument("--work", default="/var/cache/pwb-build/rc-work")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    for path in (arguments.routed, arguments.spef, arguments.global_route, arguments.sdc,
                 arguments.second_routed, arguments.second_spef):
        require(path)
    platform = read_platform(arguments.platform_rc)
    libraries = liberty_files()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    report = []

    def say(text=""):
        print(text, flush=True)
        report.append(text)

    # Fit each extraction to its routed wires
    fits = {}
    extracted = None
    for label, database, spef in (("flow", arguments.routed, arguments.spef),
                                  ("second", arguments.second_routed, arguments.second_spef)):
        wire_table = work / f"wires_{label}.tsv"
        wire_table.unlink(missing_ok=True)
        run_tool(["openroad", "-python", "-no_splash", "-threads", arguments.threads,
                  ROOT / "scripts" / "rc_wires.py", database, wire_table],
                 work / f"wires_{label}.log")
        wires = read_wires(wire_table)
        nets = read_spef(spef)
        if len(nets) != len(wires):
            raise CalibrationError(f"{spef} has {len(nets)} nets, {database} has "
                                   f"{len(wires)} routed nets")
        missing = sorted(set(nets) - set(wires))
        if missing:
            raise CalibrationError(f"{spef}: net {missing[0]} and {len(missing) - 1} more "
                                   f"are not routed in {database}")
        fits[label] = Fit(wires, nets, platform)
        say(f"{label}: {len(wires)} nets, {fits[label].lengths.sum():.0f} um of wire, "
            f"from {database} and {spef}")
    fit = fits["flow"]
    signal = fit.wire_rc(["SIGNAL"])
    clock = fit.wire_rc(["CLOCK_TRUNK", "CLOCK_LEAF"])
    trunk = fit.wire_rc(["CLOCK_TRUNK"])

    # Per-layer table
    say()
    say("Layer  Share  Platform R  Fitted R    Second R    Platform C  Fitted C    Second C")
    say("       %      kohm/um     kohm/um     kohm/um     fF/um       fF/um       fF/um")
    for index, layer in enumerate(LAYERS):
        say(f"{layer:<6} {100 * fit.share[index]:5.1f}  {platform['res'][layer]:.4E}  "
            f"{fit.res[layer]:.4E}  {fits['second'].res[layer]:.4E}  "
            f"{platform['cap'][layer]:.4E}  {fit.cap[layer]:.4E}  "
            f"{fits['second'].cap[layer]:.4E}")
    say("Layers kept at the platform value: " +
        (", ".join(layer for layer in LAYERS if layer not in fit.fitted_layers) or "none"))
    say(f"Vias carry {100 * fit.via_share:.1f}% of the extracted resistance.")
    say("Free fit of the vias, kohm per via (platform): " + ", ".join(
        f"{cut} {value:.4f} ({platform['via'][cut]:.4f})"
        for cut, value in fit.free_via.items()))
    for label, values in (("signal", signal), ("clock", clock), ("clock trunk", trunk)):
        usage = ", ".join(f"{layer} {100 * share:.1f}%"
                          for layer, share in zip(LAYERS, values[2]) if share >= 0.0005)
        platform_values = platform["wire"].get(label)
        reference = f" (platform {platform_values[0]:.4E}, {platform_values[1]:.4E})" \
            if platform_values else ""
        say(f"{label}: R {values[0]:.4E} kohm/um, C {values[1]:.4E} fF/um{reference}; "
            f"usage {usage}")

    # Fit quality on routed lengths
    say()
    say("Model on routed lengths / extracted, per net      nets      p10      p50      p90")
    long_nets = fit.lengths.sum(axis=1) >= 10.0
    for label, cap, res in (("platform", platform["cap"], platform["res"]),
                            ("calibrated", fit.cap, fit.res)):
        capacitance, resistance = fit.totals(cap, res, platform["via"])
        for quantity, model, reference in (("C", capacitance, fit.capacitance),
                                           ("R", resistance, fit.resistance)):
            for subset, mask in (("all nets", reference > 0),
                                 ("nets of 10 um and more", long_nets & (reference > 0))):
                say(f"{label + ' ' + quantity + ', ' + subset:<46} {mask.sum():>7} "
                    f"{spread(model[mask] / reference[mask])}")
        say(f"{label}: total C / extracted {capacitance.sum() / fit.capacitance.sum():.3f}, "
            f"total R / extracted {resistance.sum() / fit.resistance.sum():.3f}")

    write_layer_rc(arguments.output, arguments.run, fit, platform, signal, clock)
    say()
    say(f"wrote {arguments.output}")

    # Estimates on the global-route database
    # The flow model adds the clock wire setting of the clock-tree stage.
    flow_model = work / "flow_clock.tcl"
    flow_model.write_text(f"source {arguments.platform_rc}\nset_wire_rc -clock -layer M5\n")
    models = [("platform", arguments.platform_rc), ("flow", flow_model),
              ("calibrated", arguments.output)]
    for name, _ in models:
        for stage in ("grt", "place"):
            (work / f"{name}_{stage}.spef").unlink(missing_ok=True)
    (work / "pin_caps.tsv").unlink(missing_ok=True)
    environment = dict(os.environ, FLOW_HOME=str(FLOW_HOME),
                       RC_LIBERTY=" ".join(map(str, libraries)),
                       RC_DATABASE=str(arguments.global_route),
                       RC_SDC=str(arguments.sdc),
                       RC_MODELS=" ".join(f"{name} {path}" for name, path in models),
                       RC_OUTPUT=str(work))
    run_tool(["openroad", "-no_splash", "-threads", arguments.threads, "-exit",
              ROOT / "scripts" / "rc_estimate.tcl"], work / "estimate.log", environment)
    pin_caps = read_pin_caps(work / "pin_caps.tsv")
    extracted = read_spef(arguments.spef, pin_caps)
    estimates = {}
    for name, _ in models:
        for stage in ("grt", "place"):
            estimates[(name, stage)] = read_spef(work / f"{name}_{stage}.spef", pin_caps)
            if set(estimates[(name, stage)]) != set(estimates[("platform", "grt")]):
                raise CalibrationError(f"{name}_{stage}.spef has other nets than "
                                       f"platform_grt.spef")

    # Net-level correlation
    common = set(extracted) & set(estimates[("platform", "grt")])
    say()
    say(f"{len(common)} of {len(extracted)} extracted nets are in {arguments.global_route}.")
    say(f"Delay is the largest Elmore delay to a load, with SS Liberty pin capacitance, "
        f"for nets of {MINIMUM_DELAY} ps and more extracted.")
    routed = dict(zip(fit.names, fit.lengths.sum(axis=1)))
    kinds = dict(zip(fit.names, fit.kind))
    subsets = []
    for low, high in LENGTH_BINS:
        subsets.append((f"signal {low:g}-{high:g} um", sorted(
            name for name in common if kinds[name] == "SIGNAL" and low <= routed[name] < high)))
    subsets.append(("signal, all", sorted(name for name in common if kinds[name] == "SIGNAL")))
    subsets.append(("clock, all", sorted(name for name in common if kinds[name] != "SIGNAL")))
    say()
    say(f"{'Estimate / extracted':<44} {'nets':>6} {'C p10':>8} {'C p50':>8} {'C p90':>8}  "
        f"{'sum C':>6} {'R p10':>8} {'R p50':>8} {'R p90':>8} {'nets':>6} {'D p10':>8} "
        f"{'D p50':>8} {'D p90':>8}")
    for stage, stage_label in (("grt", "global route"), ("place", "placement")):
        for name, _ in models:
            for subset, names in subsets:
                if name == "flow" and (stage == "grt" or not subset.startswith("clock")):
                    continue
                say(f"{stage_label + ', ' + name + ', ' + subset:<44} "
                    f"{compare(estimates[(name, stage)], extracted, names)}")

    (work / "rc_calibration.txt").write_text("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CalibrationError as error:
        print(f"rc_calibrate: error: {error}", file=sys.stderr)
        sys.exit(1)
