#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py  -  PWB floorplan, pin, grid and scan rules
# ==========================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RESULTS = ROOT / "build/flow/results/asap7/pwb/base"
# FLOORPLAN_WORK moves the check's folders, so that two variants can be
# judged side by side
WORK_BASE = Path(os.environ.get("FLOORPLAN_WORK") or ROOT / "build/floorplan")
WORK = WORK_BASE / "check"
TIMEOUT = 1800

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Utilization and aspect of the released outline; the compact derivative
# gives its own utilization on the command line (--utilization)
UTILIZATION = 47.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
MACRO_SPACING = 10.0
PARK_CHANNEL = 14.0
PWC_CHANNEL = 12.0
L2_STRIP = 5.0
ROW_HALO_X = 1.0
ROW_HALO_Y = 0.5
HOLD_STRIP = 2.0
LANE_OFFSET = 6.0
CLOCK_OFFSET = 2.0
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYER = "M9"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_CHAINS = 8
SCAN_APB_CHAIN = 7

PARK = "fakeregfile_128x64"
TAG = "fakeram7_256x34"
ENTRY = "fakeram_256x64"


def bits(name, first, count):
    return [f"{name}[{first + bit}]" for bit in range(count)]


def lane_pins(lane):
    pins = [f"intake_element_valid[{lane}]"]
    pins += bits("intake_va", 48 * lane, 48)
    pins += bits("intake_index", 11 * lane, 11)
    pins += bits("intake_tag", 3 * lane, 3)
    pins += [f"intake_first_fault[{lane}]", f"intake_last[{lane}]"]
    pins += [f"release_element_valid[{lane}]"]
    pins += bits("release_pa", 52 * lane, 52)
    pins += [f"release_fault[{lane}]", f"release_suppressed[{lane}]"]
    pins += bits("release_index", 11 * lane, 11)
    pins += bits("release_tag", 3 * lane, 3)
    pins += [f"release_last[{lane}]"]
    return pins


def west_pins():
    pins = []
    for lane in range(4):
        pins += lane_pins(lane)
    pins += ["intake_valid", "intake_ready"]
    pins += bits("intake_asid", 0, 12)
    pins += bits("intake_root", 0, 40)
    pins += ["intake_user", "intake_sum", "intake_mxr", "release_valid", "release_ready"]
    for lane in range(4, 8):
        pins += lane_pins(lane)
    return pins


# --------------------------------------------------------------------------
# Database reader, run inside openroad -python
# --------------------------------------------------------------------------

def box(rect, dbu):
    return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]


def passes_through(master):
    """Buffer, inverter or clock gate: one signal goes in and one comes out."""
    inputs = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "INPUT"]
    outputs = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "OUTPUT"]
    if master.getName().startswith("ICG") and len(outputs) == 1:
        return True
    return len(inputs) == 1 and len(outputs) == 1 and master.findMTerm("CLK") is None


def clock_source(iterm):
    net = iterm.getNet()
    for _ in range(200):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or not passes_through(drivers[0].getInst().getMaster()):
            return None
        inst = drivers[0].getInst()
        upstream = inst.findITerm("CLK") or next(
            i for i in inst.getITerms() if i.isInputSignal())
        net = upstream.getNet()
    return None


def reaches_port(net, name, depth=4):
    """True when net reaches the port through buffers alone"""
    if any(b.getName() == name for b in net.getBTerms()):
        return True
    if depth == 0:
        return False
    for sink in net.getITerms():
        if sink.isInputSignal() and passes_through(sink.getInst().getMaster()):
            outputs = [i for i in sink.getInst().getITerms() if i.isOutputSignal()]
            if outputs and outputs[0].getNet() is not None and \
                    reaches_port(outputs[0].getNet(), name, depth - 1):
                return True
    return False


def trace_chain(block, index):
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None:
        return {"error": f"no port scan_in[{index}]"}
    net = bterm.getNet()
    clocks = {}
    flops = 0
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if flops and reaches_port(net, f"scan_out[{index}]"):
            return {"flops": flops, "clocks": clocks, "end": True}
        scan_sinks = next_scan_inputs(net)
        if len(scan_sinks) > 1:
            return {"error": f"chain {index}: net {net.getName()} reaches {len(scan_sinks)} scan inputs"}
        if scan_sinks:
            flop = scan_sinks[0].getInst()
            flops += 1
            clock = flop.findITerm("CLK")
            source = clock_source(clock) if clock else None
            clocks[str(source)] = clocks.get(str(source), 0) + 1
            outputs = [i for i in flop.getITerms() if i.isOutputSignal()]
            net = outputs[0].getNet() if outputs else None
            continue
        break
    return {"flops": flops, "clocks": clocks, "end": False}


