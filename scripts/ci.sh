#!/usr/bin/env bash
# Continuous-integration checks of Cianjur-RXBF
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.status
checks=(model_tests tile_unit reset_x reset_x_case aspect_case view_case copies_case pass_window request_meet rls_unit
        signoff_function tile_flow tile_checks tile_copies tile_early top_synth top_copies top_early top_floorplan)

# Run one named check and record its outcome
check() {
    local name=$1
    shift
    echo "[ci] start $name"
    local started=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo pass > "$logs/$name.status"
        echo "[ci] pass  $name ($((SECONDS - started)) s)"
    else
        echo fail > "$logs/$name.status"
        echo "[ci] FAIL  $name ($((SECONDS - started)) s)"
        return 1
    fi
}

# Fail a check that cannot run without an earlier one
not_run() {
    echo fail > "$logs/$1.status"
    echo "[ci] FAIL  $1, not run because $2 failed"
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

# Run the lanes side by side within 14 threads. The function checks run up to five simulations at
# once, and each flow step of the front end takes four threads.

# Start the function checks and the unit benches
check signoff_function signoff_verdict "$logs/signoff_function.out" run signoff/rxbf.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_function &
check rls_unit bash tests/unit/rls/run.sh &
{
    check model_tests python3 -m pytest -q model
    check tile_unit bash tests/unit/tile/run.sh 1
    check reset_x bash tests/reset_x/run.sh 8
    check reset_x_case bash tests/cases/reset_x_netlist/run.sh rtl
    check aspect_case bash scripts/flow_checks/aspect_case.sh
    check view_case bash scripts/view_check/bad_case.sh
    check copies_case bash scripts/synth_copies/bad_case.sh
    check pass_window bash tests/unit/top/pass_window.sh
    check request_meet bash tests/unit/top/request_meet.sh
} &

# Build the tile through global placement
if check tile_flow make ci-tile-stages; then

    # Check the tile at global placement while it is placed and the top is synthesized
    {
        check tile_checks make ci-tile-checks
        check tile_copies make copies-tile
        check tile_early signoff_verdict "$logs/tile_early.out" run signoff/rxbf_tile.toml \
            --early build/flow/rxbf_tile/results/asap7/rxbf_tile/base/3_3_place_gp.odb --out build/signoff/ci_tile_early
    } &

    # Synthesize the top, then check its constraints and its floorplan
    if check top_synth make synth-top; then
        check top_copies make copies-top &
        check top_early signoff_verdict "$logs/top_early.out" run signoff/rxbf.toml \
            --early build/flow/rxbf/results/asap7/rxbf/base/1_2_yosys.v --out build/signoff/ci_top_early &
        check top_floorplan make floorplan-check-top
    else
        not_run top_copies top_synth
        not_run top_early top_synth
        not_run top_floorplan top_synth
    fi
else
    for name in tile_checks tile_copies tile_early top_synth top_copies top_early top_floorplan; do
        not_run "$name" tile_flow
    done
fi

echo "[ci] waiting for the other lanes"
wait
cat "$logs/signoff_function.out" 2>/dev/null

# Count the outcomes; a check without one has failed
passed=0
failures=()
for name in "${checks[@]}"; do
    if [ "$(cat "$logs/$name.status" 2>/dev/null)" = pass ]; then
        passed=$((passed + 1))
    else
        failures+=("$name")
        echo "[ci] last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" 2>/dev/null | sed 's/^/    /'
    fi
done

echo "[ci] finished in $SECONDS s"
if [ ${#failures[@]} -gt 0 ]; then
    echo "[ci] failed: ${failures[*]}"
fi
echo "ci: $passed passed, ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
