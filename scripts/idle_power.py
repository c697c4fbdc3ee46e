#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

from scan_shift import MACRO_MODELS, CheckError, write_cell_models

TOP = "binnacle_dtu"
BENCH_TOP = "binnacle_dtu_tb"
WRAPPER = "power_activity"
WORKLOAD = "+test=workload"
MIN_ANNOTATED = 0.95
SIM_TIME_LIMIT_S = 3 * 3600
POWER_TIME_LIMIT_S = 3600
WINDOWS = [("full", "workload_start_ns", "workload_end_ns"), ("idle", "idle_start_ns", "idle_end_ns")]


# NETLIST CONNECTIVITY
def read_connections(path):
    """Returns, for each instance, its pins and the net bit on each, and the top's port bits."""
    text = open(path).read()
    start = re.search(rf"^module {TOP}\s*\(", text, re.M)
    if not start:
        raise CheckError(f"{path} has no module {TOP}")
    body = text[start.end():text.find("endmodule", start.end())]

    ports = []
    for width, names in re.findall(r"^\s*(?:input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)

    instances = []
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    for cell, name, pins in statement.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        bits = []
        for pin, net in connection.findall(pins):
            if net.startswith("{"):
                parts = [part.strip() for part in net[1:-1].split(",")]
                for index, part in enumerate(parts):
                    bits.append((f"{pin}[{len(parts) - 1 - index}]", part))
            elif net:
                bits.append((pin, net))
        instances.append((name.lstrip("\\"), bits))
    return ports, instances


def net_key(net):
    return net.strip().lstrip("\\")


# ACTIVITY
class Activity:
    """Time at 0, 1 and X and the toggle count of every net bit in each window, from a VCD.
    Changes are applied once per time step, so zero-width glitches between delta cycles are
    not counted. Running totals are taken at each window edge and subtracted."""

    def __init__(self, windows):
        self.windows = windows
        self.bits = {}
        self.value = []
        self.since = []
        self.totals = {"0": [], "1": [], "x": []}
        self.toggles = []
        self.snapshots = {}

    def add_bit(self, name):
        if name in self.bits:
            return self.bits[name]
        self.bits[name] = len(self.value)
        self.value.append("x")
        self.since.append(0)
        for totals in self.totals.values():
            totals.append(0)
        self.toggles.append(0)
        return self.bits[name]

    def snapshot(self, time):
        taken = {}
        for state, totals in self.totals.items():
            taken[state] = [total + (time - since if value == state else 0)
                            for total, since, value in zip(totals, self.since, self.value)]
        taken["toggles"] = list(self.toggles)
        self.snapshots[time] = taken

    def apply(self, pending, time):
        value, since, toggles, totals = self.value, self.since, self.toggles, self.totals
        for indices, new in pending:
            for index, bit in zip(indices, new):
                old = value[index]
                if bit == old:
                    continue
                totals[old][index] += time - since[index]
                since[index] = time
                if old != "x" and bit != "x":
                    toggles[index] += 1
                value[index] = bit

    def read_vcd(self, path):
        codes = {}
        edges = sorted({edge for window in self.windows for edge in window})
        with open(path) as vcd:
            for line in vcd:
                if line.startswith("$enddefinitions"):
                    break
                words = line.split()
                if not words or words[0] != "$var":
                    continue
                width, code, name = int(words[2]), words[3], words[4]
                if width == 1:
                    bit_names = [name + words[5] if len(words) > 6 and words[5].startswith("[") else name]
                else:
                    high, low = (int(bound) for bound in words[5][1:-1].split(":"))
                    step = -1 if high >= low else 1
                    bit_names = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                indices = tuple(self.add_bit(net_key(bit_name)) for bit_name in bit_names)
                codes[code] = codes.get(code, ()) + (indices,)

            pending = {}
            last_time = 0
            for line in vcd:
                first = line[:1]
                if first == "#":
                    time = int(line[1:])
                    while edges and edges[0] < last_time:
                        self.snapshot(edges.pop(0))
                    self.apply(self.expand(codes, pending), last_time)
                    pending.clear()
                    last_time = time
                elif first in ("0", "1", "x", "z", "X", "Z"):
                    pending[line[1:].strip()] = first
                elif first in ("b", "B"):
                    bits, code = line[1:].split()
                    pending[code] = bits
            while edges and edges[0] < last_time:
                self.snapshot(edges.pop(0))
            self.apply(self.expand(codes, pending), last_time)
            for edge in edges:
                if edge <= last_time:
                    self.snapshot(edge)
        return last_time

    @staticmethod
    def expand(codes, pending):
        changes = []
        for code, bits in pending.items():
            bits = bits.lower().replace("z", "x")
            for indices in codes.get(code, ()):
                width = len(indices)
                if len(bits) < width:
                    bits = (bits[0] if bits[0] == "x" else "0") * (width - len(bits)) + bits
                changes.append((indices, bits[-width:]))
        return changes

    def window(self, window, index):
        start, end = (self.snapshots[edge] for edge in self.windows[window])
        return ((end["0"][index] - start["0"][index]), (end["1"][index] - start["1"][index]),
                (end["x"][index] - start["x"][index]), (end["toggles"][index] - start["toggles"][index]))


def saif_name(name):
    return name.replace("[", r"\[").replace("]", r"\]")


def saif_entry(activity, window, index, pin):
    low, high, unknown, toggles = activity.window(window, index)
    return f"      ({saif_name(pin)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}) (IG 0))\n"


def write_saif(path, activity, window, ports, instances):
    start, end = activity.windows[window]
    written = 0
    with open(path, "w") as saif:
        saif.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                   f"(TIMESCALE 1 ps)\n(DURATION {end - start})\n(INSTANCE dut\n  (NET\n")
        for port in ports:
            index = activity.bits.get(port)
            if index is not None:
                saif.write(saif_entry(activity, window, index, port))
                written += 1
        saif.write("  )\n")
        for name, pins in instances:
            entries = []
            for pin, net in pins:
                index = activity.bits.get(net_key(net))
                if index is not None:
                    entries.append(saif_entry(activity, window, index, pin))
            if entries:
                saif.write(f"  (INSTANCE {saif_name(name)}\n    (NET\n{''.join(entries)}    )\n  )\n")
                written += len(entries)
        saif.write(")\n)\n")
    return written