def next_scan_inputs(net, depth=8):
    """Scan inputs that net reaches through buffers and inverters alone.
    After routing, hold buffers stand in the shift paths, and a flop's
    output can also feed functional buffers, so every branch is searched."""
    found = []
    frontier = [net]
    seen = set()
    for _ in range(depth + 1):
        following = []
        for here in frontier:
            if here is None or here.getName() in seen:
                continue
            seen.add(here.getName())
            for sink in here.getITerms():
                if not sink.isInputSignal():
                    continue
                if sink.getMTerm().getName() == "SI":
                    found.append(sink)
                elif passes_through(sink.getInst().getMaster()):
                    outputs = [i for i in sink.getInst().getITerms() if i.isOutputSignal()]
                    if outputs:
                        following.append(outputs[0].getNet())
        frontier = following
    return found


def read_database(path, output, outline_only):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(str(path))
    block = design.getBlock()
    technology = design.getDb().getTech()
    dbu = block.getDbUnitsPerMicron()
    facts = {"dbu": dbu, "die": box(block.getDieArea(), dbu), "core": box(block.getCoreArea(), dbu)}

    # Cells and macros
    cell_area = tap_area = 0.0
    macros = []
    unconnected = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != kind:
                    unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        if master.isBlock():
            halo = inst.getHalo()
            pins = []
            grid = block.findTrackGrid(technology.findLayer("M4"))
            for iterm in inst.getITerms():
                if iterm.getSigType() != "SIGNAL":
                    continue
                for mpin in iterm.getMTerm().getMPins():
                    for geometry in mpin.getGeometry():
                        if geometry.getTechLayer() and geometry.getTechLayer().getName() == "M4":
                            pins.append(iterm.getBBox().yCenter())
                            break
                    break
            tracks = set(grid.getGridY()) if grid else set()
            macros.append({
                "name": inst.getName(),
                "master": master.getName(),
                "box": box(inst.getBBox(), dbu),
                "orient": inst.getOrient(),
                "status": inst.getPlacementStatus(),
                "halo": box(halo, dbu) if halo else None,
                "pins": len(pins),
                "pins_off_track": sum(1 for y in pins if y not in tracks),
            })
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_ENDCAP") or \
                master.getType().startswith("ENDCAP"):
            tap_area += area
        else:
            cell_area += area
    facts.update(cell_area=cell_area, tap_area=tap_area, macros=macros,
                 unconnected_supply=unconnected[:20], unconnected_count=len(unconnected))
    if outline_only:
        facts["complete"] = True
        Path(output).write_text(json.dumps(facts))
        return

    facts["rows"] = [box(row.getBBox(), dbu) for row in block.getRows()]
    facts["blockages"] = [{"box": box(b.getBBox(), dbu), "soft": b.isSoft(),
                           "density": b.getMaxDensity()} for b in block.getBlockages()]

    # Ports, each shape's centre against the tracks of its own layer
    ports = []
    track_sets = {}
    for bterm in block.getBTerms():
        shapes = []
        off_track = []
        placed = True
        for bpin in bterm.getBPins():
            if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
                placed = False
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer()
                shapes.append([layer.getName()] + box(shape, dbu))
                if bterm.getSigType() in ("POWER", "GROUND"):
                    continue
                if layer.getName() not in track_sets:
                    grid = block.findTrackGrid(layer)
                    track_sets[layer.getName()] = (set(grid.getGridX()), set(grid.getGridY())) if grid else (set(), set())
                upright = shape.getDY() > shape.getDX()
                tracks_x, tracks_y = track_sets[layer.getName()]
                if upright and (shape.xMin() + shape.xMax()) // 2 not in tracks_x:
                    off_track.append(layer.getName())
                elif not upright and (shape.yMin() + shape.yMax()) // 2 not in tracks_y:
                    off_track.append(layer.getName())
        ports.append({"name": bterm.getName(), "kind": bterm.getSigType(),
                      "placed": placed and bool(shapes), "shapes": shapes, "off_track": off_track})
    facts["ports"] = ports

    # Wiring layers
    signal_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                op = decoder.next()
                if op == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None:
                    signal_layers.add(layer.getName())
    facts["signal_layers"] = sorted(signal_layers)

    # Cells off the rows, as after global placement, make check_power_grid
    # report them as open, so the grid alone is checked then.
    row_ys = {row.getOrigin()[1] for row in block.getRows()}
    legal = all(inst.getLocation()[1] in row_ys for inst in block.getInsts()
                if not inst.getMaster().isBlock())
    facts["legalized"] = legal
    grid_check = "check_power_grid" if legal else "check_power_grid -floorplanning"

    supply = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            supply[name] = {"exists": False}
            continue
        layers = set()
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None:
                    layers.add(layer.getName())
        # A Tcl error comes back as the returned text, not as an exception,
        # so the command is caught in Tcl.
        grid = design.evalTclString(
            f"if {{[catch {{{grid_check} -net {name}}} message]}} "
            f"{{set message}} else {{set message grid_ok}}").strip()
        grid = "ok" if grid == "grid_ok" else (grid.splitlines() or ["failed"])[-1]
        supply[name] = {"exists": True, "layers": sorted(layers), "grid": grid, "command": grid_check}
    facts["supply"] = supply

    facts["scan"] = [trace_chain(block, index) for index in range(SCAN_CHAINS)]
    facts["scan_flops"] = sum(1 for inst in block.getInsts()
                              if inst.getMaster().getName().startswith("SDF"))
    facts["complete"] = True
    Path(output).write_text(json.dumps(facts))


