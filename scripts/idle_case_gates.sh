#!/bin/bash
set -uo pipefail

out=${CHECK_OUT:-build/checks}/idle_case_gates
top=idle_case_tb
kit_cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=${CLOCK_PERIOD_NS:-0.8889}
design=${DESIGN_JSON:-rev6/design.json}
time_limit=120

fail() {
    echo "idle-case-gates: $*"
    echo "FAIL"
    exit 1
}

# INPUTS
# The RTL comes from the design description, the gate checks and the directed bench from the
# revision that judges it, so that an older revision's RTL can be held to the newer rule.
[ -n "${SIM_BUILD:-}" ] || fail "SIM_BUILD is not set"
[ -n "${IDLE_CASE_CHECKS:-}" ] || fail "IDLE_CASE_CHECKS is not set"
[ -n "${IDLE_CASE_BENCH:-}" ] || fail "IDLE_CASE_BENCH is not set"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ ${#rtl[@]} -gt 0 ] || fail "$design lists no RTL"
read -r -a bench <<< "$IDLE_CASE_BENCH"
read -r -a extra_checkers <<< "${GATE_CHECKERS:-}"

for file in "${rtl[@]}" models/fakeregfile_128x64.v models/fakeregfile_64x64.v "$kit_cells" "$IDLE_CASE_CHECKS" \
    "${bench[@]}" "${extra_checkers[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done
grep -q "^module $top\b" "${bench[@]}" || fail "no module $top in $IDLE_CASE_BENCH"

# BUILD
rm -rf $out
mkdir -p $out
printf '%s\n' "${rtl[@]}" models/fakeregfile_128x64.v models/fakeregfile_64x64.v "$kit_cells" "$IDLE_CASE_CHECKS" \
    "${extra_checkers[@]}" "${bench[@]}" | awk '!seen[$0]++' > $out/files.f
command=${SIM_BUILD//@DIR@/$out/obj}
command=${command//@PROGRAM@/idle_case}
command=${command//@FILES@/$out/files.f}
command=${command//@TOP@/$top}
$command > $out/build.log 2>&1 || fail "the bench did not build, see $out/build.log"
[ -x $out/obj/idle_case ] || fail "no program in $out/obj, see $out/build.log"

# RUN
# The port monitor of the gate checks takes the unit as idle from the STATUS read on. Every
# slot-state gate that opens there is named once and counted, and the window gates are only
# counted, because their enable still counts the marks.
log=$out/run.log
timeout $time_limit $out/obj/idle_case +period_ns=$period_ns +windows_parked > $log 2>&1
status=$?
last=$(grep -v -e '^- ' -e '^FIGURE ' $log | tail -1)

figure() {
    awk -v name=$1 '$1 == "FIGURE" && $2 == name { value = $3 } END { print value }' $log
}
idle=$(figure gate_idle_cycles)
idle=${idle:-0}
window_open=$(figure gate_parked_window_gate_cycles)
slot_open=$(figure gate_parked_slot_gate_cycles)
echo "FIGURE idle_case_idle_cycles $idle"
[ -z "$window_open" ] || echo "FIGURE idle_case_window_gate_open_cycles $window_open"
[ -z "$slot_open" ] || echo "FIGURE idle_case_slot_gate_open_cycles $slot_open"

if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' $log; then
    grep 'while both windows were parked' $log
    grep -m 5 -E 'BENCH FAIL|%Error|Assertion failed' $log
    grep -qE 'opened while (the unit was idle|both windows were parked)' $log \
        && fail "a clock gate opened while both windows were parked, see $log"
    fail "the parked run failed (exit $status), see $log"
fi

# The parked window is 1,200 cycles, all of it idle at the ports.
[ "$idle" -ge 1200 ] || fail "only $idle idle cycles were checked"
[ -n "$window_open" ] && [ -n "$slot_open" ] || fail "the gate checks printed no parked figures, see $log"
echo "idle-case-gates: both windows parked for $idle idle cycles with all 32 slot-state gates closed"
echo "idle-case-gates: window gates open in $window_open of $((2 * idle)) gate cycles, not judged"
echo "PASS"
