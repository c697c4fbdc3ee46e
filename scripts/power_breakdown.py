#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from idle_power import (MIN_ANNOTATED, TOP, WINDOWS, CheckError, net_key, power_script, read_connections,
                        standard_cell_power)

TIMER_TIME_LIMIT_S = 1800
SLOW_CORNER = "SS"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "SUM"}
MACRO_CLOCK_PINS = {"rclk", "wclk"}
REPAIR_PREFIXES = ("rebuffer", "input", "output", "load_slew", "split", "wire", "max_cap", "max_length", "eco")
MACRO_GATE_NAMES = ("u_read_gate", "u_write_gate")
MAX_TRACE = 5000


# INPUTS
def check_file(path):
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{path} is empty")


def sdc_period_ns(path):
    found = re.search(r"set\s+clk_period\s+([\d.]+)", open(path).read())
    if not found:
        raise CheckError(f"{path} sets no default clk_period")
    return float(found.group(1)) / 1000.0


def window_durations(sim_log):
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", open(sim_log).read(), re.M))
    durations = {}
    for name, start, end in WINDOWS:
        if start not in figures or end not in figures:
            raise CheckError(f"{sim_log} has no {start} or {end}")
        durations[name] = round(float(figures[end]) * 1000) - round(float(figures[start]) * 1000)
    return durations


# SAIF
def read_saif(path, wanted):
    """Returns the SAIF's duration and, for each wanted instance, its pins' (T0, T1, TX, TC)."""
    text = open(path).read()
    if not text.startswith("(SAIFILE"):
        raise CheckError(f"{path} is not a SAIF file")
    if text.count("(") != text.count(")"):
        raise CheckError(f"{path} is cut off (parentheses do not balance)")
    duration = re.search(r"^\(DURATION (\d+)\)", text, re.M)
    if not duration:
        raise CheckError(f"{path} has no DURATION")

    pins = {}
    entry = re.compile(r"^\s+\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")
    current = None
    for line in text.splitlines():
        if line.startswith("  (INSTANCE "):
            name = line.split(None, 1)[1].replace("\\", "")
            current = name if name in wanted else None
            if current:
                pins[current] = {}
        elif current:
            found = entry.match(line)
            if found:
                pins[current][found.group(1).replace("\\", "")] = tuple(int(value) for value in found.groups()[1:])
    return int(duration.group(1)), pins


