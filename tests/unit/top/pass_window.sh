#!/bin/bash
# Pass-start window bench
# Usage: tests/unit/top/pass_window.sh, from the repository root.

set -uo pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${PASS_WINDOW_WORK:-build/top/pass_window}
cell_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

# Offsets of the command's last beat from the snapshot's first beat
first_offset=-8
last_offset=20

# Locked range given by the rule in Cianjur-RXBF interface, Commands near the start of a pass
window_first=-4
window_last=15

# Offsets at which the command would overlap the four snapshot beats
overlap_first=0
overlap_last=6

run_limit=240

fail() {
    echo "pass_window: FAIL, $*"
    exit 1
}

# Build once for both commands
echo "pass_window: building"
iverilog -g2005 -o "$work/pass_window.vvp" -I rtl -s pass_window_tb tests/unit/top/pass_window_tb.v \
    rtl/rxbf.v rtl/top_*.v rtl/sram_*.v rtl/rxbf_tile.v rtl/tile_*.v rtl/clock_gate.v rtl/reset_synchroniser.v \
    rtl/rls_engine.v rtl/rls_accumulator.v rtl/rls_divider.v rtl/rls_multiplier.v rtl/rls_schedule.v \
    rtl/rls_carry_save.v sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_256x32.v \
    "$cell_model" 2> "$work/build.log" || { cat "$work/build.log"; fail "build failed"; }

# Sweep both commands side by side
commands=(stop covariance)
declare -A titles=([stop]="stop calibration" [covariance]="reset covariance")
declare -A pids
started=$SECONDS
for command in "${commands[@]}"; do
    rm -f "$work/$command.log"
    timeout "$run_limit" vvp -n "$work/pass_window.vvp" +command="$command" \
        +first_offset="$first_offset" +last_offset="$last_offset" > "$work/$command.log" 2>&1 &
    pids[$command]=$!
done
echo "pass_window: sweeping offsets $first_offset to $last_offset for ${commands[*]}"

# Report progress until both sweeps end
total=$(( ${#commands[@]} * (last_offset - first_offset + 1) ))
next_report=$((SECONDS + 15))
while kill -0 "${pids[@]}" 2> /dev/null; do
    sleep 1
    if [ "$SECONDS" -ge "$next_report" ]; then
        done_cases=$(cat "$work"/stop.log "$work"/covariance.log 2> /dev/null \
            | grep -cE "^pass_window: [a-z]+ offset -?[0-9]+ (served|locked|not placeable)")
        echo "pass_window: $done_cases of $total cases after $((SECONDS - started)) s"
        next_report=$((SECONDS + 15))
    fi
done

problems=()
for command in "${commands[@]}"; do
    wait "${pids[$command]}"
    status=$?
    if [ "$status" -eq 124 ]; then
        problems+=("$command sweep timed out after $run_limit s")
    elif [ "$status" -ne 0 ]; then
        problems+=("$command sweep exited with status $status")
    fi
    if grep -q "ERROR" "$work/$command.log"; then
        grep "ERROR" "$work/$command.log"
        problems+=("$command sweep reported errors")
    fi
    if ! grep -qE "^pass_window: $command done, [0-9]+ cases, 0 errors" "$work/$command.log"; then
        problems+=("$command sweep did not finish")
    fi
done
echo "pass_window: sweeps ended after $((SECONDS - started)) s"

# Judge every case against the stated window
printf "%-17s %6s  %-14s %s\n" command offset outcome note
mismatches=0
for command in "${commands[@]}"; do
    locked=()
    for offset in $(seq "$first_offset" "$last_offset"); do
        line=$(grep -E "^pass_window: $command offset $offset (served|locked|not placeable)" "$work/$command.log" | head -1)
        case "$line" in
            *" served"*) outcome=served ;;
            *" locked"*) outcome=locked ;;
            *"not placeable") outcome="not placeable" ;;
            *) outcome=missing ;;
        esac
        if [ "$offset" -ge "$overlap_first" ] && [ "$offset" -le "$overlap_last" ]; then
            expected="not placeable"
        elif [ "$offset" -ge "$window_first" ] && [ "$offset" -le "$window_last" ]; then
            expected=locked
        else
            expected=served
        fi
        note=""
        if [ "$outcome" != "$expected" ]; then
            note="UNEXPECTED, the window needs $expected"
            mismatches=$((mismatches + 1))
        elif [ "$outcome" = locked ]; then
            note="known miss R32: locked at offset $offset"
        elif [ "$outcome" = served ]; then
            note=$(sed -n 's/.* served \(after [0-9]* cycles, passes [0-9]*\).*/\1/p' <<< "$line")
        fi
        [ "$outcome" = locked ] && locked+=("$offset")
        printf "%-17s %6d  %-14s %s\n" "${titles[$command]}" "$offset" "$outcome" "$note" | sed 's/ *$//'
    done
    echo "pass_window: ${titles[$command]} locked at offsets ${locked[*]:-none}"
done

if [ "$mismatches" -ne 0 ]; then
    problems+=("$mismatches cases disagree with the window $window_first to $window_last")
fi
if [ "${#problems[@]}" -ne 0 ]; then
    for problem in "${problems[@]}"; do
        echo "pass_window: $problem"
    done
    echo "pass_window: FAIL"
    exit 1
fi
echo "pass_window: PASS, both commands lock at exactly the placeable offsets $window_first to $window_last"
