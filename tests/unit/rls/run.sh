#!/bin/bash
# RLS engine unit test
# Usage: tests/unit/rls/run.sh, from the repository root.

set -euo pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=build/rls/unit
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

# Regenerate the vectors and compare them with the committed ones
echo "generating vectors from model/rls.py"
python3 tests/unit/rls/make_vectors.py --out "$work/vectors"
if ! diff -rq "$work/vectors" tests/unit/rls/vectors; then
    echo "committed vectors differ from the model: rerun tests/unit/rls/make_vectors.py"
    exit 1
fi

echo "building"
iverilog -g2005 -o "$work/rls_tb.vvp" -I rtl -s rls_tb tests/unit/rls/rls_tb.v \
    rtl/rls_engine.v rtl/rls_schedule.v rtl/rls_multiplier.v rtl/rls_accumulator.v \
    rtl/rls_divider.v rtl/rls_carry_save.v rtl/clock_gate.v "$cell_model" 2> "$work/build.log" || { cat "$work/build.log"; exit 1; }

echo "running"
(cd tests/unit/rls && vvp -n "$OLDPWD/$work/rls_tb.vvp") | tee "$work/sim.log"
grep -q "RLS UNIT TEST PASSED" "$work/sim.log"

# Check the measured cycle counts against the figures the model gives
expected=$(python3 -c "import sys; sys.path.insert(0, 'model'); import rls; print(rls.PASS_ENGINE_CYCLES, rls.INIT_COMMIT_CYCLES)")
measured="$(awk '/FIGURE rls_pass_cycles/ {print $3}' "$work/sim.log") $(awk '/FIGURE rls_init_cycles/ {print $3}' "$work/sim.log")"
if [ "$expected" != "$measured" ]; then
    echo "cycle counts $measured differ from model/rls.py ($expected)"
    exit 1
fi
echo "cycle counts match model/rls.py: $measured"
