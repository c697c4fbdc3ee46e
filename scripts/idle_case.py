#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

from idle_power import Activity, power_script, read_connections, standard_cell_power, write_saif
from scan_shift import MACRO_MODELS, CheckError, write_cell_models

TOP = "binnacle_dtu"
WORKLOAD_TOP = "binnacle_dtu_tb"
CASE_TOP = "idle_case_tb"
WRAPPER = "case_activity"
SIM_TIME_LIMIT_S = 3 * 3600
POWER_TIME_LIMIT_S = 3600
MIN_ANNOTATED = 0.95

# The gates that the parked window must keep closed: the 16 slot-state groups of each window.
# The window gates stay open there, because their enable counts the marks, and are only reported.
CASE_GATE = re.compile(r"^g_window\[[01]\]\.u_window\.u_slots\.g_bank\[[01]\]\.g_group\[[0-7]\]\.u_gate\.u_cell$")
CASE_GATE_COUNT = 32
WINDOW_GATE = re.compile(r"^g_window\[[01]\]\.u_window\.u_window_gate\.u_cell$")
WINDOW_GATE_COUNT = 2


# SIMULATION
def simulate(args, name, files, bench_top, plusargs, windows):
    """Runs one bench on the netlist and returns its figures and the path of its activity dump."""
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    vcd_path = os.path.join(folder, "activity.vcd")
    wrapper = os.path.join(folder, f"{WRAPPER}.sv")
    with open(wrapper, "w") as text:
        text.write(f"`timescale 1ns/1ps\nmodule {WRAPPER};\n  {bench_top} bench ();\n  initial begin\n"
                   f'    $dumpfile("{vcd_path}");\n    $dumpvars(1, bench.dut);\n  end\nendmodule\n')
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files + [wrapper]) + "\n")
    command = args.simulator.replace("@TOP@", WRAPPER).replace("@FILES@", file_list) + " " + plusargs
    if args.period_ns is not None:
        command += f" +period_ns={args.period_ns}"
    log_path = os.path.join(folder, "sim.log")
    if os.path.exists(vcd_path):
        os.remove(vcd_path)
    print(f"idle-case: {name} run on {args.netlist}")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIME_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {name} run stopped after {SIM_TIME_LIMIT_S} s, see {log_path}")
    log = open(log_path).read()
    lines = [line for line in log.splitlines() if line.strip()]
    if status != 0 or not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in log:
        raise CheckError(f"the {name} run did not pass on the netlist (exit {status}), see {log_path}")
    if not os.path.isfile(vcd_path):
        raise CheckError(f"the {name} run wrote no {vcd_path}")

    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", log, re.M))
    edges = []
    for window, start, end in windows:
        if start not in figures or end not in figures:
            raise CheckError(f"the {name} run printed no {start} or {end}")
        edges.append((round(float(figures[start]) * 1000), round(float(figures[end]) * 1000)))
        if edges[-1][1] <= edges[-1][0]:
            raise CheckError(f"the {window} window is empty")
        print(f"FIGURE {window}_window_ns {float(figures[end]) - float(figures[start]):.1f}")
    activity = Activity(edges)
    last_time = activity.read_vcd(vcd_path)
    if last_time < edges[-1][1]:
        raise CheckError(f"the {name} dump ends at {last_time} ps, before its last window ends")
    return activity


def gates_open(case, outputs):
    """The gates whose clock output toggles or is unknown in the parked window."""
    opened = []
    for name, net in sorted(outputs.items()):
        index = case.bits.get(net)
        if index is None:
            raise CheckError(f"the output {net} of {name} is not in the dump")
        _, _, unknown, toggles = case.window(0, index)
        if toggles > 0 or unknown > 0:
            opened.append((name, toggles, unknown))
    return opened


