#!/bin/bash
# RLS engine unit test
# Usage: tests/unit/rls/run.sh, from the repository root. SOURCE_DIR selects another copy of rtl/, WORK the build folder.

set -euo pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
source_dir=${SOURCE_DIR:-rtl}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
expected=$(python3 -c "import sys; sys.path.insert(0, 'model'); import rls; print(rls.PASS_ENGINE_CYCLES, rls.INIT_COMMIT_CYCLES)")
failed=""

# Run the full band and the three-diagonal band, each with its own vectors and include file
for diagonals in 5 3; do
    work=${WORK:-build/rls/unit}/d$diagonals
    vectors=tests/unit/rls/vectors
    [ "$diagonals" -eq 5 ] || vectors=${vectors}_$diagonals
    mkdir -p "$work"

    # Regenerate the vectors and compare them with the committed ones
    echo "DIAGONALS = $diagonals: generating vectors from model/rls.py"
    python3 tests/unit/rls/make_vectors.py --diagonals "$diagonals" --out "$work/vectors"
    if ! diff -rq "$work/vectors" "$vectors"; then
        echo "committed vectors in $vectors differ from the model: rerun tests/unit/rls/make_vectors.py --diagonals $diagonals"
        exit 1
    fi

    # Build with the band size's include file ahead of the sources
    echo "DIAGONALS = $diagonals: building from $source_dir"
    sed "s/DIAGONALS = [0-9]*/DIAGONALS = $diagonals/" "$source_dir/rxbf_params.vh" > "$work/rxbf_params.vh"
    grep -q "DIAGONALS = $diagonals;" "$work/rxbf_params.vh"
    iverilog -g2005 -o "$work/rls_tb.vvp" -I "$work" -I "$source_dir" -s rls_tb tests/unit/rls/rls_tb.v \
        "$source_dir"/rls_engine.v "$source_dir"/rls_schedule.v "$source_dir"/rls_multiplier.v \
        "$source_dir"/rls_accumulator.v "$source_dir"/rls_divider.v "$source_dir"/rls_carry_save.v \
        "$source_dir"/clock_gate.v "$cell_model" 2> "$work/build.log" || { cat "$work/build.log"; exit 1; }

    # The bench reads vectors/ from its working folder
    echo "DIAGONALS = $diagonals: running"
    (cd "$work" && vvp -n rls_tb.vvp) | tee "$work/sim.log"
    if ! grep -q "RLS UNIT TEST PASSED" "$work/sim.log"; then
        echo "DIAGONALS = $diagonals: FAILED"
        failed="$failed $diagonals"
        continue
    fi

    # Check the measured cycle counts against the figures the model gives
    measured="$(awk '/FIGURE rls_pass_cycles/ {print $3}' "$work/sim.log") $(awk '/FIGURE rls_init_cycles/ {print $3}' "$work/sim.log")"
    if [ "$expected" != "$measured" ]; then
        echo "DIAGONALS = $diagonals: cycle counts $measured differ from model/rls.py ($expected)"
        failed="$failed $diagonals"
        continue
    fi
    echo "DIAGONALS = $diagonals: passed, cycle counts match model/rls.py: $measured"
done

if [ -n "$failed" ]; then
    echo "RLS unit test FAILED for DIAGONALS =$failed"
    exit 1
fi
echo "RLS unit test: all runs passed"
