#!/bin/bash
# RLS engine cell count and timing estimate
# Usage: tests/unit/rls/cell_count.sh, from the repository root.
# Flip-flops are plain DFFHQNx1 here, and the flow swaps them for scan flip-flops one for one.

set -euo pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${WORK:-build/rls/synth}
source_dir=${SOURCE_DIR:-rtl}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work/lib"

# ABC drive and load, as the ASAP7 platform sets them
printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > "$work/abc.constr"

# Unpack the SS libraries of the flow's threshold voltages once
thresholds=${THRESHOLDS:-LVT RVT SLVT}
rm -f "$work"/lib/*.lib
mkdir -p "$work/lib_cache"
for threshold in $thresholds; do
    for group in AO INVBUF OA SIMPLE; do
        for file in "$kit"/asap7sc7p5t_${group}_${threshold}_SS_nldm_2*.lib.gz; do
            target=$work/lib_cache/$(basename "$file" .gz)
            [ -s "$target" ] || zcat "$file" > "$target"
            ln -sf "../lib_cache/$(basename "$target")" "$work/lib/"
        done
    done
done
sequential=$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
combinational=""
for file in "$work"/lib/*.lib; do
    combinational="$combinational -liberty $file"
done
sources="rtl/clock_gate.v"
for module in rls_engine rls_schedule rls_multiplier rls_accumulator rls_divider rls_carry_save; do
    sources="$sources $source_dir/$module.v"
done

cat > "$work/rls_engine.ys" <<SCRIPT
read_liberty -lib $sequential
read_verilog $sources
hierarchy -check -top rls_engine
synth -top rls_engine -flatten ${BOOTH:-} -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
opt_clean -purge
rename -wire -suffix _reg t:\$_*DFF*
dfflegalize -cell \$_DFF_P_ x
dfflibmap -liberty $sequential -dont_use DFFHQx4*
abc -D 941 -script $FLOW_HOME/scripts/abc_speed.script -constr $work/abc.constr $combinational -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
write_verilog -noattr $work/rls_engine.v
tee -o $work/rls_engine.stat stat -liberty $sequential $combinational
SCRIPT

echo "synthesising rls_engine"
yosys -q -l "$work/rls_engine.log" -s "$work/rls_engine.ys" > /dev/null
cells=$(awk '/cells$/ {print $1; exit}' "$work/rls_engine.stat")
flops=$(grep -E "DFFHQNx1_ASAP7_75t_R" "$work/rls_engine.stat" | awk '{print $1; exit}')
area=$(awk '/Chip area/ {print $NF; exit}' "$work/rls_engine.stat")
echo "rls_engine: $cells cells, $flops flip-flops, $area um2"

# Every net carries an estimated 1 fF of wire on top of its pins, and delays carry the flow's
# late derate of 5%.
# SRAM outputs arrive 218 ps after the clock plus 10% derate; SRAM inputs need 50 ps plus 10%.
# The error buffer read is a 32-to-1 multiplexer after a flip-flop, taken as 300 ps.
cat > "$work/rls_engine.sta.tcl" <<SCRIPT
foreach library [glob $work/lib/*.lib] {
    read_liberty \$library
}
read_liberty $sequential
read_verilog $work/rls_engine.v
link_design rls_engine
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty 28 [get_clocks clk]
set_input_delay 240 -clock clk [get_ports {snapshot_data0* snapshot_data1* covariance0_read_data* covariance1_read_data* coefficient_read_data*}]
set_input_delay 300 -clock clk [get_ports error_data*]
set_input_delay 300 -clock clk [get_ports {param_* start_* stop_valid covariance_reset_valid pass_* readback_*}]
set_output_delay 55 -clock clk [get_ports {covariance0_* covariance1_* coefficient_* snapshot_*}]
set_output_delay 300 -clock clk [get_ports {coef_* commit_request pass_done row_* engine_idle calibration_running init_done error_index* readback_data*}]
set_load 3.898 [all_outputs]
set_load 1.0 [get_nets *]
set_timing_derate -late 1.05
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_wns
report_tns
SCRIPT

# OpenSTA reads no signed declarations
sed -i 's/ signed / /' "$work/rls_engine.v"

echo "timing the mapped netlist ($thresholds)"
sta -no_init -exit "$work/rls_engine.sta.tcl" > "$work/rls_engine.timing" 2>&1 || true
grep -E "^wns|^tns" "$work/rls_engine.timing" || { tail -20 "$work/rls_engine.timing"; exit 1; }
