#!/bin/bash
set -uo pipefail

out=${CHECK_OUT:-build/checks}/gate_checks
top=binnacle_dtu_tb
kit_cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=${CLOCK_PERIOD_NS:-0.9259}
design=${DESIGN_JSON:-design.json}
time_limit=120

fail() {
    echo "gate-checks: $*"
    echo "FAIL"
    exit 1
}

# INPUTS
[ -n "${SIM_BUILD:-}" ] || fail "SIM_BUILD is not set"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] && [ ${#runs[@]} -gt 0 ] || fail "$design lists no RTL, bench or runs"

# The checker comes from the revision's own bench folder, so that a patched copy can extend it.
if [ -z "${BENCH_DIR:-}" ]; then
    folders=$(printf '%s\n' "${bench[@]}" | xargs -n 1 dirname | sort -u)
    [ $(echo "$folders" | wc -l) -eq 1 ] || fail "the bench files of $design lie in more than one folder"
    BENCH_DIR=$folders
fi
checker=$BENCH_DIR/dtu_gate_checks.sv

# A revision may add checkers bound into its own RTL, which the sign-off bench cannot hold.
read -r -a extra_checkers <<< "${GATE_CHECKERS:-}"

for file in "${rtl[@]}" "${bench[@]}" models/fakeregfile_128x64.v models/fakeregfile_64x64.v "$checker" \
    "${extra_checkers[@]}" "$kit_cells"; do
    [ -f "$file" ] || fail "missing $file"
done

# CLOCK GATE CELLS
# A gate of a cell type without a bound checker would pass unseen, so every type that the RTL
# instantiates must be bound.
mapfile -t gate_cells < <(grep -ohE '^[[:space:]]*ICG[A-Za-z0-9_]+' "${rtl[@]}" | tr -d '[:space:]' | sort -u)
[ ${#gate_cells[@]} -gt 0 ] || fail "the RTL instantiates no clock gate cell"
for cell in "${gate_cells[@]}"; do
    grep -qE "^bind $cell dtu_gate_idle_check " "$checker" || fail "no idle check is bound to $cell in $checker"
done

# BUILD
# The main bench with the gate checks bound into the macros and clock gate cells. The kit's
# model stands in for the clock gate cells.
rm -rf $out
mkdir -p $out
printf '%s\n' "${rtl[@]}" models/fakeregfile_128x64.v models/fakeregfile_64x64.v "$kit_cells" "${bench[@]}" \
    "$checker" "${extra_checkers[@]}" > $out/files.f
command=${SIM_BUILD//@DIR@/$out/obj}
command=${command//@PROGRAM@/gate_bench}
command=${command//@FILES@/$out/files.f}
command=${command//@TOP@/$top}
$command > $out/build.log 2>&1 || fail "the bench did not build, see $out/build.log"
[ -x $out/obj/gate_bench ] || fail "no program in $out/obj, see $out/build.log"

# RUNS
# A run passes on a last line of BENCH PASS with no BENCH FAIL and no error before it.
failed=0
idle_cycles=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$out/$name.log
    timeout $time_limit $out/obj/gate_bench $run +period_ns=$period_ns > $log 2>&1
    status=$?
    last=$(grep -v -e '^- ' -e '^FIGURE gate_' $log | tail -1)
    idle=$(awk '$1 == "FIGURE" && $2 == "gate_idle_cycles" { value = $3 } END { print value + 0 }' $log)
    idle_cycles=$((idle_cycles + idle))
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error|Assertion failed' $log; then
        echo "gate-checks: $name failed (exit $status), see $log"
        grep -m 3 -E 'BENCH FAIL|%Error|Assertion failed|gate_check' $log
        failed=$((failed + 1))
    fi
done

# RESULT
echo "FIGURE gate_check_runs ${#runs[@]}"
echo "FIGURE gate_check_failed_runs $failed"
echo "FIGURE gate_idle_cycles $idle_cycles"
[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"
# Without an idle cycle the check of closed gates has judged nothing.
[ $idle_cycles -gt 0 ] || fail "no run reached a known idle state"
echo "gate-checks: ${#runs[@]} runs pass with the gate checks bound"
echo "PASS"