# POWER
def power_script(args, folder, window, saif_path):
    spef = os.path.join(folder, f"{TOP}.spef")
    lines = ["source flow/settings.tcl", "",
             "# LIBRARIES AND LAYOUT",
             "# Power is taken at the typical corner, as sign-off takes it.",
             "foreach lib [corner_libs TT] {", "  read_liberty $lib", "}",
             "read_lef $tech_lef", "foreach lef [concat $cell_lefs $macro_lefs] {", "  read_lef $lef", "}",
             f"read_def {args.def_file}", "",
             "# CONSTRAINTS", "set ::clock_tree_built 1"]
    if args.period_ns is not None:
        lines += [f"set clk_period {args.period_ns * 1000.0:.1f}"]
    lines += [f"read_sdc {args.sdc}",
              "set_propagated_clock [all_clocks]", "",
              "# PARASITICS"]
    # The first window extracts the wires, and the second reads them back.
    if os.path.exists(spef):
        lines += [f"read_spef {spef}"]
    else:
        lines += ["extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules",
                  f"write_spef {spef}", f"read_spef {spef}"]
    lines += ["", f"# {window.upper()} WINDOW",
              f"read_saif -scope dut {saif_path}",
              f'puts "WINDOW {window}"',
              "report_activity_annotation",
              f"report_power -digits 6 -format json > {os.path.join(folder, window + '_power.json')}",
              "report_power"]
    script = os.path.join(folder, f"power_{window}.tcl")
    with open(script, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")
    return script


def standard_cell_power(path):
    groups = json.load(open(path))
    for group in ("Total", "Macro", "Pad", "Sequential", "Combinational", "Clock"):
        if group not in groups or "total" not in groups[group]:
            raise CheckError(f"{path} has no {group} power")
    total = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    return total * 1e3, {group: groups[group]["total"] * 1e3 for group in ("Sequential", "Combinational", "Clock")}


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power of the final netlist.")
    parser.add_argument("--netlist", default="build/layout/binnacle_dtu.v")
    parser.add_argument("--def", dest="def_file", default="build/layout/binnacle_dtu.def")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", default="build/checks/idle_power")
    parser.add_argument("--timer", default="openroad", help="the program that runs the power analysis")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period-ns", type=float, help="core clock period of the workload, if not the SDC's default")
    parser.add_argument("--limit-pct", type=float, default=15.0, help="idle power limit, percent of full load")
    parser.add_argument("bench", nargs="+", help="the bench's files, in compile order")
    args = parser.parse_args()

    try:
        verdict = run(args)
    except CheckError as error:
        print(f"idle-power: {error}")
        verdict = False
    print("PASS" if verdict else "FAIL")
    return 0 if verdict else 1


def run(args):
    simulator = os.environ.get("SIM_RUN", "")
    if not simulator:
        raise CheckError("SIM_RUN is not set")
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    for path in [args.netlist, args.def_file, args.sdc] + args.bench + MACRO_MODELS:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    os.makedirs(args.out, exist_ok=True)

    # WORKLOAD ON THE NETLIST
    kit_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    cell_files, _ = write_cell_models(args.out, kit_folder)
    vcd_path = os.path.join(args.out, "activity.vcd")
    wrapper = os.path.join(args.out, f"{WRAPPER}.sv")
    with open(wrapper, "w") as text:
        text.write(f"`timescale 1ns/1ps\nmodule {WRAPPER};\n  {BENCH_TOP} bench ();\n  initial begin\n"
                   f'    $dumpfile("{vcd_path}");\n    $dumpvars(1, bench.dut);\n  end\nendmodule\n')
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as files:
        files.write("\n".join(cell_files + MACRO_MODELS + [args.netlist] + args.bench + [wrapper]) + "\n")
    command = simulator.replace("@TOP@", WRAPPER).replace("@FILES@", file_list) + " " + WORKLOAD
    if args.period_ns is not None:
        command += f" +period_ns={args.period_ns}"
    log_path = os.path.join(args.out, "sim.log")
    if os.path.exists(vcd_path):
        os.remove(vcd_path)
    print(f"idle-power: workload on {args.netlist}")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIME_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation stopped after {SIM_TIME_LIMIT_S} s, see {log_path}")
    log = open(log_path).read()
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", log, re.M))
    lines = [line for line in log.splitlines() if line.strip()]
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in log:
        raise CheckError(f"the workload did not pass on the netlist (exit {status}), see {log_path}")

    windows = []
    for name, start, end in WINDOWS:
        if start not in figures or end not in figures:
            raise CheckError(f"the workload printed no {start} or {end}")
        windows.append((round(float(figures[start]) * 1000), round(float(figures[end]) * 1000)))
        if windows[-1][1] <= windows[-1][0]:
            raise CheckError(f"the {name} window is empty")
        print(f"FIGURE {name}_window_ns {float(figures[end]) - float(figures[start]):.1f}")

    # ACTIVITY
    if not os.path.isfile(vcd_path):
        raise CheckError(f"the simulation wrote no {vcd_path}")
    activity = Activity(windows)
    last_time = activity.read_vcd(vcd_path)
    if last_time < windows[-1][1]:
        raise CheckError(f"the VCD ends at {last_time} ps, before the idle window ends")
    ports, instances = read_connections(args.netlist)
    saif_files = {}
    for window, (name, _, _) in enumerate(WINDOWS):
        saif_files[name] = os.path.join(args.out, f"{name}.saif")
        written = write_saif(saif_files[name], activity, window, ports, instances)
        if written == 0:
            raise CheckError(f"no net of {args.netlist} is in the VCD")

    # POWER
    # Each window has a session of its own, because a second SAIF read in one session keeps the
    # first one's activity on every pin that it does not list.
    power_log = os.path.join(args.out, "power.log")
    spef = os.path.join(args.out, f"{TOP}.spef")
    for path in [spef] + [os.path.join(args.out, name + "_power.json") for name in saif_files]:
        if os.path.exists(path):
            os.remove(path)
    text = ""
    for name, saif_path in saif_files.items():
        script = power_script(args, args.out, name, saif_path)
        window_log = os.path.join(args.out, f"power_{name}.log")
        try:
            with open(window_log, "w") as log:
                status = subprocess.run([args.timer, "-exit", "-no_splash", "-threads", str(args.threads), script],
                                        stdout=log, stderr=subprocess.STDOUT, timeout=POWER_TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"power analysis stopped after {POWER_TIME_LIMIT_S} s, see {window_log}")
        window_text = open(window_log).read()
        if status != 0 or re.search(r"^\[ERROR|^Error", window_text, re.M):
            raise CheckError(f"power analysis failed (exit {status}), see {window_log}")
        text += window_text
    with open(power_log, "w") as log:
        log.write(text)

    # Every window must have annotated nearly every pin from the simulation, or its figure
    # rests on the analyzer's default activity.
    sections = text.split("WINDOW ")[1:]
    if len(sections) != len(saif_files):
        raise CheckError(f"power analysis reported {len(sections)} of {len(saif_files)} windows")
    results = {}
    for section in sections:
        name = section.split()[0]
        annotated = re.search(r"^saif\s+(\d+)", section, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", section, re.M)
        if not annotated or not unannotated:
            raise CheckError(f"no activity annotation report for the {name} window")
        share = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
        print(f"FIGURE {name}_annotated_pct {100 * share:.1f}")
        if share < MIN_ANNOTATED:
            raise CheckError(f"only {100 * share:.1f}% of pins annotated in the {name} window")
        results[name] = standard_cell_power(os.path.join(args.out, name + "_power.json"))

    for name, (total, groups) in results.items():
        for group, value in groups.items():
            print(f"FIGURE {name}_{group.lower()}_mw {value:.4f}")
        print(f"FIGURE {name}_stdcell_mw {total:.4f}")
    full, idle = results["full"][0], results["idle"][0]
    if full <= 0:
        raise CheckError("full-load power is not positive")
    ratio = idle / full
    print(f"FIGURE idle_ratio_pct {100 * ratio:.2f}")
    limit = args.limit_pct / 100.0
    print(f"idle-power: idle is {100 * ratio:.2f}% of full load, limit {args.limit_pct:g}%")
    if ratio > limit:
        print("idle-power: idle power over the limit")
    return ratio <= limit


if __name__ == "__main__":
    sys.exit(main())
