#!/usr/bin/env python3
"""Counts and audits the spare cells of a placed or routed DEF, cluster by cluster."""

import argparse
import collections
import gzip
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
TECH_LEF = "asap7_tech_1x_201209.lef"
SPARE = re.compile(r"spare_c(\d+)_(\S+)$")
SERVED_UNITS = {"window": r"g_window\\?\[\d\\?\]\.", "compressor": r"u_compressor\.", "packer": r"u_packer\."}
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
AROUND_UM = 5.0                   # margin of the box around a cluster for its free tracks


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lefs():
    sizes, outputs, layers = {}, {}, {}
    for name in CELL_LEFS:
        macro = pin = None
        with open(os.path.join(PLATFORM, "lef", name)) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    outputs[macro] = set()
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
    layer = None
    with open(os.path.join(PLATFORM, "lef", TECH_LEF)) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1] if words[1] in SIGNAL_LAYERS else None
            elif layer and words[:1] == ["DIRECTION"]:
                layers.setdefault(layer, {})["direction"] = words[1]
            elif layer and words[:1] == ["PITCH"] and "pitch" not in layers.get(layer, {}):
                layers.setdefault(layer, {})["pitch"] = float(words[-2] if words[-1] == ";" else words[-1])
    return sizes, outputs, layers


def read_def(path, with_wires):
    design = {"components": {}, "nets": {}, "pins": collections.defaultdict(dict), "wires": []}
    section = None
    net = None
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                design["components"][words[1]] = (words[2], match.group(1) if match else None,
                                                  (float(match.group(2)), float(match.group(3))) if match else None)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    design["nets"][net] = []
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0] if words[0] == "-" else line):
                    if instance != "PIN" and net is not None and not instance.lstrip("-").isdigit() and instance != "*":
                        design["nets"][net].append((instance, pin))
                        design["pins"][instance][pin] = net
                if with_wires:
                    read_wires(line, design["wires"])
    return design


