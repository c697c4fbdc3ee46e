#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

# RTL UNITS
# The first pattern that matches a cell's hierarchical name gives its unit.
UNITS = [
    ("ingress, ports 0 and 1", r"g_ingress\[[01]\]\."),
    ("ingress, ports 2 and 3", r"g_ingress\[[23]\]\."),
    ("registers and register port", r"(u_registers|u_reg_port|u_register_reset)\."),
    ("window, core 0", r"g_window\[0\]\."),
    ("window, core 1", r"g_window\[1\]\."),
    ("compressor", r"u_compressor\."),
    ("packer and packet buffer", r"u_packer\."),
    ("trace FIFO control and ATB output", r"(u_trace_fifo|u_atb_control)\."),
    ("credit and release timer", r"(u_credit|u_release_timer)\."),
    ("top level and core reset", r"(u_core_reset\.|_\d+_$|scan_out_buffer_)"),
]
PARTS = [
    ("register port", r"(u_reg_port|u_register_reset)\."),
    ("slot state, core 0", r"g_window\[0\]\.u_window\.u_slots\."),
    ("slot state, core 1", r"g_window\[1\]\.u_window\.u_slots\."),
    ("compressor lanes 0 and 1", r"u_compressor\.g_lane\[[01]\]\."),
    ("compressor lanes 2 and 3", r"u_compressor\.g_lane\[[23]\]\."),
    ("value cache, core 0", r"u_compressor\.g_core\[0\]\."),
    ("value cache, core 1", r"u_compressor\.g_core\[1\]\."),
    ("trace FIFO skid and output", r"u_trace_fifo\.(g_skid|g_output_data|u_output_side_gate|atb_)"),
]
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|delaybuf)")
PORT_BUFFERS = re.compile(r"^(input|output)\d+$")


def die(message):
    sys.exit(f"floorplan_report: {message}")


def read_lefs():
    sizes = {}
    pin_edges = {}
    for name in LEFS:
        path = os.path.join(PLATFORM, "lef", name)
        if not os.path.isfile(path):
            die(f"missing {path}")
        macro = pin = None
        signal = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["PIN"]:
                    pin, signal = words[1], True
                elif pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
                    signal = False
                elif pin and signal and words[:1] == ["RECT"] and name.startswith("fakeregfile"):
                    pin_edges.setdefault(macro, []).append((float(words[1]) + float(words[3])) / 2)
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pin_edges


def read_settings(path):
    text = open(path).read()
    settings = {}
    for name in ("core_utilization", "core_aspect", "height_step", "width_step", "macro_pin_band"):
        match = re.search(rf"^set {name} ([\d.]+)", text, re.MULTILINE)
        if not match:
            die(f"{path} sets no {name}")
        settings[name] = float(match.group(1))
    return settings


def points_of(tokens):
    # A wiring statement is a layer and then points, vias, masks and patches. A '*' repeats the
    # coordinate of the point before.
    points = []
    index = 1
    last = (None, None)
    while index < len(tokens):
        token = tokens[index]
        if token in ("RECT", "VIRTUAL"):
            index = tokens.index(")", index) + 1
            points.append(None)
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            index = close + 1
            continue
        index += 1
    return points


