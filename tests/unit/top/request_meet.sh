#!/bin/bash
# Request meeting bench
# Usage: tests/unit/top/request_meet.sh [RTL folder, default rtl], from the repository root.

set -uo pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rtl=${1:-rtl}
work=${REQUEST_MEET_WORK:-build/top/request_meet}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

# Cases in the order of the table in Cianjur-RXBF interface, Where requests meet, then the
# short snapshot and pass counter carry cases
cases=(stop_end start start_end parameter covariance tone clear row_covariance clear_event reset_errors
       short_snapshot passes_carry)
parallel=${REQUEST_MEET_PARALLEL:-3}
run_limit=120

fail() {
    echo "request_meet: FAIL, $*"
    exit 1
}

[ -f "$rtl/rxbf.v" ] || fail "no RTL in $rtl"

# Build once for every case
echo "request_meet: building from $rtl"
iverilog -g2005 -o "$work/request_meet.vvp" -I "$rtl" -s request_meet_tb tests/unit/top/request_meet_tb.v \
    "$rtl"/rxbf.v "$rtl"/top_*.v "$rtl"/sram_*.v "$rtl"/rxbf_tile.v "$rtl"/tile_*.v "$rtl"/clock_gate.v \
    "$rtl"/reset_synchroniser.v "$rtl"/rls_engine.v "$rtl"/rls_accumulator.v "$rtl"/rls_divider.v \
    "$rtl"/rls_multiplier.v "$rtl"/rls_schedule.v "$rtl"/rls_carry_save.v \
    sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_256x32.v \
    "$cell_model" 2> "$work/build.log" || { cat "$work/build.log"; fail "build failed"; }

# Run the cases, three at a time
declare -A pids
declare -A statuses
started=$SECONDS
for name in "${cases[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    rm -f "$work/$name.log"
    timeout "$run_limit" vvp -n "$work/request_meet.vvp" +case="$name" > "$work/$name.log" 2>&1 &
    pids[$name]=$!
    echo "request_meet: started $name after $((SECONDS - started)) s"
done

# Show what each case saw, in table order
for name in "${cases[@]}"; do
    wait "${pids[$name]}"
    statuses[$name]=$?
    grep -E "^request_meet: $name " "$work/$name.log" | grep -v " running$"
done
echo "request_meet: cases ended after $((SECONDS - started)) s"

# Judge every case
problems=()
for name in "${cases[@]}"; do
    status=${statuses[$name]}
    if [ "$status" -eq 124 ]; then
        problems+=("$name timed out after $run_limit s")
    elif [ "$status" -ne 0 ]; then
        problems+=("$name exited with status $status")
    fi
    verdict=$(grep -E "^request_meet: $name (pass|FAIL)" "$work/$name.log" | head -1)
    case "$verdict" in
        "request_meet: $name pass") ;;
        "request_meet: $name FAIL"*) problems+=("$name failed") ;;
        *) problems+=("$name gave no verdict") ;;
    esac
done

if [ "${#problems[@]}" -ne 0 ]; then
    for problem in "${problems[@]}"; do
        echo "request_meet: $problem"
    done
    echo "request_meet: FAIL"
    exit 1
fi
echo "request_meet: PASS"
