#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_logs
mkdir -p "$logs"
rm -f "$logs"/*.status

# Run one named check and record its outcome
#
# Checks may run in the background, so each outcome goes to a status file that the summary reads.
check() {
    local name=$1
    shift
    echo "[signoff] start $name"
    local started=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo pass > "$logs/$name.status"
        echo "[signoff] pass  $name ($((SECONDS - started)) s)"
    else
        echo fail > "$logs/$name.status"
        echo "[signoff] FAIL  $name ($((SECONDS - started)) s), last lines of $logs/$name.log:"
        tail -n 25 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# Require the sign-off verdict PASS under the release bars; OPEN counts as a miss here
#
# A sign-off beside a flow step, which takes 12 threads, runs on 3 jobs, and one alone on 10.
verdict() {
    local jobs=$1
    shift
    signoff run -j "$jobs" --release "$@"
    local status=$?
    [ $status -eq 0 ] || return $status
    grep -q '"verdict": *"PASS"' "build/signoff/$(basename "$1" .toml)/report.json"
}
alone=${SIGNOFF_JOBS:-10}
beside=3

tile=build/flow/rxbf_tile/results/asap7/rxbf_tile/base
top=build/flow/rxbf/results/asap7/rxbf/base

# Build both front ends beside the tile's back end, then sign off the tile while the top is built
check flow_front make -j2 views-tile place-top
check signoff_tile verdict $beside signoff/rxbf_tile.toml &
check flow make -j2 views
wait

# Sign off the top once it is built
check signoff_top verdict $alone signoff/rxbf.toml

# Own checks
check copies_tile make --no-print-directory copies-tile
check copies_top make --no-print-directory copies-top
check scan_shift_tile bash scripts/scan_shift/run.sh rxbf_tile $tile/6_final.v
check scan_shift_top bash scripts/scan_shift/run.sh rxbf $top/6_final.v $tile/6_final.v
check layout_tile bash scripts/layout_checks/run.sh rxbf_tile 6_final.odb
check layout_top bash scripts/layout_checks/run.sh rxbf 6_final.odb
check views_tile bash scripts/view_check/run.sh rxbf_tile
check views_top bash scripts/view_check/run.sh rxbf
check flat_timing bash scripts/flat_timing/run.sh
check reset_x bash tests/reset_x/run.sh 8
check reset_x_netlist env RESET_X_NETLIST=$top/6_final.v RESET_X_TILE_NETLIST=$tile/6_final.v bash tests/reset_x/run.sh 8

# Sum up every check in the order it ended
passed=0
failed=0
failures=()
for status in $(ls -tr "$logs"/*.status); do
    name=$(basename "$status" .status)
    if [ "$(cat "$status")" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
echo "signoff: $passed passed, $failed failed${failures:+ (${failures[*]})}"
[ "$failed" -eq 0 ]
