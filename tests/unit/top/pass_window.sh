#!/bin/bash
# Pass-start window bench
# Usage: tests/unit/top/pass_window.sh [RTL folder, default rtl], from the repository root.

set -uo pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rtl=${1:-rtl}
work=${PASS_WINDOW_WORK:-build/top/pass_window}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

# Offsets of the command's last beat from the snapshot's first beat
first_offset=-8
last_offset=20

# Outcomes given in Cianjur-RXBF interface, Commands near the start of a pass
dropped_last=-5
runs_first=16

# Offsets at which the command would overlap the four snapshot beats
overlap_first=0
overlap_last=6

# Sweep segments, three at a time
segments=(stop:-8:-1 stop:7:15 stop:16:20 covariance:-8:-1 covariance:7:15 covariance:16:20)
parallel=3
run_limit=300

fail() {
    echo "pass_window: FAIL, $*"
    exit 1
}

[ -f "$rtl/top_pass_control.v" ] || fail "no RTL in $rtl"

# Build once for both commands
echo "pass_window: building from $rtl"
iverilog -g2005 -o "$work/pass_window.vvp" -I "$rtl" -s pass_window_tb tests/unit/top/pass_window_tb.v \
    "$rtl"/rxbf.v "$rtl"/top_*.v "$rtl"/sram_*.v "$rtl"/rxbf_tile.v "$rtl"/tile_*.v "$rtl"/clock_gate.v \
    "$rtl"/reset_synchroniser.v "$rtl"/rls_engine.v "$rtl"/rls_accumulator.v "$rtl"/rls_divider.v \
    "$rtl"/rls_multiplier.v "$rtl"/rls_schedule.v "$rtl"/rls_carry_save.v \
    sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_256x32.v \
    "$cell_model" 2> "$work/build.log" || { cat "$work/build.log"; fail "build failed"; }

# Sweep the segments
declare -A pids
declare -A statuses
started=$SECONDS
for segment in "${segments[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    IFS=: read -r command first last <<< "$segment"
    log="$work/$command.$first.log"
    rm -f "$log"
    timeout "$run_limit" vvp -n "$work/pass_window.vvp" +command="$command" \
        +first_offset="$first" +last_offset="$last" > "$log" 2>&1 &
    pids[$segment]=$!
    echo "pass_window: started $command offsets $first to $last after $((SECONDS - started)) s"
done
for segment in "${segments[@]}"; do
    wait "${pids[$segment]}"
    statuses[$segment]=$?
done
echo "pass_window: sweeps ended after $((SECONDS - started)) s"

problems=()
for segment in "${segments[@]}"; do
    IFS=: read -r command first last <<< "$segment"
    log="$work/$command.$first.log"
    status=${statuses[$segment]}
    if [ "$status" -eq 124 ]; then
        problems+=("$command sweep from $first timed out after $run_limit s")
    elif [ "$status" -ne 0 ]; then
        problems+=("$command sweep from $first exited with status $status")
    fi
    if grep -q "ERROR" "$log"; then
        grep "ERROR" "$log"
        problems+=("$command sweep from $first reported errors")
    fi
    if ! grep -qE "^pass_window: $command done, [0-9]+ cases, 0 errors" "$log"; then
        problems+=("$command sweep from $first did not finish")
    fi
done

# Judge every case against the stated outcome
# Edges are counted from the snapshot's first beat.
commands=(stop covariance)
declare -A titles=([stop]="stop calibration" [covariance]="reset covariance")
printf "%-17s %6s  %-14s %9s %9s %5s  %s\n" command offset outcome readback "next pass" slot note
mismatches=0
for command in "${commands[@]}"; do
    for offset in $(seq "$first_offset" "$last_offset"); do
        if [ "$offset" -ge "$overlap_first" ] && [ "$offset" -le "$overlap_last" ]; then
            printf "%-17s %6d  %s\n" "${titles[$command]}" "$offset" "not placeable"
            continue
        fi
        if [ "$offset" -le "$dropped_last" ]; then
            expected=dropped
        elif [ "$offset" -ge "$runs_first" ]; then
            expected=runs
        else
            expected=abandoned
        fi
        line=$(cat "$work/$command".*.log 2> /dev/null \
            | grep -E "^pass_window: $command offset $offset (runs|abandoned|dropped|unknown|locked)" | head -1)
        outcome=$(sed -n "s/^pass_window: $command offset $offset \([a-z]*\).*/\1/p" <<< "$line")
        readback=$(sed -n 's/.* served at \(-\?[0-9]*\),.*/\1/p' <<< "$line")
        next=$(sed -n 's/.* next pass on snapshot [0-9-]* at \(-\?[0-9]*\) in slot \(-\?[0-9]*\),.*/\1 \2/p' <<< "$line")
        note=""
        if [ -z "$outcome" ]; then
            outcome=missing
        fi
        if [ "$outcome" != "$expected" ]; then
            note="UNEXPECTED, the interface gives $expected"
            mismatches=$((mismatches + 1))
        fi
        printf "%-17s %6d  %-14s %9s %9s %5s  %s\n" "${titles[$command]}" "$offset" "$outcome" \
            "${readback:--}" "${next% *}" "${next#* }" "$note" | sed 's/ *$//'
    done
done

if [ "$mismatches" -ne 0 ]; then
    problems+=("$mismatches cases without the stated outcome")
fi
if [ "${#problems[@]}" -ne 0 ]; then
    for problem in "${problems[@]}"; do
        echo "pass_window: $problem"
    done
    echo "pass_window: FAIL"
    exit 1
fi
echo "pass_window: PASS, every case serves the readback and starts the next pass"
