#!/bin/bash
# View check on a LEF with a moved pin
set -uo pipefail
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
cases=$PWD/tests/cases/view_check_bad
work=$(mktemp -d /tmp/view_check_bad.XXXXXX)
failures=0
echo "bad_case: work in $work"

# Build the case's database from its DEF
cat > "$work/load.tcl" <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $cases/block.def
write_db $work/block.odb
EOF
if ! openroad -exit -no_init -no_splash -threads 1 "$work/load.tcl" > "$work/load.log" 2>&1; then
    cat "$work/load.log"
    echo "bad_case: FAIL, the case's DEF does not load"
    exit 1
fi

# Move pin z by one M5 pitch (0.048 um) in the copy
awk '/^  PIN z$/ { inside = 1 }
     inside && $1 == "RECT" { $2 = sprintf("%.3f", $2 + 0.048); $4 = sprintf("%.3f", $4 + 0.048); $0 = "        " $0; inside = 0 }
     { print }' "$cases/block.lef" > "$work/moved.lef"
if cmp -s "$cases/block.lef" "$work/moved.lef"; then
    echo "bad_case: FAIL, pin z was not moved"
    exit 1
fi
diff "$cases/block.lef" "$work/moved.lef" | sed 's/^/    /'

# Run the LEF part of the view check on one LEF
check_lef() {
    local name=$1 lef=$2
    env VIEW_DB="$work/block.odb" VIEW_LEF="$lef" VIEW_CHECK_DIR="$work/$name" \
        bash scripts/view_check/run.sh view_case lef > "$work/$name.log" 2>&1
    local status=$?
    grep -E '^    lef: |^lef ' "$work/$name.log"
    return $status
}

# Refuse the moved pin, and nothing else
echo "bad_case: moved.lef, pin z moved 0.048 um east, must fail"
check_lef moved "$work/moved.lef"
status=$?
log=$work/moved/view_case/lef.log
if [ $status -eq 1 ] && grep -q 'lef: failure: pin z: LEF shape M5 (8.052 0 8.076 0.24) is not in the database' "$log" \
    && grep -q 'lef: failure: pin z: database shape M5 (8.004 0 8.028 0.24) is not in the LEF' "$log" \
    && grep -q '5 pins agree, 1 differ' "$log" && grep -q '^lef: FAIL  2 failures' "$log"; then
    echo "bad_case: pass, the moved pin is refused"
else
    echo "bad_case: FAIL, the check did not refuse pin z alone (exit $status, see $log)"
    failures=$((failures + 1))
fi

# Accept the abstract as written
echo "bad_case: block.lef, as written, must pass"
check_lef good "$cases/block.lef"
status=$?
log=$work/good/view_case/lef.log
if [ $status -eq 0 ] && grep -q '^lef: PASS  die 10.8 x 8.64 um, 6 pins, 6 shapes, obstructions on 6 used layers' "$log"; then
    echo "bad_case: pass, the abstract is accepted"
else
    echo "bad_case: FAIL, the check did not accept the abstract (exit $status, see $log)"
    failures=$((failures + 1))
fi

echo "bad_case: $failures failures"
[ $failures -eq 0 ]
