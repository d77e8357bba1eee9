#!/bin/bash
# Tile cell count
# Usage, from the repository root: tests/unit/tile/cell_count.sh [DIAGONALS ...]
# Flip-flops map to DFFHQNx1 here. Scan insertion swaps each for a scan flip-flop, so the count holds.

set -euo pipefail

work=build/tile/synth
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work/lib"

# ABC drive and load, as the ASAP7 platform sets them
printf 'set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n' > "$work/abc.constr"

# Unpack the SS libraries once
for group in AO INVBUF OA SIMPLE; do
    for file in "$kit"/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz; do
        target=$work/lib/$(basename "$file" .gz)
        [ -s "$target" ] || zcat "$file" > "$target"
    done
done
sequential=$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
combinational=""
for file in "$work"/lib/*.lib; do
    combinational="$combinational -liberty $file"
done

for diagonals in "${@:-5 4 3}"; do
    source_dir=$work/rtl_d$diagonals
    rm -rf "$source_dir"
    mkdir -p "$source_dir"
    cp rtl/rxbf_tile.v rtl/tile_*.v rtl/clock_gate.v "$source_dir"/
    sed "s/DIAGONALS = [0-9]*/DIAGONALS = $diagonals/" rtl/rxbf_params.vh > "$source_dir/rxbf_params.vh"

    cat > "$work/tile_d$diagonals.ys" <<SCRIPT
read_liberty -lib $sequential
read_verilog -I $source_dir $source_dir/rxbf_tile.v $source_dir/tile_band.v $source_dir/tile_coefficients.v $source_dir/tile_lane.v $source_dir/tile_round.v $source_dir/tile_steer.v $source_dir/tile_weights.v $source_dir/clock_gate.v
hierarchy -check -top rxbf_tile
synth -top rxbf_tile -flatten ${BOOTH:-} -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
opt_clean -purge
rename -wire -suffix _reg t:\$_*DFF*
dfflegalize -cell \$_DFF_P_ x
dfflibmap -liberty $sequential -dont_use DFFHQx4*
abc -D 941 -script $FLOW_HOME/scripts/abc_speed.script -constr $work/abc.constr $combinational -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
setundef -zero
write_verilog -noattr $work/tile_d$diagonals.v
tee -o $work/tile_d$diagonals.stat stat -liberty $sequential $combinational
SCRIPT

    echo "synthesising DIAGONALS = $diagonals"
    yosys -q -l "$work/tile_d$diagonals.log" -s "$work/tile_d$diagonals.ys" > /dev/null
    cells=$(awk '/cells$/ {print $1; exit}' "$work/tile_d$diagonals.stat")
    flops=$(grep -E "DFFHQNx1_ASAP7_75t_R" "$work/tile_d$diagonals.stat" | awk '{print $1; exit}')
    area=$(awk '/Chip area/ {print $NF; exit}' "$work/tile_d$diagonals.stat")
    echo "DIAGONALS = $diagonals: $cells cells, $flops flip-flops, $area um2"
done
