#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

TOP = "binnacle_dtu"
HARNESS = "scan_shift_harness"
CHAIN_COUNT = 8
EXTRA_BITS = 64
SHIFT_PERIOD_NS = 10.0
TIME_LIMIT_S = 3600

KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MACRO_MODELS = ["models/fakeregfile_128x64.v", "models/fakeregfile_64x64.v"]
VT_SUFFIXES = ["L", "SL"]
CLOCKS = ["clk", "reg_clk"]


class CheckError(Exception):
    pass


def read_chains(path):
    header = re.compile(r"chain (\d+) clock (\S+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] "
                        r"length (\d+) inverts (yes|no)$")
    chains = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = header.match(line)
            if match:
                index, clock, port_in, port_out, length, inverts = match.groups()
                if clock not in CLOCKS:
                    raise CheckError(f"{path}:{number}: unknown clock {clock}")
                if int(port_in) != int(port_out):
                    raise CheckError(f"{path}:{number}: chain runs from scan_in[{port_in}] to scan_out[{port_out}]")
                chains.append({"index": int(index), "clock": clock, "port": int(port_in),
                               "length": int(length), "invert": inverts == "yes", "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip())
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if len(chains) != CHAIN_COUNT:
        raise CheckError(f"{path} lists {len(chains)} chains, expected {CHAIN_COUNT}")
    if sorted(chain["port"] for chain in chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path} does not use every scan port once")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"chain {chain['index']} states length {chain['length']} "
                             f"but lists {len(chain['flops'])} flip-flops")
        if chain["length"] == 0:
            raise CheckError(f"chain {chain['index']} is empty")
    return chains


def read_netlist(path):
    """Returns the top's ports and the cell of every instance."""
    text = open(path).read()
    start = re.search(rf"^module {TOP}\s*\(", text, re.M)
    if not start:
        raise CheckError(f"{path} has no module {TOP}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s*(?:\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    instances = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", body, re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = cell
    return ports, instances


def write_cell_models(folder, kit_folder):
    """Copies the kit's models once for each threshold flavour. Flip-flop and latch outputs get
    10 ps, so that a flip-flop behind a longer run of zero-delay clock buffers cannot take the
    new value of the one before it."""
    files = []
    modules = set()
    for name in KIT_MODELS:
        source = os.path.join(kit_folder, name)
        if not os.path.isfile(source):
            raise CheckError(f"missing cell models {source}")
        text = open(source).read()
        text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
        for suffix in ["R"] + VT_SUFFIXES:
            flavour = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            path = os.path.join(folder, f"{suffix}_{name}")
            with open(path, "w") as copy:
                copy.write(flavour)
            files.append(path)
            modules.update(re.findall(r"^module\s+(\w+)", flavour, re.M))
    return files, modules


def bit_string(bits):
    return "".join(str(bit) for bit in reversed(bits))


def write_harness(path, ports, chains, patterns, cycles):
    connections = []
    for name, direction in ports.items():
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name in ("clk", "reg_clk", "scan_in"):
            value = name
        elif name in ("rst_n", "reg_rst_n", "scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{name} ({value})")
    widest = max(len(pattern) for pattern in patterns)
    pattern_list = ",\n    ".join(f"{widest}'b{bit_string(pattern + [0] * (widest - len(pattern)))}"
                                   for pattern in patterns)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join("1'b1" if chain["invert"] else "1'b0" for chain in chains)
    clocks = ", ".join(str(CLOCKS.index(chain["clock"])) for chain in chains)
    ports_used = ", ".join(str(chain["port"]) for chain in chains)
    half = SHIFT_PERIOD_NS / 2
    text = f"""`timescale 1ns/1ps
module {HARNESS};

  localparam int CHAINS = {len(chains)};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};
  localparam int CLOCK [CHAINS] = '{{{clocks}}};
  localparam int PORT [CHAINS] = '{{{ports_used}}};
  localparam int CYCLES [2] = '{{{cycles[0]}, {cycles[1]}}};
  localparam bit [{widest - 1}:0] PATTERN [CHAINS] = '{{
    {pattern_list}
  }};

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  {TOP} dut (
{(","+chr(10)).join(connections)}
  );

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Each clock shifts alone, so that a flip-flop on the other clock stops its chain.
  task automatic shift(input int clock);
    for (int cycle = 0; cycle < CYCLES[clock]; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CLOCK[chain] == clock) scan_in[PORT[chain]] = PATTERN[chain][cycle];
      end
      #{half};
      if (clock == 0) clk = 1'b1;
      else reg_clk = 1'b1;
      #{half};
      if (clock == 0) clk = 1'b0;
      else reg_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CLOCK[chain] == clock && cycle + 1 >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[PORT[chain]] !== (PATTERN[chain][cycle + 1 - LENGTH[chain]] ^ INVERT[chain])) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle + 1;
            mismatches[chain]++;
          end
        end
      end
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    #{SHIFT_PERIOD_NS};
    shift(0);
    shift(1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d compared %0d mismatches %0d first %0d", chain, compared[chain],
               mismatches[chain], first_mismatch[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""
    with open(path, "w") as harness:
        harness.write(text)


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", default="build/layout/binnacle_dtu.v")
    parser.add_argument("--chains", default="build/layout/scan_chains.txt")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        verdict = run(args)
    except CheckError as error:
        print(f"scan-shift: {error}")
        verdict = False
    print("PASS" if verdict else "FAIL")
    return 0 if verdict else 1


def run(args):
    simulator = os.environ.get("SIM_RUN", "")
    if not simulator:
        raise CheckError("SIM_RUN is not set")
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    for path in [args.netlist, args.chains] + MACRO_MODELS:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")

    # CHAINS AGAINST THE NETLIST
    chains = read_chains(args.chains)
    ports, instances = read_netlist(args.netlist)
    for name in ("clk", "reg_clk", "scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            raise CheckError(f"{args.netlist} has no port {name}")
    listed = {}
    for chain in chains:
        for flop in chain["flops"]:
            if flop in listed:
                raise CheckError(f"{flop} is in chains {listed[flop]} and {chain['index']}")
            listed[flop] = chain["index"]
            cell = instances.get(flop)
            if cell is None:
                raise CheckError(f"chain {chain['index']}: {flop} is not in {args.netlist}")
            if not cell.startswith("SDF"):
                raise CheckError(f"chain {chain['index']}: {flop} is a {cell}, not a scan flip-flop")
    unchained = sorted(name for name, cell in instances.items() if cell.startswith("SDF") and name not in listed)
    if unchained:
        raise CheckError(f"{len(unchained)} scan flip-flops are in no chain, such as {unchained[0]}")

    # MODELS
    os.makedirs(args.out, exist_ok=True)
    kit_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    cell_files, modules = write_cell_models(args.out, kit_folder)
    modules.update(re.findall(r"^module\s+(\w+)", "".join(open(path).read() for path in MACRO_MODELS), re.M))
    missing = sorted({cell for cell in instances.values()} - modules)
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:8])}")

    # HARNESS
    generator = random.Random(args.seed)
    cycles = [0, 0]
    for chain in chains:
        clock = CLOCKS.index(chain["clock"])
        cycles[clock] = max(cycles[clock], chain["length"] + EXTRA_BITS)
    patterns = []
    for chain in chains:
        count = cycles[CLOCKS.index(chain["clock"])]
        patterns.append([generator.randint(0, 1) for _ in range(count)])
    harness = os.path.join(args.out, f"{HARNESS}.sv")
    write_harness(harness, ports, chains, patterns, cycles)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as files:
        files.write("\n".join(cell_files + MACRO_MODELS + [args.netlist, harness]) + "\n")

    # SIMULATION
    command = simulator.replace("@TOP@", HARNESS).replace("@FILES@", file_list)
    log_path = os.path.join(args.out, "sim.log")
    print(f"scan-shift: {sum(chain['length'] for chain in chains)} flip-flops in {len(chains)} chains, "
          f"{cycles[0]} shifts on clk and {cycles[1]} on reg_clk")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIME_LIMIT_S).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation stopped after {TIME_LIMIT_S} s, see {log_path}")
    log = open(log_path).read()
    if status != 0:
        raise CheckError(f"the simulator exited with {status}, see {log_path}")
    if "SHIFT DONE" not in log:
        raise CheckError(f"the harness did not finish, see {log_path}")

    # RESULTS
    results = {int(index): (int(compared), int(mismatches), int(first))
               for index, compared, mismatches, first
               in re.findall(r"^CHAIN (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", log, re.M)}
    verdict = True
    total = 0
    for position, chain in enumerate(chains):
        if position not in results:
            raise CheckError(f"the harness gave no result for chain {chain['index']}")
        compared, mismatches, first = results[position]
        expected = cycles[CLOCKS.index(chain["clock"])] - chain["length"] + 1
        good = mismatches == 0 and compared == expected
        verdict &= good
        total += mismatches
        detail = f"first at shift {first}" if mismatches else f"{compared} bits compared"
        print(f"chain {chain['index']} ({chain['clock']}, {chain['length']} flip-flops, "
              f"{'inverting' if chain['invert'] else 'not inverting'}): {'PASS' if good else 'FAIL'}, "
              f"{mismatches} mismatches, {detail}")
        if not good:
            print(f"scan-shift: chain {chain['index']} does not give its pattern back")
    print(f"FIGURE scan_chains {len(chains)}")
    print(f"FIGURE scan_flip_flops {len(listed)}")
    print(f"FIGURE scan_longest_chain {max(chain['length'] for chain in chains)}")
    print(f"FIGURE scan_shift_mismatches {total}")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