def corrupt_database(source, target):
    """Bad copy for the self-test: one park macro turned to R0, two west
    pins swapped, rst_n moved half a track off its grid and the first scan
    input of chain 0 left open."""
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(str(source))
    block = design.getBlock()
    flipped = None
    for inst in block.getInsts():
        if inst.getMaster().getName() == PARK and inst.getOrient() == "MY":
            before = inst.getBBox()
            left, bottom = before.xMin(), before.yMin()
            inst.setPlacementStatus("PLACED")
            inst.setOrient("R0")
            after = inst.getBBox()
            x, y = inst.getLocation()
            inst.setLocation(x + left - after.xMin(), y + bottom - after.yMin())
            inst.setPlacementStatus("FIRM")
            flipped = inst.getName()
            break
    first = block.findBTerm("intake_va[0]").getBPins()[0]
    second = block.findBTerm("intake_va[1]").getBPins()[0]
    first_box = first.getBoxes()[0]
    second_box = second.getBoxes()[0]
    moves = []
    for pin, old, new in ((first, first_box, second_box), (second, second_box, first_box)):
        moves.append((pin, old.getTechLayer(), new.xMin(), new.yMin(), new.xMax(), new.yMax()))
    for pin, layer, x0, y0, x1, y1 in moves:
        for shape in list(pin.getBoxes()):
            odb.dbBox.destroy(shape)
        odb.dbBox.create(pin, layer, x0, y0, x1, y1)
    reset = block.findBTerm("rst_n").getBPins()[0]
    reset_box = reset.getBoxes()[0]
    reset_layer = reset_box.getTechLayer()
    half = block.findTrackGrid(reset_layer).getGridX()
    half = (half[1] - half[0]) // 2
    reset_shape = (reset_box.xMin() + half, reset_box.yMin(), reset_box.xMax() + half, reset_box.yMax())
    odb.dbBox.destroy(reset_box)
    odb.dbBox.create(reset, reset_layer, *reset_shape)
    # The scan input of chain 0's first flop left open
    cut = next_scan_inputs(block.findBTerm("scan_in[0]").getNet())
    if len(cut) != 1:
        raise RuntimeError(f"scan_in[0] reaches {len(cut)} scan inputs, not one")
    cut_name = f"{cut[0].getInst().getName()}/SI"
    cut[0].disconnect()
    design.writeDb(str(target))
    print(f"flipped {flipped}; swapped intake_va[0] and intake_va[1]; moved rst_n by {half} dbu; opened {cut_name}")


# --------------------------------------------------------------------------
# Flow settings
# --------------------------------------------------------------------------

