#!/bin/bash
# Copy count on merged registers
set -uo pipefail
cd "$(dirname "$0")/../.."

cases=$PWD/tests/cases/synth_copies
work=$PWD/build/synth_copies/bad_case
rm -rf "$work"
mkdir -p "$work"
failures=0

# Run the counter on one netlist and show its verdict
count() {
    local level=$1 netlist=$2 name=$3
    python3 scripts/synth_copies/count.py "$level" --netlist "$netlist" --report "$work/$name.txt" \
        > "$work/$name.log" 2>&1
    local status=$?
    grep '^synth_copies: \(PASS\|FAIL\)' "$work/$name.log" | sed 's/^/    /'
    return $status
}

# Refuse the top with every lane copy merged into lane 7 and no logic_reset_n
echo "bad_case: rxbf_merged.v, lane copies merged into lane 7, must fail"
count rxbf "$cases/rxbf_merged.v" rxbf_merged
status=$?
log=$work/rxbf_merged.log
if [ $status -eq 1 ] \
    && grep -qE '^lanes\[0\]\.feeder\.lane_kind +2 +0 +short, missing bits 0-1$' "$log" \
    && grep -qE '^lanes\[6\]\.feeder\.tile_reset_n +1 +0 +short$' "$log" \
    && grep -qE '^lanes\[7\]\.feeder\.cal_reference +20 +20 +ok$' "$log" \
    && grep -qE '^reset_distribution\.logic_reset_n +1 +0 +short$' "$log" \
    && grep -q '^synth_copies: FAIL  43 of 49 groups short, 26 of 209 copies' "$log"; then
    echo "bad_case: pass, the merged lane copies are refused"
else
    echo "bad_case: FAIL, the counter did not report the merged lane copies (exit $status, see $log)"
    failures=$((failures + 1))
fi

# Refuse the tile with the band select held in four flip-flops
echo "bad_case: rxbf_tile_merged.v, band select in four flip-flops, must fail"
count rxbf_tile "$cases/rxbf_tile_merged.v" rxbf_tile_merged
status=$?
log=$work/rxbf_tile_merged.log
if [ $status -eq 1 ] && grep -qE '^band\.band_select +20 +4 +short, missing bits 4-19$' "$log"; then
    echo "bad_case: pass, the merged band select is refused"
else
    echo "bad_case: FAIL, the counter did not report the merged band select (exit $status, see $log)"
    failures=$((failures + 1))
fi

# Give lanes 0 to 6 a copy of every lane 7 register and add the top's own reset register
awk '
    /^endmodule/ {
        print "  DFFHQNx1_ASAP7_75t_R \\reset_distribution.logic_reset_n$_DFF_P_  (.CLK(clk), .D(rst_n), .QN());"
    }
    { print }
    /^  DFF.* \\lanes\[7\]\.feeder\./ { block = ""; inside = 1 }
    inside { block = block $0 "\n" }
    inside && /\);$/ {
        for (lane = 0; lane < 7; lane++) {
            copy = block
            gsub(/lanes\[7\]/, "lanes[" lane "]", copy)
            printf "%s", copy
        }
        inside = 0
    }' "$cases/rxbf_merged.v" > "$work/rxbf_complete.v"

# Give the band select its other four copies
awk '
    { print }
    /^  DFF.* \\band\.band_select\[[0-3]\]/ { block = ""; inside = 1 }
    inside { block = block $0 "\n" }
    inside && /\);$/ {
        match(block, /band_select\[[0-9]+\]/)
        bit = substr(block, RSTART + 12, RLENGTH - 13)
        for (copy = 1; copy < 5; copy++) {
            text = block
            sub(/band_select\[[0-9]+\]/, "band_select[" bit + 4 * copy "]", text)
            printf "%s", text
        }
        inside = 0
    }' "$cases/rxbf_tile_merged.v" > "$work/rxbf_tile_complete.v"

# Accept both once every copy is there
echo "bad_case: rxbf_complete.v, the merged top with every copy restored, must pass"
count rxbf "$work/rxbf_complete.v" rxbf_complete
status=$?
log=$work/rxbf_complete.log
if [ $status -eq 0 ] && grep -q '^synth_copies: PASS  every group complete, 209 of 209 copies' "$log"; then
    echo "bad_case: pass, the complete top is accepted"
else
    echo "bad_case: FAIL, the counter did not accept the complete top (exit $status, see $log)"
    failures=$((failures + 1))
fi

echo "bad_case: rxbf_tile_complete.v, the merged tile with every copy restored, must pass"
count rxbf_tile "$work/rxbf_tile_complete.v" rxbf_tile_complete
status=$?
log=$work/rxbf_tile_complete.log
if [ $status -eq 0 ] && grep -q '^synth_copies: PASS  every group complete, 20 of 20 copies' "$log"; then
    echo "bad_case: pass, the complete tile is accepted"
else
    echo "bad_case: FAIL, the counter did not accept the complete tile (exit $status, see $log)"
    failures=$((failures + 1))
fi

# Refuse a missing netlist
echo "bad_case: no netlist, must fail"
count rxbf_tile "$work/none.v" missing
status=$?
if [ $status -eq 2 ] && grep -q '^synth_copies: FAIL  no netlist' "$work/missing.log"; then
    echo "bad_case: pass, the missing netlist is refused"
else
    echo "bad_case: FAIL, the counter did not refuse a missing netlist (exit $status)"
    failures=$((failures + 1))
fi

echo "bad_case: $failures failures"
[ $failures -eq 0 ]