# POWER
def netlist_power_script(args, window, saif_path):
    """Power of a netlist without a layout: the kit's typical cells and no wires."""
    lines = ["source flow/settings.tcl", "",
             "# LIBRARIES AND NETLIST",
             "foreach lib [corner_libs TT] {", "  read_liberty $lib", "}",
             f"read_verilog {args.netlist}", f"link_design {TOP}", "",
             "# CONSTRAINTS"]
    if args.period_ns is not None:
        lines += [f"set clk_period {args.period_ns * 1000.0:.1f}"]
    lines += [f"read_sdc {args.sdc}", "",
              f"# {window.upper()} WINDOW",
              f"read_saif -scope dut {saif_path}",
              f'puts "WINDOW {window}"',
              "report_activity_annotation",
              f"report_power -digits 6 -format json > {os.path.join(args.out, window + '_power.json')}",
              "report_power"]
    script = os.path.join(args.out, f"power_{window}.tcl")
    with open(script, "w") as tcl:
        tcl.write("\n".join(lines) + "\n")
    return script


def window_power(args, window, saif_path):
    if args.def_file:
        script = power_script(args, args.out, window, saif_path)
    else:
        script = netlist_power_script(args, window, saif_path)
    log_path = os.path.join(args.out, f"power_{window}.log")
    json_path = os.path.join(args.out, f"{window}_power.json")
    if os.path.exists(json_path):
        os.remove(json_path)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run([args.timer, "-exit", "-no_splash", "-threads", str(args.threads), script],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=POWER_TIME_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"power analysis stopped after {POWER_TIME_LIMIT_S} s, see {log_path}")
    text = open(log_path).read()
    if status != 0 or re.search(r"^\[ERROR|^Error", text, re.M):
        raise CheckError(f"power analysis failed (exit {status}), see {log_path}")

    # Nearly every pin must take its activity from the simulation, or the figure rests on defaults.
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"no activity annotation report for the {window} window, see {log_path}")
    share = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    print(f"FIGURE {window}_annotated_pct {100 * share:.1f}")
    if share < MIN_ANNOTATED:
        raise CheckError(f"only {100 * share:.1f}% of pins annotated in the {window} window")
    return standard_cell_power(json_path)


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Clock gates and power of a parked window on a flat netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", help="the netlist's layout; without it, power has no wires")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", default="build/checks/idle_case")
    parser.add_argument("--timer", default="openroad", help="the program that runs the power analysis")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period-ns", type=float, help="core clock period, if not the SDC's default")
    parser.add_argument("--case-bench", required=True, help="the bench that parks the windows")
    parser.add_argument("--window-gates", type=int, default=WINDOW_GATE_COUNT,
                        help="window gates in the netlist (none before revision 4)")
    parser.add_argument("--limit-pct", type=float, help="parked power at most this share of full load")
    parser.add_argument("bench", nargs="+", help="the main bench's files, in compile order, for the workload")
    args = parser.parse_args()

    try:
        verdict = run(args)
    except CheckError as error:
        print(f"idle-case: {error}")
        verdict = False
    print("PASS" if verdict else "FAIL")
    return 0 if verdict else 1