def read_config(path):
    """Settings of a flow file, following 'include $(PWB_ROOT)/...' lines
    in place, so that a variant's file reads as flow/config.mk with its own
    lines after it."""
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$")
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0]
        included = re.match(r"^\s*include\s+\$\(PWB_ROOT\)/(\S+)\s*$", line)
        if included:
            target = ROOT / included.group(1)
            if not target.is_file():
                raise RuntimeError(f"{path} includes {target}, which does not exist")
            settings.update(read_config(target))
            continue
        match = pattern.match(line)
        if match:
            name, operator, value = match.groups()
            if operator == "+=" and name in settings:
                settings[name] += " " + value
            else:
                settings[name] = value
    return settings


# --------------------------------------------------------------------------
# Rules
# --------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def check(self, group, ok, message):
        print(f"{'PASS' if ok else 'FAIL'}  {group:12s} {message}")
        if not ok:
            self.failures.append(f"{group}: {message}")


def gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return max(dx, dy)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def lane_of(name):
    found = re.findall(r"\[(\d+)\\?\]", name)
    return int(found[-1]) if found else None


def judge_outline(report, facts, target_utilization=UTILIZATION, target_aspect=ASPECT):
    core = facts["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    utilization = 100.0 * (facts["cell_area"] + macro_area) / (width * height)
    with_taps = 100.0 * (facts["cell_area"] + facts["tap_area"] + macro_area) / (width * height)
    report.check("utilization", abs(utilization - target_utilization) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f} % of the core at the floorplan ({with_taps:.2f} % with taps), "
                 f"target {target_utilization:.1f} +/- {UTILIZATION_TOLERANCE:.1f} %")
    aspect = height / width
    report.check("aspect", abs(aspect - target_aspect) <= target_aspect * ASPECT_TOLERANCE,
                 f"core {width:.3f} x {height:.3f} um, height over width {aspect:.4f}")


