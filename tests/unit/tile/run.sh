#!/bin/bash
# Tile unit test
# Usage, from the repository root: tests/unit/tile/run.sh [seeds]

set -euo pipefail

seeds=${1:-3}
work=build/tile/unit
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
failures=0

# Build each band size from a copy of the RTL with its own include file
for diagonals in 5 4 3; do
    source_dir=$work/rtl_d$diagonals
    rm -rf "$source_dir"
    mkdir -p "$source_dir"
    cp rtl/rxbf_tile.v rtl/tile_*.v rtl/clock_gate.v "$source_dir"/
    sed "s/DIAGONALS = [0-9]*/DIAGONALS = $diagonals/" rtl/rxbf_params.vh > "$source_dir/rxbf_params.vh"

    echo "building DIAGONALS = $diagonals"
    iverilog -g2005 -o "$source_dir/tile_tb.vvp" -I "$source_dir" tests/unit/tile/tile_tb.v \
        "$source_dir"/rxbf_tile.v "$source_dir"/tile_*.v "$source_dir"/clock_gate.v "$cell_model" \
        2> "$source_dir/build.log" || { cat "$source_dir/build.log"; exit 1; }

    for seed in $(seq 1 "$seeds"); do
        case_dir=$work/d${diagonals}_seed$seed
        plusargs=$(python3 tests/unit/tile/tile_case.py --seed "$seed" --diagonals "$diagonals" \
            --out "$case_dir" | tee /dev/stderr | tail -1)
        # shellcheck disable=SC2086
        vvp -n "$source_dir/tile_tb.vvp" +case="$case_dir" $plusargs > "$case_dir/sim.log"
        grep -E "mismatching$|differs" "$case_dir/sim.log" | tail -11
        if grep -q "TEST PASSED" "$case_dir/sim.log"; then
            echo "DIAGONALS = $diagonals, seed $seed: passed"
        else
            echo "DIAGONALS = $diagonals, seed $seed: FAILED"
            failures=$((failures + 1))
        fi
    done
done

if [ "$failures" -ne 0 ]; then
    echo "tile unit test: $failures runs FAILED"
    exit 1
fi
echo "tile unit test: all runs passed"
