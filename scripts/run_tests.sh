#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/tests

passed=0
failed=0
failures=""

record() {
    local name="$1" status="$2" seconds="$3"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($seconds s)"
    fi
}

step() {
    local name="$1"
    shift
    echo "=== $name"
    local start=$SECONDS
    "$@"
    record "$name" $? $((SECONDS - start))
}

# MODEL AND CASES
step model python3 -m pytest -q tests/model
step cases python3 model/gen_cases.py --check

# BENCH ON RTL AT FOUR SOLVER LANES
# Sign-off runs the bench at the default of two lanes, so every entry of design.json runs here at four.
bench_lanes4() {
    local entries status=0 count=0
    mapfile -t entries < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
    for entry in "${entries[@]}"; do
        read -r -a words <<< "$entry"
        [ "${words[0]#+test=}" != "${words[0]}" ] || { echo "entry without +test=: $entry"; return 1; }
        echo "--- $entry"
        SOLVER_LANES=4 scripts/run_bench.sh "${words[0]#+test=}" "${words[@]:1}" || status=1
        count=$((count + 1))
    done
    [ "$count" -gt 0 ] || { echo "no bench entries in design.json"; return 1; }
    return $status
}
step bench-lanes4 bench_lanes4

# BENCH ON RTL
# Runs beside the flow, since neither reads the other's results.
function_log=build/tests/signoff_function.log
function_start=$SECONDS
signoff run signoff/tce.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_function \
    > "$function_log" 2>&1 &
function_pid=$!

# SETTINGS COPY PROOF
proof_log=build/tests/settings_gate.log
proof_start=$SECONDS
make formal-settings-gate > "$proof_log" 2>&1 &
proof_pid=$!

# FLOW THROUGH GLOBAL PLACEMENT
step flow make place
step signoff-early signoff run signoff/tce.toml --early build/pnr/3_place.odb -j 4 --out build/signoff_early
step floorplan-check make check-floorplan

wait "$function_pid"
function_status=$?
echo "=== signoff-function"
cat "$function_log"
record signoff-function "$function_status" $((SECONDS - function_start))

wait "$proof_pid"
proof_status=$?
echo "=== settings-gate-proof"
cat "$proof_log"
record settings-gate-proof "$proof_status" $((SECONDS - proof_start))

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