def read_def(path):
    if not os.path.isfile(path):
        die(f"missing {path}")
    design = {"components": [], "pins": [], "rows": [], "tracks": {}, "nets": [], "wires": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:2] == ["END", "DESIGN"]:
                    design["complete"] = True
                elif words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "ROW":
                    count = int(words[7]) if words[6] == "DO" else 1
                    design["rows"].append((int(words[3]), int(words[4]), count, int(words[11])))
                elif words[0] == "TRACKS":
                    design["tracks"][(words[1], words[8])] = (int(words[2]), int(words[4]), int(words[6]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                read_component(design, statement)
            elif section == "PINS":
                read_pin(design, statement)
            elif section == "NETS":
                read_net(design, statement)
            statement = []
    for key in ("units", "die", "complete"):
        if key not in design:
            die(f"{path}: no {'END DESIGN' if key == 'complete' else key}")
    if not design["components"]:
        die(f"{path}: no components")
    return design


def read_component(design, words):
    name = words[1].replace("\\", "")
    place = None
    for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
        if keyword in words:
            index = words.index(keyword)
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    design["components"].append((name, words[2], place))


def read_pin(design, words):
    pin = {"name": words[1], "layer": None, "place": None, "supply": "POWER" in words or "GROUND" in words}
    if "LAYER" in words:
        pin["layer"] = words[words.index("LAYER") + 1]
    for keyword in ("PLACED", "FIXED"):
        if keyword in words:
            index = words.index(keyword)
            pin["place"] = (int(words[index + 2]), int(words[index + 3]))
    design["pins"].append(pin)


def read_net(design, words):
    cells = []
    index = 2
    while index < len(words) and words[index] == "(":
        if words[index + 1] != "PIN":
            cells.append(words[index + 1].replace("\\", ""))
        index += 4
    number = len(design["nets"])
    design["nets"].append(cells)
    text = " ".join(words[index:])
    for part in re.split(r"\+ ROUTED |\+ FIXED |\+ NOSHIELD |\bNEW ", text)[1:]:
        tokens = part.split()
        if not tokens or not re.match(r"M\d$", tokens[0]):
            continue
        points = points_of(tokens)
        for start, end in zip(points, points[1:]):
            if start and end and start != end:
                design["wires"].append((tokens[0], number, start, end))


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0.0


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def fmt_box(box):
    return f"x {box[0]:6.2f} to {box[2]:6.2f}, y {box[1]:6.2f} to {box[3]:6.2f}"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the outline arithmetic")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    sizes, pin_edges = read_lefs()
    settings = read_settings(arguments.settings)
    design = read_def(arguments.def_file)
    units = design["units"]

    # OUTLINE
    # Coordinates from here on are in um from the lower-left corner of the core.
    die_box = [value / units for value in design["die"][:2] + design["die"][-2:]]
    row_height = 0.27
    core_x = min(row[0] for row in design["rows"]) / units
    core_y = min(row[1] for row in design["rows"]) / units
    core_right = max(row[0] + row[2] * row[3] for row in design["rows"]) / units
    core_top = max(row[1] for row in design["rows"]) / units + row_height
    width = core_right - core_x
    height = core_top - core_y

    def local(x, y):
        return (x / units - core_x, y / units - core_y)

    print("OUTLINE")
    print(f"die              {die_box[2] - die_box[0]:8.3f} x {die_box[3] - die_box[1]:8.3f} um")
    print(f"core             {width:8.3f} x {height:8.3f} um, {width * height:9.1f} um2, "
          f"at {core_x:.3f} {core_y:.3f} in the die")
    print(f"aspect           {width / height:8.3f}")

    if arguments.floorplan:
        cell_area = macro_area = 0.0
        for name, master, place in read_def(arguments.floorplan)["components"]:
            if master not in sizes:
                die(f"{name}: no LEF size for {master}")
            area = sizes[master][0] * sizes[master][1]
            if master.startswith("fakeregfile"):
                macro_area += area
            elif not PHYSICAL.match(master):
                cell_area += area
        needed = (cell_area + macro_area) / settings["core_utilization"]
        row_steps = (needed / settings["core_aspect"]) ** 0.5 / settings["height_step"]
        rule_height = math.ceil(row_steps - 1e-6) * settings["height_step"]
        columns = needed / rule_height / settings["width_step"]
        rule_width = math.ceil(columns - 1e-6) * settings["width_step"]
        print(f"cells at floorplan {cell_area:9.1f} um2 (scan flip-flops)")
        print(f"macros           {macro_area:9.1f} um2")
        print(f"needed core      {needed:9.1f} um2 at {settings['core_utilization']:.2f}")
        print(f"height by rule   sqrt({needed:.1f} / {settings['core_aspect']}) = "
              f"{(needed / settings['core_aspect']) ** 0.5:.3f} um, {row_steps:.3f} steps, {rule_height:.3f} um")
        print(f"width by rule    {needed:.1f} / {rule_height:.3f} = {needed / rule_height:.3f} um, "
              f"{columns:.3f} steps, {rule_width:.3f} um")
        print(f"starting use     {100 * (cell_area + macro_area) / (width * height):8.2f} %")
        if abs(rule_height - height) > 1e-3 or abs(rule_width - width) > 1e-3:
            die(f"core {width:.3f} x {height:.3f} um does not follow from the rule")

    # CELLS
    cells = {}
    for name, master, place in design["components"]:
        if master not in sizes:
            die(f"{name}: no LEF size for {master}")
        if place is None:
            die(f"{name} is not placed")
        x, y = local(place[0], place[1])
        cell_width, cell_height = sizes[master]
        if place[2] in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        cells[name] = {"master": master, "box": (x, y, x + cell_width, y + cell_height),
                       "area": cell_width * cell_height, "orient": place[2]}
    logic = {name: cell for name, cell in cells.items()
             if not PHYSICAL.match(cell["master"]) and not cell["master"].startswith("fakeregfile")}
    tap_area = sum(cell["area"] for cell in cells.values() if cell["master"].startswith("TAPCELL"))
    macro_area = sum(cell["area"] for cell in cells.values() if cell["master"].startswith("fakeregfile"))
    logic_area = sum(cell["area"] for cell in logic.values())
    print(f"standard cells   {len(logic):8d}, {logic_area:9.1f} um2 without taps, fill and decaps")
    print(f"tap cells        {tap_area:9.1f} um2")
    print(f"utilization      {100 * (logic_area + macro_area) / (width * height):8.2f} % with the macros")

    # MACROS
    macros = {name: cell for name, cell in cells.items() if cell["master"].startswith("fakeregfile")}
    if len(macros) != 10:
        die(f"{len(macros)} macros, ten expected")
    print("\nMACROS (lower-left and upper-right from the core's lower-left corner)")
    for name in sorted(macros):
        cell = macros[name]
        edges = pin_edges[cell["master"]]
        macro_width = sizes[cell["master"]][0]
        west = sum(1 for edge in edges if edge < macro_width / 2)
        faces = "west" if west > len(edges) / 2 else "east"
        if cell["orient"] in ("FN", "S"):
            faces = "east" if faces == "west" else "west"
        box = cell["box"]
        print(f"{name:48s} {cell['master']:19s} ({box[0]:7.3f}, {box[1]:7.3f}) ({box[2]:7.3f}, {box[3]:7.3f}) "
              f"{ORIENTATIONS.get(cell['orient'], cell['orient']):4s} pins {faces}")

    # WINDOWS
    def macro_box(pattern):
        found = [cell["box"] for name, cell in macros.items() if re.match(pattern, name)]
        if not found:
            die(f"no macro matches {pattern}")
        return (min(box[0] for box in found), min(box[1] for box in found),
                max(box[2] for box in found), max(box[3] for box in found))

    rows = {}
    for core in (0, 1):
        even = macro_box(rf"g_window\[{core}\]\.u_window\.g_bank\[0\]")
        odd = macro_box(rf"g_window\[{core}\]\.u_window\.g_bank\[1\]")
        rows[core] = {"row": (even[0], even[1], odd[2], odd[3]), "gap": (even[2], even[1], odd[0], odd[3])}
    fifo = macro_box(r"u_trace_fifo\.")
    row_west = min(rows[core]["row"][0] for core in rows)
    row_east = max(rows[core]["row"][2] for core in rows)
    band = (0.0, rows[1]["row"][3], width, rows[0]["row"][1])
    windows = [
        ("gap, core 0", rows[0]["gap"]),
        ("gap, core 1", rows[1]["gap"]),
        ("middle band", band),
        ("middle band under the rows", (row_west, band[1], row_east, band[3])),
        ("west of the rows", (0.0, 0.0, row_west, height)),
        ("east of the rows, west of the FIFO", (row_east, 0.0, fifo[0], height)),
        ("strip east of the FIFO", (fifo[2], fifo[1], width, fifo[3])),
        ("east of the FIFO, whole height", (fifo[2], 0.0, width, height)),
    ]

    # Free area is the row area inside a window, so the halo that cuts the rows around a macro is
    # left out of it.
    row_boxes = []
    for x, y, count, step in design["rows"]:
        left, bottom = local(x, y)
        row_boxes.append((left, bottom, left + count * step / units, bottom + row_height))
    print("\nWINDOWS (cell area clipped to the window over its row area)")
    print(f"{'window':36s} {'box':38s} {'size':>15s} {'rows um2':>9s} {'cells um2':>9s} {'full':>7s}")
    for label, box in windows:
        free = sum(overlap(box, row) for row in row_boxes)
        used = sum(overlap(box, cell["box"]) for cell in logic.values())
        full = f"{100 * used / free:6.1f}%" if free else "    -"
        print(f"{label:36s} {fmt_box(box):38s} {box[2] - box[0]:6.2f} x {box[3] - box[1]:6.2f} "
              f"{free:9.1f} {used:9.1f} {full}")

    # PINS
    print("\nPINS (die coordinates, span of the pin centres along the edge)")
    groups = collections.OrderedDict()
    for pin in design["pins"]:
        if pin["supply"]:
            continue
        if pin["place"] is None:
            die(f"pin {pin['name']} is not placed")
        x, y = pin["place"][0] / units, pin["place"][1] / units
        distances = {"west": x - die_box[0], "east": die_box[2] - x, "south": y - die_box[1], "north": die_box[3] - y}
        edge = min(distances, key=distances.get)
        name = pin["name"]
        if re.match(r"acc[01]_", name):
            group = "acc0_*, acc1_*"
        elif re.match(r"acc[23]_", name):
            group = "acc2_*, acc3_*"
        elif name.startswith("atb_"):
            group = "atb_*"
        elif name.startswith("reg_") or name in ("scan_in[0]", "scan_out[0]"):
            group = "reg_*, scan 0"
        else:
            group = "clock, reset, test, scan 1 to 7"
        position = y if edge in ("west", "east") else x
        groups.setdefault((edge, group, pin["layer"]), []).append(position)
    for (edge, group, layer), positions in groups.items():
        positions.sort()
        steps = [after - before for before, after in zip(positions, positions[1:])]
        closest = f", closest {min(steps):.3f} um" if steps else ""
        print(f"{edge:6s} {layer:3s} {group:34s} {len(positions):4d} pins from {positions[0]:7.3f} to "
              f"{positions[-1]:7.3f}{closest}")
    supplies = [pin for pin in design["pins"] if pin["supply"]]
    print(f"supply pins: {', '.join(sorted(pin['name'] for pin in supplies))}")

    # CELL UNITS
    # Cells that the flow adds or remaps carry no hierarchy. Each one takes the unit that most of
    # its named neighbours belong to, so a hold buffer counts with the logic it serves.
    unit_of = {}
    for name in logic:
        if CLOCK_TREE.match(name):
            unit_of[name] = "clock tree"
        elif PORT_BUFFERS.match(name):
            unit_of[name] = "port buffers"
        else:
            for label, pattern in UNITS:
                if re.match(pattern, name):
                    unit_of[name] = label
                    break
    named = set(unit_of)
    neighbours = collections.defaultdict(list)
    for members in design["nets"]:
        if len(members) > 64:
            continue
        for member in members:
            if member in logic and member not in named:
                neighbours[member].extend(other for other in members if other != member)
    for _ in range(20):
        changed = 0
        for name in neighbours:
            votes = collections.Counter(unit_of[other] for other in neighbours[name]
                                        if other in unit_of and unit_of[other] not in ("clock tree", "port buffers"))
            if votes:
                choice = votes.most_common(1)[0][0]
                if unit_of.get(name) != choice:
                    unit_of[name] = choice
                    changed += 1
        if not changed:
            break
    for name in logic:
        unit_of.setdefault(name, "no unit")

    half = height / 2
    expected = {
        "ingress, ports 0 and 1": ("west of the rows, north half", (0.0, half, row_west, height)),
        "ingress, ports 2 and 3": ("west of the rows, south half", (0.0, 0.0, row_west, half)),
        "registers and register port": ("west of core 1's row", (0.0, 0.0, row_west, rows[1]["row"][3])),
        "register port": ("west of core 1's row", (0.0, 0.0, row_west, rows[1]["row"][3])),
        "window, core 0": ("core 0 gap and band below the row", (row_west, half, row_east, rows[0]["row"][3])),
        "window, core 1": ("core 1 gap and band above the row", (row_west, rows[1]["row"][1], row_east, half)),
        "slot state, core 0": ("core 0 gap", rows[0]["gap"]),
        "slot state, core 1": ("core 1 gap", rows[1]["gap"]),
        "compressor": ("middle band under the rows", (row_west, band[1], row_east, band[3])),
        "compressor lanes 0 and 1": ("north half of that band", (row_west, half, row_east, band[3])),
        "compressor lanes 2 and 3": ("south half of that band", (row_west, band[1], row_east, half)),
        "value cache, core 0": ("core 0 gap", rows[0]["gap"]),
        "value cache, core 1": ("core 1 gap", rows[1]["gap"]),
        "packer and packet buffer": ("east of the rows to the FIFO", (row_east, 0.0, fifo[0], height)),
        "trace FIFO control and ATB output": ("FIFO and east of it", (fifo[0], 0.0, width, height)),
        "trace FIFO skid and output": ("east of the FIFO", (fifo[2], 0.0, width, height)),
    }

    def describe(label, members, own):
        area = sum(logic[name]["area"] for name in members)
        if not members:
            print(f"{label:34s} no cells")
            return
        centres = [((logic[name]["box"][0] + logic[name]["box"][2]) / 2,
                    (logic[name]["box"][1] + logic[name]["box"][3]) / 2) for name in members]
        centroid = (sum(logic[name]["area"] * centre[0] for name, centre in zip(members, centres)) / area,
                    sum(logic[name]["area"] * centre[1] for name, centre in zip(members, centres)) / area)
        xs = [centre[0] for centre in centres]
        ys = [centre[1] for centre in centres]
        spread = (percentile(xs, 0.05), percentile(ys, 0.05), percentile(xs, 0.95), percentile(ys, 0.95))
        line = (f"{label:34s} {len(members):6d} {area:8.1f} {own:8.1f}  ({centroid[0]:6.1f}, {centroid[1]:6.1f})"
                f"  {fmt_box(spread)}")
        if label in expected:
            region_label, region = expected[label]
            share = sum(logic[name]["area"] for name, centre in zip(members, centres) if inside(centre, region))
            line += f"  {100 * share / area:5.1f}% in {region_label} ({fmt_box(region)})"
        print(line)

    print("\nWINDOW CONTENTS (the largest units by cell area inside each window, share of the cells there)")
    for label, box in windows:
        shares = collections.Counter()
        for name, cell in logic.items():
            shares[unit_of[name]] += overlap(box, cell["box"])
        total = sum(shares.values())
        largest = ", ".join(f"{unit} {area:.1f} um2 {100 * area / total:.0f}%"
                            for unit, area in shares.most_common(4) if area)
        print(f"{label:36s} {largest}")

    print("\nUNITS (cells, area with the flow's cells it serves, own area, area centroid, box of 90% of the "
          "cells, share of area in the expected region)")
    by_unit = collections.defaultdict(list)
    for name, label in unit_of.items():
        by_unit[label].append(name)
    for label in [unit[0] for unit in UNITS] + ["clock tree", "port buffers", "no unit"]:
        own = sum(logic[name]["area"] for name in by_unit[label] if name in named)
        describe(label, by_unit[label], own)
    for label, pattern in PARTS:
        members = [name for name in logic if re.match(pattern, name)]
        describe(label, members, sum(logic[name]["area"] for name in members))

    # ROUTING
    if not design["wires"]:
        print("\nROUTING: no signal wires in this DEF")
        return 0
    print("\nROUTING (signal wires by layer)")
    length = collections.Counter()
    nets = collections.defaultdict(set)
    wires = []
    for layer, net, start, end in design["wires"]:
        length[layer] += (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
        nets[layer].add(net)
        first, second = local(*start), local(*end)
        wires.append((layer, net, (min(first[0], second[0]), min(first[1], second[1]),
                                   max(first[0], second[0]), max(first[1], second[1]))))
    for layer in sorted(length):
        print(f"{layer:3s} {length[layer]:10.1f} um on {len(nets[layer]):6d} nets")

    # Wires that end on a macro pin reach into the pin band and are not counted as crossing.
    print("\nOVER THE MACROS (nets with a wire over a macro, past its pin band, by layer)")
    band_width = settings["macro_pin_band"]
    offset, count, step = design["tracks"].get(("Y", "M6"), (0, 0, 1))
    track_ys = [local(0, offset + index * step)[1] for index in range(count)]

    def over(boxes):
        crossing = collections.defaultdict(set)
        tracks = set()
        for box in boxes:
            inner = (box[0] + band_width, box[1], box[2] - band_width, box[3])
            for layer, net, wire in wires:
                if wire[0] < inner[2] and wire[2] > inner[0] and wire[1] < inner[3] and wire[3] > inner[1]:
                    crossing[layer].add(net)
                    if layer == "M6" and wire[1] == wire[3]:
                        tracks.add(wire[1])
        available = sum(1 for y in track_ys if boxes[0][1] <= y <= boxes[0][3])
        return crossing, tracks, available

    def summary(crossing, tracks, available):
        layers = ", ".join(f"{layer} {len(crossing[layer])}" for layer in sorted(crossing))
        return f"{layers or 'none'}; M6 tracks used {len(tracks)} of {available}"

    for name in sorted(macros):
        print(f"{name:48s} {summary(*over([macros[name]['box']]))}")
    for core in (0, 1):
        banks = [[cell["box"] for name, cell in macros.items()
                  if name.startswith(f"g_window[{core}].u_window.g_bank[{bank}]")] for bank in (0, 1)]
        crossing, tracks, available = over(banks[0] + banks[1])
        both = over(banks[0])[0]["M6"] & over(banks[1])[0]["M6"]
        print(f"core {core} window row, four macros: {summary(crossing, tracks, available)}; "
              f"{len(both)} nets on M6 over both banks")

    print("\nGAP SIDES (nets with a wire across the open side of each gap, by layer)")
    for core in (0, 1):
        gap = rows[core]["gap"]
        line_y = gap[1] if core == 0 else gap[3]
        crossing = collections.defaultdict(set)
        for layer, net, wire in wires:
            if wire[0] == wire[2] and gap[0] < wire[0] < gap[2] and wire[1] < line_y < wire[3]:
                crossing[layer].add(net)
        layers = ", ".join(f"{layer} {len(crossing[layer])}" for layer in sorted(crossing))
        print(f"core {core} gap, side at y {line_y:.2f}: {layers or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