def run(args):
    args.simulator = os.environ.get("SIM_RUN", "")
    if not args.simulator:
        raise CheckError("SIM_RUN is not set")
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    inputs = [args.netlist, args.sdc, args.case_bench] + args.bench + MACRO_MODELS
    if args.def_file:
        inputs.append(args.def_file)
    for path in inputs:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    os.makedirs(args.out, exist_ok=True)

    # GATES OF THE CASE
    ports, instances = read_connections(args.netlist)
    clock_outputs = {}
    window_outputs = {}
    for name, pins in instances:
        if CASE_GATE.match(name) or WINDOW_GATE.match(name):
            nets = [net for pin, net in pins if pin == "GCLK"]
            if len(nets) != 1:
                raise CheckError(f"{name} has no single GCLK connection")
            outputs = clock_outputs if CASE_GATE.match(name) else window_outputs
            outputs[name] = nets[0].strip().lstrip("\\")
    if len(clock_outputs) != CASE_GATE_COUNT:
        raise CheckError(f"{args.netlist} has {len(clock_outputs)} slot-state gates, expected {CASE_GATE_COUNT}")
    if len(window_outputs) != args.window_gates:
        raise CheckError(f"{args.netlist} has {len(window_outputs)} window gates, expected {args.window_gates}")

    # RUNS ON THE NETLIST
    # The workload gives the idle figure of the idle-power check, and the case bench the parked one.
    kit_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    cell_files, _ = write_cell_models(args.out, kit_folder)
    design_files = cell_files + MACRO_MODELS + [args.netlist]
    workload = simulate(args, "workload", design_files + args.bench, WORKLOAD_TOP, "+test=workload",
                        [("full", "workload_start_ns", "workload_end_ns"), ("idle", "idle_start_ns", "idle_end_ns")])
    case = simulate(args, "parked", design_files + [args.case_bench], CASE_TOP, "",
                    [("parked", "parked_start_ns", "parked_end_ns")])

    # GATE ACTIVITY IN THE PARKED WINDOW
    clock_index = case.bits.get("clk")
    if clock_index is None or case.window(0, clock_index)[3] == 0:
        raise CheckError("clk does not toggle in the parked window")
    opened = gates_open(case, clock_outputs)
    print(f"FIGURE parked_gates_checked {len(clock_outputs)}")
    print(f"FIGURE parked_gates_open {len(opened)}")
    for name, toggles, unknown in opened:
        print(f"idle-case: {name} open in the parked window ({toggles} toggles, {unknown} ps unknown)")
    window_opened = gates_open(case, window_outputs)
    print(f"FIGURE parked_window_gates_open {len(window_opened)}")
    for name, toggles, unknown in window_opened:
        print(f"idle-case: {name} open in the parked window ({toggles} toggles, {unknown} ps unknown), not judged")

    # POWER
    saif_files = {}
    for activity, window, name in [(workload, 0, "full"), (workload, 1, "idle"), (case, 0, "parked")]:
        saif_files[name] = os.path.join(args.out, f"{name}.saif")
        if write_saif(saif_files[name], activity, window, ports, instances) == 0:
            raise CheckError(f"no net of {args.netlist} is in the {name} dump")
    spef = os.path.join(args.out, f"{TOP}.spef")
    if os.path.exists(spef):
        os.remove(spef)
    results = {name: window_power(args, name, path) for name, path in saif_files.items()}
    for name, (total, groups) in results.items():
        for group, value in groups.items():
            print(f"FIGURE {name}_{group.lower()}_mw {value:.4f}")
        print(f"FIGURE {name}_stdcell_mw {total:.4f}")
    full, idle, parked = (results[name][0] for name in ("full", "idle", "parked"))
    if full <= 0:
        raise CheckError("full-load power is not positive")
    print(f"FIGURE idle_ratio_pct {100 * idle / full:.2f}")
    print(f"FIGURE parked_ratio_pct {100 * parked / full:.2f}")
    print(f"FIGURE parked_over_idle_mw {parked - idle:.4f}")
    wires = "with the layout's wires" if args.def_file else "without wires"
    print(f"idle-case: parked {parked:.3f} mW against idle {idle:.3f} mW and full load {full:.3f} mW, {wires}")

    verdict = True
    if opened:
        print(f"idle-case: {len(opened)} of {len(clock_outputs)} slot-state gates open in the parked window")
        verdict = False
    else:
        print(f"idle-case: all {len(clock_outputs)} slot-state gates closed in the parked window")
    if args.limit_pct is not None:
        share = 100 * parked / full
        if share > args.limit_pct:
            print(f"idle-case: parked power {share:.2f} % of full load, over the {args.limit_pct:g} % limit")
            verdict = False
        else:
            print(f"idle-case: parked power {share:.2f} % of full load, within the {args.limit_pct:g} % limit")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
