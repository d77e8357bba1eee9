#!/bin/bash
# Tile unit test
# Usage, from the repository root: tests/unit/tile/run.sh [seeds] [RTL folder]
# TILE_UNIT_WORK moves the work folder away from build/tile/unit.

set -euo pipefail

seeds=${1:-3}
rtl_dir=${2:-rtl}
work=${TILE_UNIT_WORK:-build/tile/unit}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
failures=0

# Check the RTL folder before any build
if [ ! -f "$rtl_dir/rxbf_tile.v" ] || [ ! -f "$rtl_dir/rxbf_params.vh" ]; then
    echo "tile unit test: no tile RTL in $rtl_dir"
    exit 1
fi
echo "tile unit test of $rtl_dir in $work"

# Run one case and count a failure
run_case() {
    local name=$1 case_dir=$2 summary
    shift 2

    # Print the generator summary from a variable. A tee to /dev/stderr reopens a redirected log
    # file and truncates it.
    summary=$(python3 tests/unit/tile/tile_case.py "$@" --out "$case_dir")
    echo "$summary"
    local plusargs=${summary##*$'\n'}
    # shellcheck disable=SC2086
    vvp -n "$source_dir/tile_tb.vvp" +case="$case_dir" $plusargs > "$case_dir/sim.log"
    grep -E "mismatching$|differs|psum got" "$case_dir/sim.log" | tail -21
    if grep -q "TEST PASSED" "$case_dir/sim.log"; then
        echo "DIAGONALS = $diagonals, $name: passed"
    else
        echo "DIAGONALS = $diagonals, $name: FAILED"
        failures=$((failures + 1))
    fi
}

# Build each band size from a copy of the RTL with its own include file
for diagonals in 5 4 3; do
    source_dir=$work/rtl_d$diagonals
    rm -rf "$source_dir"
    mkdir -p "$source_dir"
    cp "$rtl_dir"/rxbf_tile.v "$rtl_dir"/tile_*.v "$rtl_dir"/clock_gate.v "$source_dir"/
    sed "s/DIAGONALS = [0-9]*/DIAGONALS = $diagonals/" "$rtl_dir"/rxbf_params.vh > "$source_dir/rxbf_params.vh"

    echo "building DIAGONALS = $diagonals"
    iverilog -g2005 -o "$source_dir/tile_tb.vvp" -I "$source_dir" tests/unit/tile/tile_tb.v \
        "$source_dir"/rxbf_tile.v "$source_dir"/tile_*.v "$source_dir"/clock_gate.v "$cell_model" \
        2> "$source_dir/build.log" || { cat "$source_dir/build.log"; exit 1; }

    for seed in $(seq 1 "$seeds"); do
        run_case "seed $seed" "$work/d${diagonals}_seed$seed" --seed "$seed" --diagonals "$diagonals"
    done

    # Saturated band output against the most negative weight
    run_case "steering corner" "$work/d${diagonals}_corner" --corner --diagonals "$diagonals"

    # Resets that cut the outputs of the snapshots just ahead of them
    run_case "reset sweep" "$work/d${diagonals}_reset" --reset-sweep --diagonals "$diagonals"
done

if [ "$failures" -ne 0 ]; then
    echo "tile unit test: $failures runs FAILED"
    exit 1
fi
echo "tile unit test: all runs passed"
