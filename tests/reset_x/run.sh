#!/bin/bash
# Four-state reset simulation in Icarus: no control output is unknown after reset
# Usage, from the repository root: tests/reset_x/run.sh [reset cycles, default 8]
set -euo pipefail

work=build/reset_x
mkdir -p "$work"
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

echo "reset_x: building"
iverilog -g2012 -o "$work/reset_x.vvp" -I rtl tests/reset_x/reset_x_tb.v rtl/*.v sim/*.v "$cell_model" \
    > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

echo "reset_x: simulating"
vvp -n "$work/reset_x.vvp" +reset_cycles="${1:-8}" | tee "$work/sim.log"
grep -q "reset_x: PASS" "$work/sim.log"