# NETLIST
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.master = {name.lstrip("\\"): cell for cell, name in
                       re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)}
        self.ports, instances = read_connections(path)
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, bits in instances:
            self.pins[name] = {pin: net_key(net) for pin, net in bits}
            for pin, net in self.pins[name].items():
                if self.is_output(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def is_output(pin):
        return pin in OUTPUT_PINS or pin.startswith("rdata_out")

    def kind(self, name):
        master = self.master.get(name, "")
        if master.startswith(("DFF", "SDF")):
            return "flop"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith("fakeregfile"):
            return "macro"
        if master.startswith(("FILL", "DECAP", "TAP")) or name.startswith(("FILLER", "TAP_", "PHY_")):
            return "physical"
        return "logic"

    def output_net(self, name):
        for pin, net in self.pins.get(name, {}).items():
            if self.is_output(pin):
                return net
        return None

    def clock_source(self, name, pin):
        """Follows a clock pin back through buffers and inverters to a clock gate or a port."""
        net = self.pins.get(name, {}).get(pin)
        chain = []
        for _ in range(64):
            if net is None:
                return "unconnected", chain
            if net not in self.driver:
                return f"port {net}", chain
            cell, _ = self.driver[net]
            if self.kind(cell) == "gate":
                return f"gate {cell}", chain
            inputs = [pin for pin in self.pins[cell] if not self.is_output(pin)]
            if inputs != ["A"]:
                return f"logic {cell}", chain
            chain.append(cell)
            net = self.pins[cell]["A"]
        raise CheckError(f"the clock of {name}/{pin} does not end within 64 cells")


def glob_pattern(pattern):
    text = ""
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            text += re.escape(pattern[index + 1])
            index += 2
            continue
        text += ".*" if char == "*" else "." if char == "?" else re.escape(char)
        index += 1
    return re.compile(text + r"\Z")


def leaf_gate_patterns(settings):
    found = re.search(r"^set leaf_gate_paths \{(.*?)^\}", open(settings).read(), re.M | re.S)
    if not found:
        raise CheckError(f"{settings} has no leaf_gate_paths")
    return [glob_pattern(pattern) for pattern in re.findall(r"\{([^{}]+)\}", found.group(1))]


def register_name(name):
    name = re.sub(r"\$.*", "", name)
    while re.search(r"\[\d+\]\Z", name):
        name = re.sub(r"\[\d+\]\Z", "", name)
    return name


def generic(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def unit_of(name):
    return name.split(".")[0] if "." in name else "top level"


def gate_group(gate):
    return generic(gate).removesuffix(".u_cell")


# CLASSIFICATION
def classify(netlist, leaf_patterns):
    line = {}
    source = {}
    group = {}
    tree = {}
    gate_kind = {}

    for name in netlist.pins:
        if netlist.kind(name) != "gate":
            continue
        parent = name.rsplit(".", 1)[0]
        if parent.rsplit(".", 1)[-1] in MACRO_GATE_NAMES and parent.rsplit(".", 1)[0] + ".u_macro" in netlist.pins:
            gate_kind[name] = "macro"
        elif any(pattern.match(name) for pattern in leaf_patterns):
            gate_kind[name] = "leaf"
        else:
            gate_kind[name] = "root"

    def follow(name, pin):
        origin, chain = netlist.clock_source(name, pin)
        for cell in chain:
            tree.setdefault(cell, origin)
        return origin

    for name in netlist.pins:
        kind = netlist.kind(name)
        if kind == "flop":
            source[name] = follow(name, "CLK")
            gated = source[name].startswith("gate ")
            line[name] = "flip-flops, gated" if gated else "flip-flops, free clock"
            group[name] = generic(register_name(name))
        elif kind == "gate":
            source[name] = follow(name, "CLK")
            line[name] = f"clock gates, {gate_kind[name]}"
            group[name] = gate_group(name)
        elif kind == "macro":
            source[name] = {pin: follow(name, pin) for pin in MACRO_CLOCK_PINS}
            line[name] = "macros"
            group[name] = netlist.master[name]

    for name in netlist.pins:
        if name in line:
            continue
        if name in tree:
            behind = tree[name].startswith("gate ")
            line[name] = "clock tree, behind gates" if behind else "clock tree, above gates"
            group[name] = gate_kind[tree[name][5:]] + " gate " + gate_group(tree[name][5:]) if behind else tree[name]
        elif name.startswith("hold"):
            line[name] = "hold buffers"
        elif netlist.kind(name) == "physical":
            line[name] = "physical cells"
        elif "." not in name and name.startswith(REPAIR_PREFIXES) \
                and netlist.master.get(name, "").startswith(("BUF", "HB", "INV")):
            line[name] = "repair buffers"
        else:
            line[name] = "data path logic"
    return line, source, group, tree, gate_kind


def sinks_below(netlist, line, name):
    """Counts what a clock buffer above the gates feeds: free-clock flops, gates, macros."""
    found = collections.Counter()
    stack = [name]
    seen = set()
    while stack:
        cell = stack.pop()
        if cell in seen:
            continue
        seen.add(cell)
        for load, _ in netlist.loads.get(netlist.output_net(cell), []):
            kind = line.get(load, "")
            if kind.startswith("clock tree"):
                stack.append(load)
            elif kind.startswith("clock gates"):
                found["gates"] += 1
            elif kind.startswith("flip-flops"):
                found["flip-flops"] += 1
            elif kind == "macros":
                found["macros"] += 1
    return found


def clock_group(netlist, source, gate_kind, name, pin=None):
    origin = source[name][pin] if pin else source[name]
    if origin.startswith("gate "):
        gate = origin[5:]
        return f"{gate_kind[gate]} gate {gate_group(gate)}"
    return "free clock " + origin.split()[-1]


def clock_port(source, name, pin=None):
    origin = source[name][pin] if pin else source[name]
    if origin.startswith("gate "):
        origin = source[origin[5:]]
    return origin.split()[-1]


def launch_group(netlist, source, gate_kind, name):
    """Follows a hold buffer's input back through buffers to the flip-flop or port that launches it."""
    net = netlist.pins[name].get("A")
    for _ in range(64):
        if net is None or net not in netlist.driver:
            return "input port" if net in netlist.ports else "constant or port"
        cell, _ = netlist.driver[net]
        kind = netlist.kind(cell)
        if kind == "flop":
            return clock_group(netlist, source, gate_kind, cell)
        if kind == "macro":
            return "macro rclk"
        if sorted(netlist.pins[cell]) != ["A", "Y"]:
            return "logic"
        net = netlist.pins[cell]["A"]
    return "logic"


# HOLD BUFFERS
def hold_endpoints(netlist, name):
    """Follows a hold buffer's output through logic to the timing endpoints it feeds."""
    endpoints = set()
    stack = [netlist.output_net(name)]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if len(seen) > MAX_TRACE:
            return None
        if net in netlist.ports:
            endpoints.add(("port", net, ""))
        for load, pin in netlist.loads.get(net, []):
            kind = netlist.kind(load)
            if kind in ("flop", "gate", "macro"):
                endpoints.add((kind, load, pin))
            else:
                stack.append(netlist.output_net(load))
    return endpoints


def endpoint_cause(kind, pin):
    if kind == "macro":
        return "macro input"
    if kind == "gate":
        return "clock gate enable"
    if kind == "port":
        return "output port"
    if pin == "SI":
        return "scan input (SI)"
    if pin == "D":
        return "functional D"
    return f"flip-flop {pin}"


def hold_causes(netlist, source, gate_kind):
    causes = collections.Counter()
    by_clock = collections.Counter()
    by_unit = collections.Counter()
    by_path = collections.Counter()
    for name in netlist.pins:
        if not name.startswith("hold"):
            continue
        endpoints = hold_endpoints(netlist, name)
        if endpoints is None:
            causes["fanout too wide to follow"] += 1
            continue
        if not endpoints:
            causes["no endpoint"] += 1
            continue
        kinds = sorted({endpoint_cause(kind, pin) for kind, _, pin in endpoints})
        causes[kinds[0] if len(kinds) == 1 else " and ".join(kinds)] += 1
        clocks = set()
        units = set()
        for kind, cell, pin in endpoints:
            units.add(unit_of(cell) if kind != "port" else "output port")
            if kind == "flop":
                clocks.add(clock_group(netlist, source, gate_kind, cell))
            elif kind == "macro":
                clock_pin = "wclk" if pin.startswith("w") else "rclk"
                clocks.add(f"macro {clock_pin}")
            elif kind == "gate":
                clocks.add(clock_group(netlist, source, gate_kind, cell) + " (gate enable)")
            else:
                clocks.add("output port")
        by_clock[" and ".join(sorted(clocks))] += 1
        by_unit[" and ".join(sorted(units))] += 1
        if len(kinds) == 1:
            launch = launch_group(netlist, source, gate_kind, name)
            by_path[f"{kinds[0]}: {launch} to {' and '.join(sorted(clocks))}"] += 1
    return causes, by_clock, by_unit, by_path


# TIMER
def run_timer(args, script, log_path):
    try:
        with open(log_path, "w") as log:
            status = subprocess.run([args.timer, "-exit", "-no_splash", "-threads", str(args.threads), script],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=TIMER_TIME_LIMIT_S).returncode
    except FileNotFoundError:
        raise CheckError(f"no timer program {args.timer}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script} stopped after {TIMER_TIME_LIMIT_S} s, see {log_path}")
    text = open(log_path).read()
    if status != 0 or re.search(r"^\[ERROR|^Error", text, re.M):
        raise CheckError(f"{script} failed (exit {status}), see {log_path}")
    return text


def design_lines(args, corner):
    return ["source flow/settings.tcl", "",
            "# LIBRARIES AND LAYOUT",
            f"foreach lib [corner_libs {corner}] {{", "  read_liberty $lib", "}",
            "read_lef $tech_lef", "foreach lef [concat $cell_lefs $macro_lefs] {", "  read_lef $lef", "}",
            f"read_def {args.def_file}", "",
            "# CONSTRAINTS", "set ::clock_tree_built 1", f"set clk_period {args.period_ns * 1000.0:.1f}",
            f"read_sdc {args.sdc}", "set_propagated_clock [all_clocks]", "",
            "# PARASITICS", f"read_spef {args.spef}"]


def power_lines(args, saif_files):
    lines = []
    for window, path in saif_files.items():
        lines += ["", f"# {window.upper()} WINDOW",
                  f"read_saif -scope dut {path}",
                  f'puts "WINDOW {window}"',
                  "report_activity_annotation",
                  f"report_power -digits 6 -format json > {os.path.join(args.out, window + '_power.json')}",
                  f"report_power -instances [get_cells *] -digits 8 > {os.path.join(args.out, window + '_instances.txt')}"]
    return lines


def arrival_lines(args):
    path = os.path.join(args.out, "arrivals_ss.txt")
    return ["", "# CLOCK ARRIVAL AT EVERY SINK",
            f'set report [open {path} w]',
            "foreach pin [get_pins -hierarchical {*/CLK */rclk */wclk}] {",
            '  puts $report "[get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"',
            "}",
            "close $report"]


def read_instance_power(path):
    text = open(path).read().splitlines()
    rows = {}
    started = False
    for line in text:
        if line.startswith("-----"):
            started = True
            continue
        if not started or not line.strip():
            continue
        words = line.split()
        try:
            values = [float(word) for word in words[:4]]
        except ValueError:
            raise CheckError(f"{path}: unparsed line: {line.strip()}")
        if len(words) != 5:
            raise CheckError(f"{path}: unparsed line: {line.strip()}")
        rows[words[4].replace("\\", "")] = values
    if not rows:
        raise CheckError(f"{path} lists no instance")
    return rows


def read_arrivals(path):
    arrivals = {}
    for line in open(path):
        words = line.split()
        try:
            pin = words[0]
            arrivals[pin.replace("\\", "")] = (float(words[1]), float(words[2]))
        except (IndexError, ValueError):
            raise CheckError(f"{path}: unparsed line: {line.strip()}")
    if not arrivals:
        raise CheckError(f"{path} lists no clock pin")
    return arrivals


# TABLES
def add(totals, key, values):
    row = totals.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    row[0] += 1
    for index in range(4):
        row[index + 1] += values[index] * 1e3


def table(title, rows, key_width=58):
    lines = [title, f"  {'':{key_width}} {'count':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"]
    for key, row in rows:
        lines.append(f"  {key:{key_width}} {row[0]:7d} {row[1]:9.4f} {row[2]:9.4f} {row[3]:9.4f} {row[4]:9.4f}")
    return lines


def stats(values):
    if not values:
        return None
    return {"pins": len(values), "mean_ps": sum(values) / len(values), "min_ps": min(values), "max_ps": max(values)}


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Power of a routed netlist by cause, in the idle-power check's windows.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--full-saif", required=True)
    parser.add_argument("--idle-saif", required=True)
    parser.add_argument("--sim-log", required=True, help="the idle-power check's simulation log, which gives the windows")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--period-ns", type=float, help="core clock period, if not the SDC's default")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default=f"signoff/{TOP}.limits.toml")
    parser.add_argument("--signoff-report", help="sign-off's report.json of the same revision, for its mean insertion")
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        run(args)
    except CheckError as error:
        print(f"power-breakdown: {error}")
        print("FAIL")
        return 1
    print("PASS")
    return 0


def run(args):
    inputs = [args.netlist, args.def_file, args.spef, args.full_saif, args.idle_saif, args.sim_log, args.sdc,
              args.settings, args.limits] + ([args.signoff_report] if args.signoff_report else [])
    for path in inputs:
        check_file(path)
    if args.period_ns is None:
        args.period_ns = sdc_period_ns(args.sdc)
    os.makedirs(args.out, exist_ok=True)
    saif_files = {"full": args.full_saif, "idle": args.idle_saif}
    if [name for name, _, _ in WINDOWS] != list(saif_files):
        raise CheckError(f"the idle-power check's windows are {[name for name, _, _ in WINDOWS]}")

    # CORNER OF THE IDLE-POWER CHECK
    # The check's own script is written and read back, so that its corner and clock are taken over, not restated.
    reference_folder = os.path.join(args.out, "idle_power_script")
    os.makedirs(reference_folder, exist_ok=True)
    reference = open(power_script(args, reference_folder, "full", args.full_saif)).read()
    corner = re.search(r"corner_libs (\w+)", reference)
    if not corner:
        raise CheckError("the idle-power script names no corner")
    corner = corner.group(1)
    if f"set clk_period {args.period_ns * 1000.0:.1f}" not in reference:
        raise CheckError("the idle-power script sets another clock period")

    # NETLIST
    netlist = Netlist(args.netlist)
    line, source, group, tree, gate_kind = classify(netlist, leaf_gate_patterns(args.settings))
    macros = sorted(name for name in netlist.pins if netlist.kind(name) == "macro")

    # WINDOWS
    durations = window_durations(args.sim_log)
    saif = {}
    for window, path in saif_files.items():
        duration, pins = read_saif(path, set(macros))
        if duration != durations[window]:
            raise CheckError(f"{path} lasts {duration} ps, the check's {window} window {durations[window]} ps")
        saif[window] = pins

    # POWER AT THE CHECK'S CORNER
    # Each window gets a session of its own, because a second read_saif keeps the first one's
    # activity on every pin that it does not list, and the annotation report then counts those pins.
    annotated = {}
    for window, path in saif_files.items():
        for suffix in ("_power.json", "_instances.txt"):
            if os.path.exists(os.path.join(args.out, window + suffix)):
                os.remove(os.path.join(args.out, window + suffix))
        script = os.path.join(args.out, f"power_{window}.tcl")
        with open(script, "w") as tcl:
            tcl.write("\n".join(design_lines(args, corner) + power_lines(args, {window: path})) + "\n")
        section = run_timer(args, script, os.path.join(args.out, f"power_{window}.log")).split("WINDOW ")[-1]
        if not section.startswith(window):
            raise CheckError(f"the timer reported no {window} window")
        counted = re.search(r"^saif\s+(\d+)", section, re.M)
        missing = re.search(r"^unannotated\s+(\d+)", section, re.M)
        if not counted or not missing:
            raise CheckError(f"no activity annotation report for the {window} window")
        annotated[window] = int(counted.group(1)) / (int(counted.group(1)) + int(missing.group(1)))
        if annotated[window] < MIN_ANNOTATED:
            raise CheckError(f"only {100 * annotated[window]:.1f}% of pins annotated in the {window} window")

    # CLOCK ARRIVAL AT THE SLOW CORNER
    script = os.path.join(args.out, "arrival_ss.tcl")
    with open(script, "w") as tcl:
        tcl.write("\n".join(design_lines(args, SLOW_CORNER) + arrival_lines(args)) + "\n")
    run_timer(args, script, os.path.join(args.out, "arrival_ss.log"))
    arrivals = read_arrivals(os.path.join(args.out, "arrivals_ss.txt"))

    report = []
    figures = {"corner": corner, "slow_corner": SLOW_CORNER, "period_ns": args.period_ns,
               "inputs": {name: os.path.abspath(path) for name, path in
                          [("netlist", args.netlist), ("def", args.def_file), ("spef", args.spef),
                           ("full_saif", args.full_saif), ("idle_saif", args.idle_saif), ("sim_log", args.sim_log)]},
               "windows": {}}

    # BREAKDOWN BY WINDOW
    limits = tomllib.load(open(args.limits, "rb"))
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    fixed_macro = sum(macro_mw.get(netlist.master[name], 0.0) for name in macros)
    order = ["clock tree, above gates", "clock tree, behind gates", "clock gates, root", "clock gates, leaf",
             "clock gates, macro", "flip-flops, gated", "flip-flops, free clock", "data path logic", "hold buffers",
             "repair buffers", "physical cells"]
    for window in saif_files:
        power = read_instance_power(os.path.join(args.out, window + "_instances.txt"))
        unknown = sorted(set(power) - set(netlist.pins))
        if unknown:
            raise CheckError(f"{len(unknown)} instances of the power report are not in {args.netlist}, e.g. {unknown[0]}")
        lines, units, groups, above = {}, {}, collections.defaultdict(dict), {}
        for name, values in power.items():
            kind = line[name]
            add(lines, kind, values)
            if kind not in ("macros", "physical cells"):
                unit = unit_of(name)
                add(units, f"top level, {kind}" if unit == "top level" else unit, values)
            if kind.startswith(("flip-flops", "clock gates", "clock tree, behind")):
                add(groups[kind], group[name], values)
            if kind == "clock tree, above gates":
                below = sinks_below(netlist, line, name)
                feeds = " and ".join(sorted(below)) or "nothing"
                add(above, f"{group[name]} to {feeds}", values)
        standard, _ = standard_cell_power(os.path.join(args.out, window + "_power.json"))
        summed = sum(row[4] for kind, row in lines.items() if kind != "macros")
        if abs(summed - standard) > max(0.005 * standard, 1e-3):
            raise CheckError(f"{window}: instances sum to {summed:.4f} mW, the power report to {standard:.4f} mW")
        leakage = sum(row[3] for row in lines.values())

        report += [f"{window.upper()} WINDOW ({durations[window] / 1000.0:.1f} ns, {corner}, "
                   f"{100 * annotated[window]:.1f}% of pins annotated), mW", ""]
        report += table("By cause", [(kind, lines[kind]) for kind in order if kind in lines])
        report += [f"  {'standard cells':58} {sum(lines[k][0] for k in lines if k != 'macros'):7d} "
                   f"{'':>9} {'':>9} {'':>9} {standard:9.4f}", ""]
        report += table("Macros", [("activity and leakage", lines["macros"])])
        report += [f"  {'fixed sign-off addition (macro_mw)':58} {len(macros):7d} {'':>9} {'':>9} {'':>9} {fixed_macro:9.4f}",
                   f"  {'leakage, standard cells and macros':58} {'':>7} {'':>9} {'':>9} {leakage:9.4f}", ""]
        report += table("Clock tree above the gates, by source and load",
                        sorted(above.items(), key=lambda item: -item[1][4]))
        report += [""]
        for kind in ("clock gates, root", "clock gates, leaf", "clock gates, macro", "clock tree, behind gates",
                     "flip-flops, free clock", "flip-flops, gated"):
            rows = sorted(groups[kind].items(), key=lambda item: -item[1][4])
            report += table(f"{kind[0].upper() + kind[1:]}, by group", rows, key_width=72) + [""]
        report += table("By unit (standard cells)", sorted(units.items(), key=lambda item: -item[1][4])) + [""]

        def rounded(rows):
            return {key: {"count": row[0], "internal_mw": row[1], "switching_mw": row[2], "leakage_mw": row[3],
                          "total_mw": row[4]} for key, row in rows.items()}

        figures["windows"][window] = {
            "duration_ns": durations[window] / 1000.0, "annotated_pct": 100 * annotated[window],
            "standard_cell_mw": standard, "leakage_mw": leakage, "macro_fixed_mw": fixed_macro,
            "lines": rounded(lines), "units": rounded(units), "above_gates": rounded(above),
            "groups": {kind: rounded(rows) for kind, rows in groups.items()}}
    full_standard = figures["windows"]["full"]["standard_cell_mw"]
    idle_standard = figures["windows"]["idle"]["standard_cell_mw"]
    figures["idle_ratio_pct"] = 100 * idle_standard / full_standard
    report += [f"Idle against full load: {idle_standard:.4f} / {full_standard:.4f} mW = {figures['idle_ratio_pct']:.2f} %", ""]

    # MACRO CLOCK PULSES
    period_ps = args.period_ns * 1000.0
    report += ["Macro clocks in the full window",
               f"  {'macro':52} {'wclk':>7} {'writes':>7} {'rclk':>7} {'reads':>7}"]
    figures["macros"] = {}
    for name in macros:
        pins = saif["full"].get(name)
        if not pins or not all(pin in pins for pin in ("wclk", "rclk", "wen_in", "ren_in")):
            raise CheckError(f"{args.full_saif} has no clock or enable activity for {name}")
        entry = {"write_pulses": pins["wclk"][3] // 2, "write_enable_cycles": round(pins["wen_in"][1] / period_ps),
                 "read_pulses": pins["rclk"][3] // 2, "read_enable_cycles": round(pins["ren_in"][1] / period_ps)}
        figures["macros"][name] = entry
        report.append(f"  {name:52} {entry['write_pulses']:7d} {entry['write_enable_cycles']:7d} "
                      f"{entry['read_pulses']:7d} {entry['read_enable_cycles']:7d}")
    report += ["  (writes and reads: cycles with wen_in or ren_in high)", ""]

    # HOLD BUFFERS
    causes, by_clock, by_unit, by_path = hold_causes(netlist, source, gate_kind)
    figures["hold_buffers"] = {"by_cause": dict(causes), "by_clock": dict(by_clock), "by_unit": dict(by_unit),
                               "by_launch_and_capture": dict(by_path)}
    for title, counts in (("Hold buffers by endpoint pin", causes), ("Hold buffers by endpoint clock", by_clock),
                          ("Hold buffers by endpoint unit", by_unit),
                          ("Hold buffers by launching and capturing clock (first 40)", by_path)):
        report += [title] + [f"  {key:110} {count:6d}" for key, count in counts.most_common(40)] + [""]

    # INSERTION BY GROUP
    sinks = collections.defaultdict(list)
    everything = []
    for pin, arrival in arrivals.items():
        cell, pin_name = pin.rsplit("/", 1)
        if cell not in netlist.pins:
            raise CheckError(f"clock pin {pin} is not in {args.netlist}")
        kind = netlist.kind(cell)
        if kind == "gate":
            key = f"clock gate pins, {gate_kind[cell]}"
        elif kind == "macro":
            key = f"macro {pin_name}"
        else:
            origin = source[cell]
            if origin.startswith("gate "):
                gate = origin[5:]
                key = f"{gate_kind[gate]} gates, {unit_of(gate) if gate_kind[gate] == 'root' else generic(unit_of(gate))}"
            else:
                key = "free clock " + origin.split()[-1]
        port = clock_port(source, cell, pin_name if kind == "macro" else None)
        if port != "clk":
            key += f" ({port})"
        sinks[key].append(arrival)
        if kind != "gate" and port == "clk":
            everything.append(arrival)
    sinks["all clk register and macro clock pins"] = everything
    figures["insertion_ss"] = {key: {"late": stats([late for late, _ in values]),
                                     "early": stats([early for _, early in values])} for key, values in sinks.items()}
    report += [f"Clock arrival at {SLOW_CORNER} with the SDC's derates (late 1.05, early 0.95), ps",
               f"  {'group':52} {'pins':>6} {'late':>7} {'min':>7} {'max':>7} {'early':>7} {'min':>7} {'max':>7}"]
    for key in sorted(figures["insertion_ss"]):
        late, early = figures["insertion_ss"][key]["late"], figures["insertion_ss"][key]["early"]
        report.append(f"  {key:52} {late['pins']:6d} {late['mean_ps']:7.1f} {late['min_ps']:7.1f} {late['max_ps']:7.1f}"
                      f" {early['mean_ps']:7.1f} {early['min_ps']:7.1f} {early['max_ps']:7.1f}")
    if args.signoff_report:
        signoff_figures = json.load(open(args.signoff_report)).get("figures", {})
        mean = signoff_figures.get("clock_arrival_clk_func_SS_ns")
        if mean is None:
            raise CheckError(f"{args.signoff_report} has no clock_arrival_clk_func_SS_ns")
        figures["signoff_clock_arrival_clk_func_SS_ps"] = mean * 1000.0
        report.append(f"  sign-off's mean at {SLOW_CORNER} (clock_arrival_clk_func_SS_ns): {mean * 1000.0:.1f}")
    report.append("")

    with open(os.path.join(args.out, "breakdown.txt"), "w") as text:
        text.write("\n".join(report))
    with open(os.path.join(args.out, "breakdown.json"), "w") as data:
        json.dump(figures, data, indent=1, sort_keys=True)
    print("\n".join(report))


if __name__ == "__main__":
    sys.exit(main())
