#!/usr/bin/env python3
# ==============================================================================
# utilization.py
# Standard-cell utilization of the L outline
# ==============================================================================

import argparse
import json
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_floorplan import number, polygon_area, read_settings  # noqa: E402

SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")
NETLIST = os.path.join(ROOT, "build", "flow", "synth", "boxelder.v")
OUTPUT = os.path.join(ROOT, "build", "verify", "utilization")
CLOCK_PORTS = ("clk", "ring_clk")

TARGET = 45.0
TOLERANCE = 2.0
ASPECT = 1.3
L_FRACTION = 0.75

# Physical-only cells are told by their LEF class, and where the kit gives
# them a plain CORE or BLOCK class (decap_*, ef fill_12, ef decap_12) by
# having no signal pin at all.
PHYSICAL_CLASSES = {"CORE_WELLTAP": "tap", "CORE_SPACER": "filler", "CORE_ANTENNACELL": "diode"}
BUFFER = re.compile(r"__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
SCAN_FLOP = re.compile(r"__s(e)?df")
FLOP = re.compile(r"__(e)?df")
COUNTED = ("logic", "scan_flop", "flop", "clock_gate")
KINDS = {
    "logic": "logic, ties and buffers",
    "scan_flop": "scan flops",
    "flop": "other flops",
    "clock_gate": "clock gates",
    "tap": "taps (excluded)",
    "filler": "fill and decap (excluded)",
    "diode": "antenna diodes (excluded)",
    "macro": "SRAM macros",
}


# ==============================================================================
# Facts, collected inside OpenROAD
# ==============================================================================

def synthesized_names(path):
    names = set()
    pattern = re.compile(r"^\s*sky130_\w+\s+(\\\S+|\w+)\s*\(", re.M)
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            names.add(match.group(1).replace("\\", ""))
    return names


def collect_facts(arguments):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    points = [(point.x() / dbu, point.y() / dbu) for point in block.getDieAreaPolygon().getPoints()]
    if points[0] == points[-1]:
        points = points[:-1]

    def kind_of(master):
        name = master.getName()
        kind = PHYSICAL_CLASSES.get(str(master.getType()))
        if kind:
            return kind
        signal = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
        if not signal:
            return "filler"
        if master.isBlock():
            return "macro"
        if CLOCK_GATE.search(name):
            return "clock_gate"
        if SCAN_FLOP.search(name):
            return "scan_flop"
        if FLOP.search(name):
            return "flop"
        return "logic"

    kinds = {}
    count = {}
    area = {}
    macros = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = kind_of(master)
        width, height = master.getWidth() / dbu, master.getHeight() / dbu
        kinds[inst.getName()] = kind
        count[kind] = count.get(kind, 0) + 1
        area[kind] = area.get(kind, 0.0) + width * height
        if kind == "macro":
            macros.append({"name": inst.getName(), "master": master.getName(), "width": width, "height": height})
        if not inst.isPlaced():
            unplaced += 1

    # Clock tree cells: buffers and inverters reached from a clock port
    # through buffers, inverters and clock gates
    tree = set()
    queue = [bterm.getNet() for bterm in block.getBTerms() if bterm.getName() in CLOCK_PORTS and bterm.getNet()]
    seen = set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if not iterm.isInputSignal():
                continue
            if BUFFER.search(master):
                tree.add(inst.getName())
            elif not (CLOCK_GATE.search(master) and iterm.getMTerm().getName() == "CLK"):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    queue.append(output.getNet())

    # Repair buffers: buffers and inverters the synthesized netlist lacks
    reference = None
    if arguments.netlist and os.path.exists(arguments.netlist):
        names = synthesized_names(arguments.netlist)
        repair = [0, 0.0]
        clock = [0, 0.0]
        for inst in block.getInsts():
            master = inst.getMaster()
            if kinds[inst.getName()] != "logic" or not BUFFER.search(master.getName()):
                continue
            cell_area = master.getWidth() / dbu * master.getHeight() / dbu
            if inst.getName() in tree:
                clock[0] += 1
                clock[1] += cell_area
            elif inst.getName().replace("\\", "") not in names:
                repair[0] += 1
                repair[1] += cell_area
        reference = {"repair": repair, "clock_tree": clock}

    return {"die": [value for point in points for value in point], "count": count, "area": area,
            "macros": macros, "unplaced": unplaced, "reference": reference}


# ==============================================================================
# Outline for the target
# ==============================================================================

def box_from_height(height):
    width = ASPECT * height
    return width, height, width * height, L_FRACTION * width * height


def outline_for_target(settings, cells, macro_area, macro_width, macro_height):
    """Bounding boxes from the area rule, the two north rows and the three columns."""
    outline_area = cells / (TARGET / 100) + macro_area
    by_area = math.sqrt(outline_area / L_FRACTION / ASPECT)

    channel = number(settings, "channel_min")
    rules = [(f"{TARGET:.0f}% of the free area", box_from_height(by_area), True)]

    # The narrowest tie strips set the bound, and the widest are shown for
    # the range
    for name in ("tie_strip_min", "tie_strip_max"):
        strip = number(settings, name)
        north_half = 2 * macro_height + 2 * strip + channel
        rules.append((f"two north rows, {strip:g} um strips", box_from_height(2 * north_half),
                      name == "tie_strip_min"))

    across = 3 * macro_width + 2 * channel + 2 * number(settings, "tie_strip_min")
    rules.append(("three macros across", box_from_height(across / ASPECT), True))
    return rules


# ==============================================================================
# Main
# ==============================================================================

def run_facts(arguments):
    os.makedirs(OUTPUT, exist_ok=True)
    stem = os.path.splitext(os.path.basename(arguments.odb))[0]
    facts_file = os.path.join(OUTPUT, f"{stem}.json")
    log_file = os.path.join(OUTPUT, f"{stem}.log")
    if os.path.exists(facts_file):
        os.remove(facts_file)
    command = ["openroad", "-threads", "1", "-no_init", "-python", "-exit", os.path.abspath(__file__),
               "--facts", facts_file, "--odb", os.path.abspath(arguments.odb), "--netlist", arguments.netlist]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise RuntimeError(f"OpenROAD did not run: {error}")
    with open(log_file, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(facts_file):
        first = " ".join(result.stderr.strip().splitlines()[:1])
        raise RuntimeError(f"OpenROAD failed (exit {result.returncode}), see {log_file}: {first[:300]}")
    with open(facts_file) as handle:
        return json.load(handle)


def report(settings, facts):
    count, area = facts["count"], facts["area"]
    outline = polygon_area(facts["die"])
    macro_area = area.get("macro", 0.0)
    free = outline - macro_area
    cells = sum(area.get(kind, 0.0) for kind in COUNTED)
    cell_count = sum(count.get(kind, 0) for kind in COUNTED)
    if free <= 0 or not count.get("macro"):
        raise RuntimeError(f"no free area or no macro (outline {outline:.0f} um2, macros {macro_area:.0f} um2)")
    utilization = 100 * cells / free

    print(f"{'Cells':<34} {'Count':>8} {'Area (um2)':>14}")
    for kind, label in KINDS.items():
        print(f"{label:<34} {count.get(kind, 0):>8} {area.get(kind, 0.0):>14.1f}")
    print(f"{'standard cells counted':<34} {cell_count:>8} {cells:>14.1f}")
    print()
    print(f"{'Area':<34} {'um2':>14}")
    print(f"{'outline (L polygon)':<34} {outline:>14.1f}")
    print(f"{'macro footprints':<34} {macro_area:>14.1f}")
    print(f"{'free area':<34} {free:>14.1f}")
    print(f"{'utilization':<34} {utilization:>13.2f}%")

    reference = facts["reference"]
    if reference:
        repair, clock = reference["repair"], reference["clock_tree"]
        print(f"{'without repair buffers':<34} {100 * (cells - repair[1]) / free:>13.2f}%"
              f"  ({repair[0]} cells, {repair[1]:.1f} um2)")
        print(f"{'without repair buffers, clock tree':<34} {100 * (cells - repair[1] - clock[1]) / free:>13.2f}%"
              f"  (tree {clock[0]} cells, {clock[1]:.1f} um2)")
    else:
        print("without repair buffers             not measured, no synthesized netlist")
    if facts["unplaced"]:
        print(f"note: {facts['unplaced']} instances are not placed")

    sizes = {(macro["width"], macro["height"]) for macro in facts["macros"] if macro["master"] == settings["sram_master"]}
    if len(sizes) != 1:
        raise RuntimeError(f"no single size for the {settings['sram_master']} macros: {sorted(sizes)}")
    macro_width, macro_height = sizes.pop()
    print()
    print(f"Outline for {TARGET:.0f}% with the measured cells and macros (box {ASPECT}:1, L = 3/4 of the box)")
    print(f"{'rule':<38} {'width (um)':>11} {'height (um)':>12} {'box (um2)':>12} {'L (um2)':>12}")
    rules = outline_for_target(settings, cells, macro_area, macro_width, macro_height)
    for name, (width, height, box, l_area), _ in rules:
        print(f"{name:<38} {width:>11.1f} {height:>12.1f} {box:>12.0f} {l_area:>12.0f}")
    bounds = [rule for rule in rules if rule[2]]
    binding, (width, height, box, l_area), _ = max(bounds, key=lambda rule: rule[1][1])
    print(f"binding rule: {binding}, {width:.1f} x {height:.1f} um, "
          f"utilization there {100 * cells / (l_area - macro_area):.2f}%")

    passed = abs(utilization - TARGET) <= TOLERANCE
    print(f"utilization {utilization:.2f}%, target {TARGET:.0f}% +- {TOLERANCE:.0f} points")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Standard-cell utilization of the L outline.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--netlist", default=NETLIST)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--facts", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.facts:
        facts = collect_facts(arguments)
        with open(arguments.facts, "w") as handle:
            json.dump(facts, handle)
        return 0

    try:
        if not os.path.exists(arguments.odb):
            raise RuntimeError(f"no database {arguments.odb}")
        settings = read_settings(arguments.settings)
        passed = report(settings, run_facts(arguments))
    except Exception as error:
        print(f"the check could not run: {type(error).__name__}: {error}")
        print("FAIL")
        return 1

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
