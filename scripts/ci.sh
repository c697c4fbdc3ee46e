#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# STEPS
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -20 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

step tools make tools
step bench make ci-bench
step rev3-bench make ci-rev3-bench
step rev4-bench make ci-rev4-bench
step gate-checks make gate-checks
step rev4-gate-checks make ci-rev4-gate-checks
step rev4-gate-proof make rev4-gate-proof
step rev6-bench make ci-rev6-bench
step rev6-gate-checks make ci-rev6-gate-checks
step rev6-gate-proof make rev6-gate-proof
step rev7-bench make ci-rev7-bench
step rev7-gate-checks make ci-rev7-gate-checks
step rev7-gate-proof make rev7-gate-proof
step synthesis make synth
step placement make layout-place
step equivalence make equivalence-placed
step early make ci-early
step floorplan make ci-floorplan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