def judge_macros(report, facts, ports):
    core = facts["core"]
    macros = facts["macros"]
    park = {lane_of(m["name"]): m for m in macros if m["master"] == PARK}
    tag = {lane_of(m["name"]): m for m in macros if m["master"] == TAG}
    entry = {lane_of(m["name"]): m for m in macros if m["master"] == ENTRY}
    counted = sorted(park) == list(range(8)) and sorted(tag) == [0, 1] and sorted(entry) == [0, 1]
    report.check("macros", counted and len(macros) == 12,
                 f"{len(macros)} macros: park lanes {sorted(park)}, tag ways {sorted(tag)}, "
                 f"entry ways {sorted(entry)}")
    if not counted:
        return

    # Orientation and status
    designed = {}
    for lane, macro in park.items():
        designed[macro["name"]] = "MY" if lane % 2 == 0 else "R0"
    for way in (0, 1):
        designed[entry[way]["name"]] = "MY"
        designed[tag[way]["name"]] = "R0"
    for macro in macros:
        want = designed[macro["name"]]
        report.check("orientation", macro["orient"] == want,
                     f"{macro['name']} is {macro['orient']}, designed {want}")
        report.check("status", macro["status"] in ("FIRM", "LOCKED", "COVER"),
                     f"{macro['name']} is {macro['status']}")
        box_ = macro["box"]
        inside = box_[0] >= core[0] and box_[1] >= core[1] and box_[2] <= core[2] and box_[3] <= core[3]
        report.check("inside", inside, f"{macro['name']} at {box_[0]:.3f} {box_[1]:.3f} within the core")
        report.check("on track", macro["pins"] > 0 and macro["pins_off_track"] == 0,
                     f"{macro['name']} has {macro['pins_off_track']} of {macro['pins']} M4 pins off track")

    # Spacing and overlap
    closest = None
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            distance = gap(first["box"], second["box"])
            if closest is None or distance < closest[0]:
                closest = (distance, first["name"], second["name"])
            if overlaps(first["box"], second["box"]) or distance < MACRO_SPACING:
                report.check("spacing", False,
                             f"{first['name']} and {second['name']} are {distance:.2f} um apart")
    report.check("spacing", closest[0] >= MACRO_SPACING,
                 f"closest macros {closest[1]} and {closest[2]}, {closest[0]:.2f} um")

    # Park rows level with their lanes
    for row in range(4):
        west, east = park[2 * row], park[2 * row + 1]
        same_row = abs(west["box"][1] - east["box"][1]) < 0.001
        channel = east["box"][0] - west["box"][2]
        report.check("park rows", same_row and channel >= PARK_CHANNEL - 0.001,
                     f"lanes {2 * row} and {2 * row + 1} share a row with a {channel:.2f} um channel")
        names = lane_pins(2 * row) + lane_pins(2 * row + 1)
        centres = [(ports[n]["shapes"][0][2] + ports[n]["shapes"][0][4]) / 2
                   for n in names if n in ports and ports[n]["shapes"]]
        if len(centres) != len(names):
            report.check("park rows", False, f"lanes {2 * row} and {2 * row + 1} have unplaced pins")
            continue
        pins = sum(centres) / len(centres)
        middle = (west["box"][1] + west["box"][3]) / 2
        report.check("park rows", abs(middle - pins) <= LANE_OFFSET,
                     f"row {row} centre {middle:.2f} um, its lanes' pins centred at {pins:.2f} um")

    # Cache rows and the L2 strip
    for way in (0, 1):
        same_row = abs(entry[way]["box"][1] - tag[way]["box"][1]) < 0.001
        channel = tag[way]["box"][0] - entry[way]["box"][2]
        strip = core[2] - tag[way]["box"][2]
        report.check("cache rows", same_row and channel >= PWC_CHANNEL - 0.001,
                     f"way {way} entry and tag share a row with a {channel:.2f} um channel")
        report.check("cache rows", strip >= L2_STRIP - 0.001,
                     f"way {way} leaves a {strip:.2f} um strip on the east edge")

    # Halos, row cuts and hold-buffer strips
    rows = facts["rows"]
    soft = [b["box"] for b in facts["blockages"] if b["soft"]]
    for macro in macros:
        halo = macro["halo"]
        report.check("halo", halo is not None and min(halo[0], halo[2]) >= ROW_HALO_X - 0.001
                     and min(halo[1], halo[3]) >= ROW_HALO_Y - 0.001,
                     f"{macro['name']} halo {halo}")
        box_ = macro["box"]
        keepout = [box_[0] - ROW_HALO_X, box_[1] - ROW_HALO_Y, box_[2] + ROW_HALO_X, box_[3] + ROW_HALO_Y]
        crossing = sum(1 for row in rows if overlaps(row, keepout))
        report.check("keep-out", crossing == 0, f"{macro['name']}: {crossing} rows within the keep-out")
        pin_edge = box_[2] if designed[macro["name"]] == "MY" else box_[0]
        strip = [b for b in soft
                 if min(abs(b[0] - pin_edge), abs(b[2] - pin_edge)) <= ROW_HALO_X + 0.6
                 and b[2] - b[0] >= HOLD_STRIP - 0.001
                 and b[1] <= box_[1] + 0.001 and b[3] >= box_[3] - 0.001]
        report.check("hold strip", bool(strip), f"{macro['name']} pin edge at x {pin_edge:.3f}")


def judge_ports(report, facts, ports):
    die = facts["die"]
    middle = (die[0] + die[2]) / 2
    west = west_pins()
    signal = {name: port for name, port in ports.items() if port["kind"] not in ("POWER", "GROUND")}

    unplaced = [name for name, port in signal.items() if not port["placed"]]
    report.check("pins", not unplaced, f"{len(signal)} signal ports, unplaced: {unplaced[:5]}")
    missing = [name for name in west if name not in signal]
    report.check("pins", not missing, f"{len(west)} west ports in the order, missing: {missing[:5]}")
    if unplaced or missing:
        return

    def edge(shape):
        layer, x0, y0, x1, y1 = shape
        if abs(x0 - die[0]) < 0.001:
            return "west"
        if abs(x1 - die[2]) < 0.001:
            return "east"
        if abs(y0 - die[1]) < 0.001:
            return "south"
        if abs(y1 - die[3]) < 0.001:
            return "north"
        return "inside"

    wrong = []
    high = []
    for name, port in signal.items():
        shape = port["shapes"][0]
        if name in west or name.startswith(("intake_", "release_")):
            want, layers = "west", ("M4", "M6")
        elif name.startswith("l2_"):
            want, layers = "east", ("M4", "M6")
        else:
            want, layers = "south", ("M5", "M7")
        if edge(shape) != want or shape[0] not in layers:
            wrong.append(f"{name} on {edge(shape)} {shape[0]}")
        for layer_shape in port["shapes"]:
            if LAYER_ORDER.index(layer_shape[0]) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
                high.append(name)
    report.check("pin sides", not wrong, f"west, east and south edges; wrong: {wrong[:5]}")
    off = [f"{name} on {port['off_track'][0]}" for name, port in signal.items() if port.get("off_track")]
    report.check("pin tracks", not off,
                 f"{len(signal)} signal pins centred on a track of their own layer; off track: {off[:5]}")
    report.check("pin layers", not high, f"no signal pin above {TOP_SIGNAL_LAYER}; above: {high[:5]}")

    positions = [(signal[name]["shapes"][0][2] + signal[name]["shapes"][0][4]) / 2 for name in west]
    disorder = [f"{west[index]} below {west[index - 1]}"
                for index in range(1, len(west)) if positions[index] <= positions[index - 1]]
    report.check("pin order", not disorder,
                 f"west pins south to north in the load unit's order; out of order: {disorder[:3]}")

    clock = signal.get("clk")
    clock_x = (clock["shapes"][0][1] + clock["shapes"][0][3]) / 2
    report.check("clock entry", abs(clock_x - middle) <= CLOCK_OFFSET,
                 f"clk at x {clock_x:.3f} um, middle of the south edge {middle:.3f} um")


