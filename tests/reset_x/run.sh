#!/bin/bash
# Four-state reset simulation in Icarus: no control output is unknown after reset
# Usage, from the repository root: tests/reset_x/run.sh [reset cycles, default 8]
# Set RESET_X_NETLIST (rxbf) and RESET_X_TILE_NETLIST (rxbf_tile) to simulate netlists instead of rtl/.
set -euo pipefail

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_model=$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
started=$SECONDS

if [ -z "${RESET_X_NETLIST:-}" ]; then
    work=build/reset_x
    mkdir -p "$work"

    echo "reset_x: building"
    iverilog -g2012 -o "$work/reset_x.vvp" -I rtl tests/reset_x/reset_x_tb.v rtl/*.v sim/*.v "$cell_model" \
        > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }
    run=(vvp -n)
else
    work=${RESET_X_WORK:-build/reset_x_netlist}
    rm -rf "$work"
    mkdir -p "$work"
    netlists=("$RESET_X_NETLIST")
    setup=(--top "$RESET_X_NETLIST")
    if [ -n "${RESET_X_TILE_NETLIST:-}" ]; then
        netlists+=("$RESET_X_TILE_NETLIST")
        setup+=(--tile "$RESET_X_TILE_NETLIST")
    fi
    [ "${RESET_X_RENAME_NETS:-0}" = 1 ] && setup+=(--rename-nets)
    echo "reset_x: netlists ${netlists[*]}"

    # Find the cell models and the judged registers
    python3 tests/reset_x/prepare_netlist.py --cells "$cells" --work "$work" --sram sim/*.v "${setup[@]}"
    mapfile -t netlists < "$work/netlists.txt"
    mapfile -t models < "$work/models.txt"

    # Elaborate from the testbench only, so that unused cell models are not roots
    echo "reset_x: building"
    status=0
    timeout 1200 iverilog -g2012 -s reset_x_tb -DRESET_X_NETLIST -I "$work" -o "$work/reset_x.vvp" \
        tests/reset_x/reset_x_tb.v "${netlists[@]}" sim/*.v "${models[@]}" > "$work/build.log" 2>&1 || status=$?
    # Skip the sorry lines for the ifnone paths of DFFASRHQNx1, whose specify delays are never used
    if [ $status -ne 0 ]; then
        grep -v 'sorry: ifnone with an edge-sensitive path' "$work/build.log" | head -n 20
        echo "reset_x: FAIL, build ended with status $status (see $work/build.log)"
        exit 1
    fi
    grep -v 'sorry: ifnone with an edge-sensitive path' "$work/build.log" | grep -i -m 10 'warning' || true
    run=(timeout 1200 vvp -n)
fi
echo "reset_x: built in $((SECONDS - started)) s"

echo "reset_x: simulating"
status=0
"${run[@]}" "$work/reset_x.vvp" +reset_cycles="${1:-8}" | tee "$work/sim.log" || status=$?
echo "reset_x: done in $((SECONDS - started)) s"
if [ $status -ne 0 ]; then
    echo "reset_x: FAIL, simulation ended with status $status"
    exit 1
fi
grep -q "reset_x: PASS" "$work/sim.log"
