#!/bin/bash
# Aspect check on fixed outlines
set -uo pipefail
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
cases=$PWD/tests/cases/floorplan_aspect
work=$PWD/build/flow_checks/aspect
failures=0

# Run the floorplan check on one outline as the top's floorplan database, with the top's aspect target.
# The outlines hold no cells, so the utilization target is set to zero to leave the aspect as the
# only item that can fail.
check_outline() {
    local outline=$1
    local dir=$work/$outline
    rm -rf "$dir"
    mkdir -p "$dir"
    cat > "$dir/load.tcl" <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $cases/$outline.def
write_db $dir/2_1_floorplan.odb
EOF
    if ! openroad -exit -no_init -no_splash -threads 1 "$dir/load.tcl" > "$dir/load.log" 2>&1; then
        cat "$dir/load.log"
        return 2
    fi
    env DESIGN_NAME=rxbf RESULTS_DIR="$dir" RXBF_STAGE_DB=2_1_floorplan.odb RXBF_CORE_UTIL=0 \
        MAX_ROUTING_LAYER=M7 RXBF_TOP_LAYER=M7 RXBF_SUPPLY_LAYER=M9 RXBF_ASPECT_MIN=2.8 RXBF_ASPECT_MAX=3.2 \
        openroad -exit -no_init -no_splash -threads 1 scripts/flow_checks/floorplan_check.tcl > "$dir/check.log" 2>&1
    local status=$?
    sed 's/^/    /' "$dir/check.log" | grep 'floorplan_check:'
    return $status
}

# Refuse the 2.2:1 outline with exactly the aspect failure
echo "aspect_case: die_2p2, 2.2:1, must fail"
check_outline die_2p2
status=$?
log=$work/die_2p2/check.log
if [ $status -eq 1 ] && grep -q 'floorplan_check: FAIL die 572.0 x 260.0 um, aspect 2.20, outside the target' "$log" \
    && grep -q 'floorplan_check: 1 failures' "$log"; then
    echo "aspect_case: pass, the 2.2:1 outline is refused"
else
    echo "aspect_case: FAIL, the check did not refuse the 2.2:1 outline on its aspect alone (exit $status)"
    failures=$((failures + 1))
fi

# Accept the 3.0:1 outline
echo "aspect_case: die_3p0, 3.0:1, must pass"
check_outline die_3p0
status=$?
log=$work/die_3p0/check.log
if [ $status -eq 0 ] && grep -q 'floorplan_check: pass die 780.0 x 260.0 um, aspect 3.00, within the target' "$log"; then
    echo "aspect_case: pass, the 3.0:1 outline is accepted"
else
    echo "aspect_case: FAIL, the check did not accept the 3.0:1 outline (exit $status)"
    failures=$((failures + 1))
fi

echo "aspect_case: $failures failures"
[ $failures -eq 0 ]
