#!/usr/bin/env python3
"""Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import gzip
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]

UTILIZATION = (52.0, 54.0)        # percent of the core, cells and macros, before repair
ASPECT = (1.4, 1.6)               # core width over height, about 1.5
MACRO_ORIENTATIONS = {"N", "FN"}  # R0 and MY
CHAIN_COUNT = 8
CHAIN_SPREAD = 0.02               # longest over shortest clk chain, less one
TOP_SIGNAL_LAYER = 7
PIN_SIDES = [
    (r"acc[01]_", "west", "north"),
    (r"acc[23]_", "west", "south"),
    (r"atb_", "east", None),
    (r"(reg_|clk$|rst_n$|scan_|test_mode$)", "south", None),
]


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_sizes():
    sizes = {}
    for name in LEFS:
        macro = None
        with open(os.path.join(PLATFORM, "lef", name)) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "wire_layers": set()}
    section = None
    pin = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:2] + numbers[-2:]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]) if words[6] == "DO" else 1,
                                       float(words[11]) if len(words) > 11 else 0.0))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                design["components"].append((words[1], words[2], match and (
                    float(match.group(2)), float(match.group(3)), match.group(4))))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "place": None}
                    design["pins"].append(pin)
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin is not None:
                    pin["place"] = (float(match.group(2)), float(match.group(3)))
                if "+ USE POWER" in line or "+ USE GROUND" in line:
                    pin["supply"] = True
            elif section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW) M(\d)", line):
                    design["wire_layers"].add(int(layer))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--floorplan", required=True, help="the DEF after the grid, before placement")
    parser.add_argument("--chains", default=None)
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    failures = []
    notes = []

    def check(condition, message):
        (notes if condition else failures).append(message)

    design = read_def(arguments.def_file)
    sizes = read_sizes()
    units = design["units"]
    die_x0, die_y0, die_x1, die_y1 = [value / units for value in design["die"]]

    # CORE
    row_height = 0.27
    row_x0 = min(row[0] for row in design["rows"]) / units
    row_y0 = min(row[1] for row in design["rows"]) / units
    row_x1 = max(row[0] / units + row[2] * 0.054 for row in design["rows"])
    row_y1 = max(row[1] for row in design["rows"]) / units + row_height
    core_width = row_x1 - row_x0
    core_height = row_y1 - row_y0
    aspect = core_width / core_height
    print(f"FIGURE core_width_um {core_width:.3f}")
    print(f"FIGURE core_height_um {core_height:.3f}")
    check(ASPECT[0] <= aspect <= ASPECT[1], f"core aspect {aspect:.3f}, target {ASPECT[0]} to {ASPECT[1]}")

    # UTILIZATION
    def placed_area(components):
        area = 0.0
        for name, master, place in components:
            if master not in sizes:
                failures.append(f"{name}: no LEF size for {master}")
            elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                area += sizes[master][0] * sizes[master][1]
        return area

    starting = 100.0 * placed_area(read_def(arguments.floorplan)["components"]) / (core_width * core_height)
    utilization = 100.0 * placed_area(design["components"]) / (core_width * core_height)
    print(f"FIGURE starting_utilization_pct {starting:.2f}")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    check(UTILIZATION[0] <= starting <= UTILIZATION[1],
          f"starting utilization {starting:.2f} %, target {UTILIZATION[0]} to {UTILIZATION[1]} %")
    macros = []
    for name, master, place in design["components"]:
        if master.startswith("fakeregfile"):
            macros.append((name, master, place) + sizes[master])

    # MACROS
    check(len(macros) == 10, f"{len(macros)} macros, ten expected")
    halo = float(re.search(r"set macro_halo ([\d.]+)", open(arguments.settings).read()).group(1))
    boxes = []
    for name, master, place, width, height in macros:
        if place is None:
            failures.append(f"{name} is not placed")
            continue
        x, y, orientation = place[0] / units, place[1] / units, place[2]
        boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
        check(orientation in MACRO_ORIENTATIONS, f"{name} orientation {orientation}")
        if "g_window[0]" in name or "g_window\\[0\\]" in name:
            check(abs(y + height - row_y1) < 0.3, f"{name} top at {y + height:.2f}, core top {row_y1:.2f}")
        elif "g_window[1]" in name or "g_window\\[1\\]" in name:
            check(abs(y - row_y0) < 0.3, f"{name} bottom at {y:.2f}, core bottom {row_y0:.2f}")
        elif "u_trace_fifo" in name:
            check(x >= row_x0 + 2.0 * core_width / 3.0, f"{name} at x {x:.2f}, east third from {row_x0 + 2 * core_width / 3:.2f}")
        else:
            failures.append(f"{name}: macro of no known unit")

    # KEEP-OUTS
    # Global placement may leave cells a little inside a halo, so a quarter of it is allowed.
    intrusions = 0
    for name, master, place in design["components"]:
        if place is None or master.startswith(("fakeregfile", "TAPCELL")) or master not in sizes:
            continue
        width, height = sizes[master]
        x, y = place[0] / units, place[1] / units
        for box in boxes:
            inner = (box[0] + 0.75 * halo, box[1] + 0.75 * halo, box[2] - 0.75 * halo, box[3] - 0.75 * halo)
            if x < inner[2] and x + width > inner[0] and y < inner[3] and y + height > inner[1]:
                intrusions += 1
    print(f"FIGURE macro_keepout_intrusions {intrusions}")
    check(intrusions == 0, f"{intrusions} cells inside a macro keep-out")

    # PINS
    width = die_x1 - die_x0
    height = die_y1 - die_y0
    unplaced = 0
    for pin in design["pins"]:
        if pin.get("supply"):
            continue
        if pin["place"] is None:
            unplaced += 1
            continue
        x, y = pin["place"][0] / units, pin["place"][1] / units
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        side = min(distances, key=distances.get)
        for pattern, wanted, half in PIN_SIDES:
            if re.match(pattern, pin["name"]):
                if side != wanted:
                    failures.append(f"pin {pin['name']} on the {side} edge, {wanted} expected")
                if half == "north" and y < die_y0 + height / 2:
                    failures.append(f"pin {pin['name']} in the south half")
                if half == "south" and y > die_y0 + height / 2:
                    failures.append(f"pin {pin['name']} in the north half")
                break
        else:
            failures.append(f"pin {pin['name']} has no side in the plan")
    check(unplaced == 0, f"{unplaced} pins not placed")

    # ROUTING LAYERS
    settings = open(arguments.settings).read()
    for variable in ("signal_layers", "clock_layers"):
        match = re.search(rf"set {variable} M(\d)-M(\d)", settings)
        check(match is not None and int(match.group(2)) <= TOP_SIGNAL_LAYER,
              f"{variable} in the flow's settings end at M{match.group(2) if match else '?'}")
    if design["wire_layers"]:
        top = max(design["wire_layers"])
        check(top <= TOP_SIGNAL_LAYER, f"signal wires reach M{top}")
    else:
        notes.append("no signal wires in this DEF, so only the settings' layers are held")

    # SCAN CHAINS
    if arguments.chains:
        chains = []
        with open(arguments.chains) as handle:
            for line in handle:
                if line.startswith("chain"):
                    words = line.split()
                    chains.append({"clock": words[3], "length": int(words[9]), "cells": []})
                elif line.strip() and chains:
                    chains[-1]["cells"].append(line.strip())
        check(len(chains) == CHAIN_COUNT, f"{len(chains)} scan chains, {CHAIN_COUNT} expected")
        register_chains = [chain for chain in chains if chain["clock"] == "reg_clk"]
        core_chains = [chain for chain in chains if chain["clock"] == "clk"]
        check(len(register_chains) == 1, f"{len(register_chains)} chains on reg_clk, one expected")
        check(len(core_chains) == CHAIN_COUNT - 1, f"{len(core_chains)} chains on clk")
        if core_chains:
            lengths = [chain["length"] for chain in core_chains]
            spread = max(lengths) / min(lengths) - 1.0
            print(f"FIGURE scan_chain_spread_pct {100 * spread:.2f}")
            check(spread <= CHAIN_SPREAD, f"clk chains from {min(lengths)} to {max(lengths)} flip-flops")
        for number, chain in enumerate(chains):
            check(len(chain["cells"]) == chain["length"], f"chain {number} lists {len(chain['cells'])} of {chain['length']}")
            if chain["cells"]:
                last = chain["cells"][-1]
                check(not re.search(r"sync\w*\.stage\[0\]", last), f"chain {number} ends on {last}")
    else:
        failures.append("no scan chain file given")

    for message in notes:
        print(f"ok    {message}")
    for message in failures:
        print(f"FAIL  {message}")
    print("PASS" if not failures else "FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
