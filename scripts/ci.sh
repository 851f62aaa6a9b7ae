#!/usr/bin/env bash
# ==============================================================================
# ci.sh
# Integration checks run on every landing
# ==============================================================================
set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "    ok ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    | /'
    fi
}

# Function and lock at both levels
step lane-function signoff run signoff/evp_lane.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff-lane
step top-function  signoff run signoff/evp_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff-top

# The top's bench runs with four multipliers per correlator, and their bad input
step multipliers       make bench-multipliers
step multipliers-fault make bench-multipliers-fault

# Lock and design of the filled levels, whose bench is the ones above
step lane-fill-lock signoff run signoff/evp_lane_fill.toml --only lock,design --out build/ci/signoff-lane-fill
step top-fill-lock  signoff run signoff/evp_top_fill.toml --only lock,design --out build/ci/signoff-top-fill

# Lane flow through global placement, equivalence of its netlist
step lane-flow     make ci-lane
step lane-equiv   make equiv-lane
step lane-targets  make check-floorplan-lane
step targets-fault make check-floorplan-bad
step spares-fault  make check-floorplan-spares-bad

# The density report on its bad inputs
step density-fault make check-density-faults

# Constraints and taps before routing
step lane-early    signoff run signoff/evp_lane.toml --early build/evp_lane/evp_lane.def --out build/ci/early-lane
step top-placed    make top-def
step top-early     signoff run signoff/evp_top.toml --early build/evp_top/evp_top.def --out build/ci/early-top

echo
if ((failed > 0)); then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
