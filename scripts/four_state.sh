#!/bin/bash
set -uo pipefail

out=${CHECK_OUT:-build/checks}/four_state
top=four_state_tb
bench=${BENCH_DIR:-tb}/$top.sv
kit_cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
time_limit=900

fail() {
    echo "four-state: $*"
    echo "FAIL"
    exit 1
}

# INPUTS
[ $# -gt 0 ] || fail "no RTL files given"
[ -n "${SIM_RUN:-}" ] || fail "SIM_RUN is not set"
for file in "$@" models/fakeregfile_128x64.v models/fakeregfile_64x64.v "$bench" "$kit_cells"; do
    [ -f "$file" ] || fail "missing $file"
done

# FILE LIST
# The kit's model stands in for the clock gate cell that the clock_gate wrapper instantiates.
# SIM_RUN holds @TOP@ and @FILES@ in place of the bench and the file list.
mkdir -p $out
rm -f $out/sim.log
printf '%s\n' "$@" models/fakeregfile_128x64.v models/fakeregfile_64x64.v "$kit_cells" "$bench" \
    > $out/files.f
command=${SIM_RUN//@TOP@/$top}
command=${command//@FILES@/$out/files.f}

# SIMULATION
timeout $time_limit $command > $out/sim.log 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation stopped after $time_limit s, see $out/sim.log"

# RESULTS
figure() {
    awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value != "") print value }' $out/sim.log
}

verdict=PASS
for name in checked_cycles register_cycles unknowns atb_beats register_accesses flushes errors; do
    value=$(figure four_state_$name)
    if [ -z "$value" ]; then
        echo "four-state: the simulation printed no figure four_state_$name"
        verdict=FAIL
        continue
    fi
    echo "FIGURE four_state_$name $value"
    declare "$name=$value"
done

if [ $verdict = PASS ]; then
    [ "$unknowns" -eq 0 ] || { echo "four-state: $unknowns unknown control outputs"; verdict=FAIL; }
    [ "$errors" -eq 0 ] || { echo "four-state: the bench reported $errors errors"; verdict=FAIL; }
    # The sequence must really have run: traffic reached ATB, every register access finished
    # and both flushes completed.
    [ "$atb_beats" -gt 0 ] || { echo "four-state: no ATB beat was taken"; verdict=FAIL; }
    [ "$register_accesses" -ge 25 ] || { echo "four-state: only $register_accesses register accesses"; verdict=FAIL; }
    [ "$flushes" -ge 2 ] || { echo "four-state: $flushes flushes completed, expected 2"; verdict=FAIL; }
    [ "$checked_cycles" -gt 1000 ] || { echo "four-state: only $checked_cycles cycles checked"; verdict=FAIL; }
fi
grep -q "^FOUR-STATE PASS" $out/sim.log || { echo "four-state: the bench did not finish with a pass"; verdict=FAIL; }
[ $status -eq 0 ] || { echo "four-state: the simulator exited with $status"; verdict=FAIL; }

if [ $verdict = FAIL ]; then
    grep -m 10 -i "error\|fatal" $out/sim.log | sed 's/^/    /'
    echo "    log: $out/sim.log"
fi
echo $verdict
[ $verdict = PASS ]