def judge_supply(report, facts, ports):
    for name in ("VDD", "VSS"):
        net = facts["supply"][name]
        report.check("supply", net["exists"], f"{name} net exists")
        if not net["exists"]:
            continue
        shapes = ports.get(name, {}).get("shapes", [])
        layers = sorted({shape[0] for shape in shapes})
        report.check("supply pins", layers == [SUPPLY_LAYER], f"{name} pins on {layers}")
        report.check("power grid", net["grid"] == "ok", f"{net['command']} -net {name}: {net['grid']}")
    report.check("supply", facts["unconnected_count"] == 0,
                 f"{facts['unconnected_count']} unconnected supply pins {facts['unconnected_supply'][:5]}")
    high = [layer for layer in facts["signal_layers"]
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER)]
    report.check("wire layers", not high, f"signal wiring on {facts['signal_layers'] or 'no layer yet'}")


def judge_settings(report, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    report.check("settings", top == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER = {top}")
    pins = [name for name in ("FOOTPRINT_TCL", "IO_CONSTRAINTS")
            if settings.get(name, "").endswith("flow/floorplan/pins.tcl")]
    report.check("settings", bool(pins), f"pins.tcl is sourced by {pins or 'no setting'}")
    for name, script in (("MACRO_PLACEMENT_TCL", "macros.tcl"), ("TAPCELL_TCL", "tapcell.tcl"),
                         ("PDN_TCL", "pdn.tcl")):
        value = settings.get(name, "")
        report.check("settings", value.endswith(f"flow/floorplan/{script}"), f"{name} = {value or 'unset'}")


def judge_scan(report, facts):
    stitched = sum(chain.get("flops", 0) for chain in facts["scan"])
    report.check("scan", stitched == facts["scan_flops"] and stitched > 0,
                 f"{stitched} of {facts['scan_flops']} scan flops on the {SCAN_CHAINS} chains")
    for index, chain in enumerate(facts["scan"]):
        if "error" in chain:
            report.check("scan", False, chain["error"])
            continue
        want = "apb_clk" if index == SCAN_APB_CHAIN else "clk"
        ok = chain["end"] and chain["flops"] > 0 and set(chain["clocks"]) == {want}
        report.check("scan", ok, f"chain {index}: {chain['flops']} flops, clocks {chain['clocks']}, "
                                 f"{'reaches' if chain['end'] else 'does not reach'} scan_out[{index}]")


# --------------------------------------------------------------------------
# Driver
# --------------------------------------------------------------------------

def run_openroad(arguments, log):
    command = ["openroad", "-python", "-exit", "-no_splash", str(Path(__file__).resolve())] + arguments
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT,
                                env={**os.environ, "OMP_NUM_THREADS": "4"})
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"openroad did not run: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"openroad exited with {result.returncode}, see {log}")
    return result.stdout


def read_facts(odb_path, name, mode="--read"):
    if not Path(odb_path).is_file():
        raise RuntimeError(f"no database at {odb_path}")
    WORK.mkdir(parents=True, exist_ok=True)
    output = WORK / f"{name}.json"
    output.unlink(missing_ok=True)
    run_openroad([mode, str(odb_path), str(output)], WORK / f"{name}.log")
    if not output.is_file():
        raise RuntimeError(f"openroad wrote no facts for {odb_path}")
    facts = json.loads(output.read_text())
    if not facts.get("complete"):
        raise RuntimeError(f"facts for {odb_path} are incomplete")
    return facts


def check(args):
    report = Report()
    if not Path(args.config).is_file():
        raise RuntimeError(f"no flow settings at {args.config}")
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/config.mk"
    if not platform.is_file():
        raise RuntimeError(f"no platform settings at {platform}")
    settings = {**read_config(platform), **read_config(args.config)}
    floorplan = read_facts(args.floorplan, "floorplan", "--read-outline")
    placed = read_facts(args.placed, "placed")
    ports = {port["name"]: port for port in placed["ports"]}

    print(f"floorplan {args.floorplan}")
    print(f"placed    {args.placed}")
    judge_outline(report, floorplan, args.utilization, args.aspect)
    judge_macros(report, placed, ports)
    judge_ports(report, placed, ports)
    judge_supply(report, placed, ports)
    judge_settings(report, settings)
    if "scan" in args.skip:
        print("SKIP  scan         not judged on request")
    else:
        judge_scan(report, placed)

    if report.failures:
        print(f"check_floorplan: FAIL ({len(report.failures)})")
        return 1
    print("check_floorplan: PASS")
    return 0


def self_test(args):
    """The check must fail on a bad copy of the placed design and when its
    database is missing."""
    work = WORK_BASE / "selftest"
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    bad = work / "bad_place.odb"
    run_openroad(["--corrupt", str(args.placed), str(bad)], work / "corrupt.log")
    script = str(Path(__file__).resolve())
    common = ["--config", args.config, "--floorplan", args.floorplan,
              "--utilization", str(args.utilization), "--aspect", str(args.aspect)]

    result = subprocess.run([sys.executable, script, "--placed", str(bad)] + common,
                            capture_output=True, text=True, timeout=2 * TIMEOUT)
    (work / "bad.log").write_text(result.stdout + result.stderr)
    flipped = re.search(r"FAIL\s+orientation", result.stdout) is not None
    swapped = re.search(r"FAIL\s+pin order .*intake_va\[1\] below intake_va\[0\]", result.stdout) is not None
    opened = re.search(r"FAIL\s+scan\s+chain 0: .*does not reach scan_out\[0\]", result.stdout) is not None
    shifted = re.search(r"FAIL\s+pin tracks .*rst_n on M", result.stdout) is not None
    print(f"bad copy:        exit {result.returncode}, orientation caught {flipped}, "
          f"pin order caught {swapped}, pin off track caught {shifted}, open scan input caught {opened}")

    missing = subprocess.run([sys.executable, script, "--placed", str(work / "missing.odb")] + common,
                             capture_output=True, text=True, timeout=2 * TIMEOUT)
    (work / "missing.log").write_text(missing.stdout + missing.stderr)
    print(f"missing design:  exit {missing.returncode}")

    if result.returncode == 1 and flipped and swapped and shifted and opened and missing.returncode != 0:
        print("self-test: PASS (the check failed on both bad inputs)")
        return 0
    print(f"self-test: FAIL, see {work}")
    return 1


def main():
    if len(sys.argv) == 4 and sys.argv[1] in ("--read", "--read-outline"):
        read_database(sys.argv[2], sys.argv[3], sys.argv[1] == "--read-outline")
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "--corrupt":
        corrupt_database(sys.argv[2], sys.argv[3])
        return 0

    parser = argparse.ArgumentParser(description="Holds the placed PWB to its floorplan targets")
    parser.add_argument("--results", default=str(RESULTS))
    parser.add_argument("--floorplan", help="default: RESULTS/2_floorplan.odb")
    parser.add_argument("--placed", help="default: RESULTS/3_3_place_gp.odb")
    parser.add_argument("--config", default=str(ROOT / "flow/config.mk"))
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="utilization at the floorplan in percent, held to +/- 1")
    parser.add_argument("--aspect", type=float, default=ASPECT, help="core height over width")
    parser.add_argument("--skip", action="append", default=[], choices=["scan"])
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    args.floorplan = args.floorplan or str(Path(args.results) / "2_floorplan.odb")
    args.placed = args.placed or str(Path(args.results) / "3_3_place_gp.odb")

    try:
        return self_test(args) if args.self_test else check(args)
    except (RuntimeError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        print(f"check_floorplan: ERROR {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