def read_wires(line, wires):
    # Segments of a routed net: a layer name, then points, where * repeats a coordinate.
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", line):
        layer = match.group(1)
        points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", match.group(2))
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else float(x)
                y = previous[1] if y == "*" else float(y)
                wires.append((layer, previous[0], previous[1], x, y))
            else:
                x, y = float(x), float(y)
            previous = (x, y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--expect-unused", action="store_true", help="every spare must still be tied")
    parser.add_argument("--power", default=None, help="instances.tsv of a power run, watts by instance")
    parser.add_argument("--idle-power", default=None, help="the same for the idle state")
    parser.add_argument("--tracks", action="store_true", help="free tracks over each cluster, from the routed wires")
    arguments = parser.parse_args()

    failures = []
    sizes, outputs, layers = read_lefs()
    design = read_def(arguments.def_file, arguments.tracks)
    units = design["units"]
    chained = set()
    with open(arguments.chains) as handle:
        for line in handle:
            if line.strip() and not line.startswith("chain"):
                chained.add(line.strip().replace("\\", ""))

    # The scan enable reaches the flip-flops through a buffer tree, so the spares' SE must be on one
    # of the nets that the design's own scan flip-flops take it from.
    scan_enable = {pins["SE"] for name, pins in design["pins"].items()
                   if "SE" in pins and not SPARE.match(name) and design["components"].get(name, ("",))[0].startswith("SDFH")}

    # CLUSTERS
    clusters = collections.defaultdict(dict)
    for name, (master, status, place) in design["components"].items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))][match.group(2)] = (name, master, status, place)
    if not clusters:
        failures.append("no spare cells")

    counts = collections.Counter()
    used = []
    spare_area = 0.0
    centres = {}
    boxes = {}
    for cluster, cells in sorted(clusters.items()):
        label = f"spare_c{cluster:02d}"
        low, high = f"{label}_lo", f"{label}_hi"
        ties = {"tielo": (low, "L"), "tiehi": (high, "H")}
        for role, (net, pin) in ties.items():
            if role not in cells:
                failures.append(f"{label}: no {role} cell")
            elif design["pins"][cells[role][0]].get(pin) != net:
                failures.append(f"{label}: {role} does not drive {net}")
        xs, ys = [], []
        for role, (name, master, status, place) in sorted(cells.items()):
            counts[master] += 1
            spare_area += sizes[master][0] * sizes[master][1]
            if status != "FIXED":
                failures.append(f"{name}: placement {status or 'none'}, FIXED expected")
            if place:
                xs += [place[0] / units, place[0] / units + sizes[master][0]]
                ys += [place[1] / units, place[1] / units + sizes[master][1]]
            pins = design["pins"][name]
            if role.startswith("tie"):
                continue
            if master.startswith("SDFH"):
                loose = [pin for pin, net in (("D", low), ("CLK", f"{label}_clk")) if pins.get(pin) != net]
                loose += [] if pins.get("SE") in scan_enable else ["SE"]
                if name not in chained:
                    failures.append(f"{name}: not on a scan chain")
            elif role == "enable_inv":
                loose = [pin for pin, net in (("A", f"{label}_flop_0_q"), ("Y", f"{label}_enable")) if pins.get(pin) != net]
            elif master.startswith("ICG"):
                loose = [pin for pin, net in (("ENA", f"{label}_enable"), ("GCLK", f"{label}_clk")) if pins.get(pin) != net]
                loose += [] if pins.get("SE") in scan_enable else ["SE"]
                clock = pins.get("CLK")
                if clock is None or clock.startswith("spare_"):
                    failures.append(f"{name}: its clock input is on no unit clock")
            else:
                loose = [pin for pin in pins if pin not in outputs[master] and pins[pin] not in (low, high)]
                inputs = [pin for pin in pins if pin not in outputs[master]]
                if not inputs:
                    loose = ["all inputs"]
                loose += [pin for pin in pins if pin in outputs[master]]
            if loose:
                used.append((name, master, loose))
        if xs:
            centres[cluster] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            boxes[cluster] = (min(xs), min(ys), max(xs), max(ys))
            print(f"CLUSTER {label} {len(cells):3d} cells at {centres[cluster][0]:7.2f} {centres[cluster][1]:7.2f} um, "
                  f"{max(xs) - min(xs):5.2f} x {max(ys) - min(ys):4.2f} um")

    # COUNTS AND AREA
    cell_area = 0.0
    for name, (master, status, place) in design["components"].items():
        if master in sizes and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += sizes[master][0] * sizes[master][1]
    for master, count in sorted(counts.items()):
        print(f"TYPE {master:24s} {count:4d}")
    total = sum(counts.values())
    print(f"FIGURE spare_cells {total}")
    print(f"FIGURE spare_clusters {len(clusters)}")
    print(f"FIGURE spare_area_um2 {spare_area:.2f}")
    print(f"FIGURE spare_area_pct {100 * spare_area / cell_area:.3f}")

    # USE
    for name, master, pins in used:
        print(f"USED  {name} {master} {' '.join(pins)}")
    print(f"FIGURE spare_cells_used {len(used)}")
    if arguments.expect_unused and used:
        failures.append(f"{len(used)} spare cells are not tied as placed, first {used[0][0]} ({' '.join(used[0][2])})")

    # REACH
    # The distance from each flip-flop and clock gate of the served units to the nearest cluster.
    for unit, pattern in SERVED_UNITS.items():
        farthest = (0.0, None)
        for name, (master, status, place) in design["components"].items():
            if place is None or not re.match(pattern, name) or not master.startswith(("SDFH", "DFF", "ICG")):
                continue
            x, y = place[0] / units, place[1] / units
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values()) if centres else math.inf
            farthest = max(farthest, (distance, name))
        print(f"FIGURE reach_{unit}_um {farthest[0]:.1f} ({farthest[1]})")

    # FREE TRACKS
    # Wire length on each signal layer inside the box over a cluster and the box 5 um around it,
    # against the length of all tracks there. Supply straps are not counted.
    if arguments.tracks:
        if not design["wires"]:
            failures.append("no routed wires in the DEF")
        for cluster, (x0, y0, x1, y1) in sorted(boxes.items()):
            report = []
            for margin, label in ((0.0, "over"), (AROUND_UM, "around")):
                bx0, by0, bx1, by1 = x0 - margin, y0 - margin, x1 + margin, y1 + margin
                free = []
                for layer in SIGNAL_LAYERS:
                    horizontal = layers[layer]["direction"] == "HORIZONTAL"
                    tracks = ((by1 - by0) if horizontal else (bx1 - bx0)) / layers[layer]["pitch"]
                    capacity = tracks * ((bx1 - bx0) if horizontal else (by1 - by0))
                    length = 0.0
                    for wire_layer, ax, ay, cx, cy in design["wires"]:
                        if wire_layer != layer:
                            continue
                        ax, ay, cx, cy = ax / units, ay / units, cx / units, cy / units
                        if horizontal and ay == cy and by0 <= ay <= by1:
                            length += max(0.0, min(max(ax, cx), bx1) - max(min(ax, cx), bx0))
                        elif not horizontal and ax == cx and bx0 <= ax <= bx1:
                            length += max(0.0, min(max(ay, cy), by1) - max(min(ay, cy), by0))
                    free.append(f"{layer} {100 * (1 - length / capacity):3.0f}%")
                report.append(f"{label}: {' '.join(free)}")
            print(f"TRACKS spare_c{cluster:02d} free {' | '.join(report)}")

    # POWER
    for option, label in ((arguments.power, "full_load"), (arguments.idle_power, "idle")):
        if option is None:
            continue
        # Either sign-off's instances.tsv or the instance report of the power breakdown.
        spare_w = total_w = 0.0
        with open(option) as handle:
            header = handle.readline()
            column = header.rstrip("\n").split("\t").index("total_w") if "total_w" in header else None
            for line in handle:
                if column is not None:
                    fields = line.rstrip("\n").split("\t")
                    name, watts = fields[0], float(fields[column])
                else:
                    fields = line.split()
                    if len(fields) != 5 or not re.match(r"^-?\d", fields[0]):
                        continue
                    name, watts = fields[4], float(fields[3])
                total_w += watts
                if SPARE.match(name):
                    spare_w += watts
        print(f"FIGURE spare_power_{label}_uw {1e6 * spare_w:.2f} of {1e3 * total_w:.3f} mW")

    for message in failures:
        print(f"FAIL  {message}")
    print("PASS" if not failures else "FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
