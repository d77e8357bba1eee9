#!/usr/bin/env bash
# Layout checks
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/layout_checks
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export LAYOUT_ROOT=$root
time_limit=${LAYOUT_TIME_LIMIT:-1800}

usage() {
    echo "usage: bash scripts/layout_checks/run.sh rxbf_tile|rxbf [STAGE_DB]" >&2
    echo "       bash scripts/layout_checks/run.sh --selftest" >&2
    exit 2
}

# Run one check in its own OpenROAD session and set result, summary and log
run_check() {
    local logs=$1 name=$2 script=$3
    shift 3
    log=$logs/${name// /_}.log
    mkdir -p "$logs"
    local started=$SECONDS
    echo "layout_checks: $name ..."
    timeout "$time_limit" env "$@" openroad -exit -no_init -threads 4 "$here/$script" > "$log" 2>&1
    local status=$?
    elapsed=$((SECONDS - started))
    local line
    line=$(grep -E "^$name: (PASS|FAIL)  " "$log" | tail -n 1)
    summary=${line#*: ????  }
    if [ "$status" -eq 0 ] && [[ $line == "$name: PASS  "* ]]; then
        result=PASS
    else
        result=FAIL
        if [ "$status" -eq 124 ]; then
            summary="timed out after $time_limit s"
        elif [ -z "$line" ]; then
            summary="no result (exit $status), see $log"
        fi
    fi
    grep -E "^$name: " "$log" | grep -vE "^$name: (PASS|FAIL)  " | sed 's/^/    /'
    echo "layout_checks: $name $result ($elapsed s)"
}

# The early offset of the SRAM clocks, as the level's flow sets it (0 where the flow sets none)
sram_early() {
    local value
    value=$(sed -n 's/^export RXBF_SRAM_EARLY *= *\([0-9.]*\) *$/\1/p' "$root/flow/$1/backend.mk" 2>/dev/null)
    echo "${value:-0}"
}

# Run every check of one level on one stage database
run_level() {
    local level=$1 stage=${2:-6_final.odb}
    local results=${LAYOUT_RESULTS_DIR:-$root/build/flow/$level/results/asap7/$level/base}
    local database
    if [[ $stage == */* ]]; then
        database=$(realpath -m "$stage")
    else
        database=$results/$stage
    fi
    local stem
    stem=$(basename "$database" .odb)
    local logs=${LAYOUT_LOG_DIR:-$build/$level/$stem}
    local checks
    case $level in
        rxbf_tile) checks=(utilization aspect slvt slots "clock_tree slow" "clock_tree fast") ;;
        rxbf) checks=(utilization aspect channels feeders slvt "clock_tree slow" "clock_tree fast") ;;
        *) usage ;;
    esac
    echo "layout_checks: $level, $database"
    [ -r "$database" ] || echo "layout_checks: $database not found"

    local rows=() passed=0 failed=0 check
    for check in "${checks[@]}"; do
        local script=${check%% *}.tcl corner=${check#* }
        [ "$corner" = "$check" ] && corner=
        run_check "$logs" "$check" "$script" LAYOUT_LEVEL="$level" LAYOUT_DB="$database" \
            LAYOUT_RESULTS="$results" LAYOUT_CORNER="$corner" LAYOUT_SRAM_EARLY="$(sram_early "$level")"
        rows+=("$(printf '%-17s %-6s %5s  %s' "$check" "$result" "${elapsed}s" "$summary")")
        if [ "$result" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
    done

    # Print the table
    echo
    echo "Layout checks of $level on $stem (logs in $logs)"
    printf '%-17s %-6s %5s  %s\n' check result time figures
    printf '%s\n' "${rows[@]}"
    echo "layout_checks: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

# Expect one check to fail on a bad case, for the stated reason
expect_failure() {
    local case=$1 level=$2 database=$3 check=$4 pattern=$5
    shift 5
    local script=${check%% *}.tcl corner=${check#* }
    [ "$corner" = "$check" ] && corner=
    run_check "$cases/logs" "$check" "$script" LAYOUT_LEVEL="$level" LAYOUT_DB="$database" \
        LAYOUT_RESULTS="$root/build/flow/$level/results/asap7/$level/base" LAYOUT_CORNER="$corner" "$@"
    mv "$log" "$cases/logs/$case.log"
    if [ "$result" = FAIL ] && grep -qE "$pattern" "$cases/logs/$case.log"; then
        echo "selftest: pass  $case: $check failed as expected"
        selftest_passed=$((selftest_passed + 1))
    else
        echo "selftest: FAIL  $case: $check gave $result, '$pattern' expected (see $cases/logs/$case.log)"
        selftest_failed=$((selftest_failed + 1))
    fi
}

# Write one bad database from a good one
make_case() {
    local defect=$1 source=$2
    local target=$cases/$defect.odb
    echo "selftest: writing $defect.odb"
    if ! timeout "$time_limit" env LAYOUT_SOURCE_DB="$source" LAYOUT_CASE_DB="$target" LAYOUT_CASE="$defect" \
            openroad -exit -no_init -threads 4 "$here/selftest_cases.tcl" > "$cases/logs/make_$defect.log" 2>&1 \
            || [ ! -r "$target" ]; then
        echo "selftest: could not write $target (see $cases/logs/make_$defect.log)"
        return 1
    fi
}

# Show every check failing on a bad input
selftest() {
    local stage=${LAYOUT_SELFTEST_STAGE:-3_place.odb}
    local tile=$root/build/flow/rxbf_tile/results/asap7/rxbf_tile/base/$stage
    local top=$root/build/flow/rxbf/results/asap7/rxbf/base/$stage
    cases=$build/selftest
    selftest_passed=0
    selftest_failed=0
    rm -rf "$cases"
    mkdir -p "$cases/logs"

    # Build the bad databases
    local defect
    for defect in register_moved register_missing all_slvt; do
        make_case $defect "$tile" || selftest_failed=$((selftest_failed + 1))
    done
    for defect in tiles_spread tiles_removed die_squeezed feeder_lifted feeder_aside; do
        make_case $defect "$top" || selftest_failed=$((selftest_failed + 1))
    done

    # Cut a database short
    head -c 65536 "$tile" > "$cases/truncated.odb"

    # Run each check on its bad cases
    expect_failure utilization_no_tiles rxbf "$cases/tiles_removed.odb" utilization "failure: .* is below"
    expect_failure utilization_truncated rxbf_tile "$cases/truncated.odb" utilization "does not read|no result"
    expect_failure aspect_squeezed rxbf "$cases/die_squeezed.odb" aspect "failure: width over height 2\.20 is outside"
    expect_failure channels_wide_gap rxbf "$cases/tiles_spread.odb" channels "failure: tile3 to tile4 is [0-9.]+ um wide, over 12 um"
    expect_failure channels_no_tiles rxbf "$cases/tiles_removed.odb" channels "tile0 \(master rxbf_tile\) not found"
    expect_failure feeders_lifted rxbf "$cases/feeder_lifted.odb" feeders "failure: 1 of [0-9]+ feeder cells lie above the south strip"
    expect_failure feeders_aside rxbf "$cases/feeder_aside.odb" feeders "failure: 1 of [0-9]+ feeder cells lie beside"
    expect_failure feeders_no_tiles rxbf "$cases/tiles_removed.odb" feeders "tile0 \(master rxbf_tile\) not found"
    expect_failure slvt_all_swapped rxbf_tile "$cases/all_slvt.odb" slvt "failure: SLVT share"
    expect_failure slots_register_moved rxbf_tile "$cases/register_moved.odb" slots "moved 2.000 um from its slot"
    expect_failure slots_register_missing rxbf_tile "$cases/register_missing.odb" slots "is missing"
    expect_failure slots_no_floorplan rxbf_tile "$tile" slots "no floorplan database" \
        LAYOUT_RESULTS="$cases/empty"
    expect_failure clock_skew_limit rxbf_tile "$tile" "clock_tree slow" "skew .* is over 0 ps" LAYOUT_SKEW_LIMIT=0
    expect_failure clock_missing_sdc rxbf_tile "$tile" "clock_tree slow" "constraints .* not found" \
        LAYOUT_SDC="$cases/missing.sdc"
    expect_failure clock_missing_tile_view rxbf "$top" "clock_tree fast" "no fast view of rxbf_tile" \
        LAYOUT_TILE_VIEW="$cases/missing.lib"

    # Run a whole level on a missing database
    echo "selftest: whole tile level on a missing database"
    if LAYOUT_LOG_DIR=$cases/logs/missing_database bash "$0" rxbf_tile "$cases/missing.odb" \
            > "$cases/logs/missing_database.log" 2>&1; then
        echo "selftest: FAIL  missing_database: run.sh passed"
        selftest_failed=$((selftest_failed + 1))
    elif grep -q "layout_checks: 0 passed, 6 failed" "$cases/logs/missing_database.log"; then
        echo "selftest: pass  missing_database: every check failed"
        selftest_passed=$((selftest_passed + 1))
    else
        echo "selftest: FAIL  missing_database: not every check failed (see $cases/logs/missing_database.log)"
        selftest_failed=$((selftest_failed + 1))
    fi

    echo "selftest: $selftest_passed passed, $selftest_failed failed"
    [ "$selftest_failed" -eq 0 ]
}

command -v openroad > /dev/null || { echo "layout_checks: FAIL, openroad not on PATH"; exit 1; }
case ${1:-} in
    --selftest) selftest ;;
    rxbf_tile|rxbf) run_level "$1" "${2:-6_final.odb}" ;;
    *) usage ;;
esac
