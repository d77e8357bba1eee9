#!/usr/bin/env bash
# Continuous-integration checks of Cianjur-RXBF
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Run one named check and record its outcome
check() {
    local name=$1
    shift
    echo "[ci] start $name"
    local started=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "[ci] pass  $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "[ci] FAIL  $name ($((SECONDS - started)) s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# Require a sign-off verdict line that is not a failure
signoff_verdict() {
    local log=$1
    shift
    signoff "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" && [ $status -eq 0 ]
}

# Start the function checks beside the flow
signoff_verdict "$logs/signoff_function.out" run signoff/rxbf.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_function > "$logs/signoff_function.log" 2>&1 &
function_job=$!

# Start the RLS unit bench beside the flow too
bash tests/unit/rls/run.sh > "$logs/rls_unit.log" 2>&1 &
rls_job=$!

# Model and tile unit benches
check model_tests python3 -m pytest -q model
check tile_unit bash tests/unit/tile/run.sh 1
check reset_x bash tests/reset_x/run.sh 8

# Tile flow through global placement, with its own checks
check tile_flow make ci-flow
check tile_early signoff_verdict "$logs/tile_early.out" run signoff/rxbf_tile.toml \
    --early build/flow/rxbf_tile/results/asap7/rxbf_tile/base/3_3_place_gp.odb --out build/signoff/ci_tile_early

# Top synthesis and its early sign-off
check top_synth make synth-top
check top_early signoff_verdict "$logs/top_early.out" run signoff/rxbf.toml \
    --early build/flow/rxbf/results/asap7/rxbf/base/1_2_yosys.v --out build/signoff/ci_top_early

# Collect the RLS unit bench
if wait "$rls_job"; then
    passed=$((passed + 1))
    echo "[ci] pass  rls_unit"
else
    failed=$((failed + 1))
    failures+=("rls_unit")
    echo "[ci] FAIL  rls_unit, last lines of $logs/rls_unit.log:"
    tail -n 25 "$logs/rls_unit.log" | sed 's/^/    /'
fi

# Collect the function checks
echo "[ci] waiting for the function checks"
if wait "$function_job"; then
    passed=$((passed + 1))
    echo "[ci] pass  signoff_function"
else
    failed=$((failed + 1))
    failures+=("signoff_function")
    echo "[ci] FAIL  signoff_function"
fi
cat "$logs/signoff_function.out" 2>/dev/null

if [ "$failed" -gt 0 ]; then
    echo "[ci] failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
