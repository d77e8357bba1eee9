#!/bin/bash
# Top smoke test
# Usage: tests/unit/top/run.sh, from the repository root.

set -euo pipefail

work=build/top/unit
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

# TOP_ENGINE=real builds with the RLS engine RTL instead of the stand-in
engine="tests/unit/top/rls_engine_stub.v"
plusargs=""
if [ "${TOP_ENGINE:-stub}" = "real" ]; then
    engine="rtl/rls_engine.v rtl/rls_accumulator.v rtl/rls_divider.v rtl/rls_multiplier.v rtl/rls_schedule.v"
    plusargs="+real_engine"
fi

echo "beam adder"
iverilog -g2005 -o "$work/beam_adder.vvp" tests/unit/top/beam_adder_tb.v rtl/top_beam_adder.v
vvp -n "$work/beam_adder.vvp" > "$work/beam_adder.log"
grep "BEAM ADDER" "$work/beam_adder.log"
grep -q "BEAM ADDER PASS" "$work/beam_adder.log"

echo "building with $engine"
iverilog -g2005 -o "$work/rxbf_smoke.vvp" -I rtl -s rxbf_smoke_tb tests/unit/top/rxbf_smoke_tb.v \
    rtl/rxbf.v rtl/top_*.v rtl/sram_*.v rtl/rxbf_tile.v rtl/tile_*.v rtl/clock_gate.v \
    rtl/reset_synchroniser.v sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_256x32.v \
    $engine "$cell_model" 2> "$work/build.log" || { cat "$work/build.log"; exit 1; }

echo "running"
# shellcheck disable=SC2086
vvp -n "$work/rxbf_smoke.vvp" $plusargs > "$work/sim.log"
grep -v "^VCD" "$work/sim.log" | tail -40
grep -q "SMOKE PASS" "$work/sim.log"
