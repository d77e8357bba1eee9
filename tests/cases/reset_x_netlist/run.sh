#!/bin/bash
# Reset simulation of a netlist or the RTL with one register's reset cut
# Usage, from the root of the patched sources: tests/cases/reset_x_netlist/run.sh TOP_NETLIST TILE_NETLIST [REGISTER]
#        or, from the root of any sources:     tests/cases/reset_x_netlist/run.sh rtl [INSTANCE.REGISTER]
set -uo pipefail

here=tests/cases/reset_x_netlist
work=build/reset_x_netlist_bad

verdict() {
    echo "reset_x_netlist bad case: $1 ($2)"
    [ "$1" = PASS ]
    exit
}

if [ "${1:-}" = rtl ]; then
    register=${2:-pass_control.pass_active}
    work=build/reset_x_rtl_bad
    rm -rf "$work"
    mkdir -p "$work/source/tests"
    cp -r rtl sim "$work/source/"
    cp -r tests/reset_x "$work/source/tests/"

    # Cut the reset in the copy of the RTL
    echo "reset_x_netlist: cutting the reset of $register in the RTL"
    python3 "$here/cut_reset.py" --register "$register" --rtl rtl --out "$work/source/rtl" || verdict FAIL "no RTL written"

    # Run the check in the copy, which must find the unknown register
    echo "reset_x_netlist: running the reset simulation on the RTL in $work/source"
    (cd "$work/source" && bash tests/reset_x/run.sh 8) | tee "$work/check.log"
    status=${PIPESTATUS[0]}
    [ "$status" -ne 0 ] || verdict FAIL "the check passed with the reset of $register cut in the RTL"
    grep -q '^reset_x: FAIL, [0-9]* cycles with an unknown control output' "$work/check.log" \
        || verdict FAIL "the check ended with status $status and no verdict, see $work/check.log"
    verdict PASS "the check failed with the reset of $register cut in the RTL"
fi

register=${3:-rls_engine.coef_valid}
[ $# -ge 2 ] || verdict FAIL "give the top and the tile netlist"
grep -q RESET_X_NETLIST tests/reset_x/run.sh || verdict FAIL "tests/reset_x/run.sh has no netlist mode, run from the patched sources"
rm -rf "$work"
mkdir -p "$work"

# Write the copy with the cut register
echo "reset_x_netlist: cutting the reset of $register"
python3 "$here/cut_reset.py" --register "$register" --out "$work" --top "$1" --tile "$2" || verdict FAIL "no netlist written"
top=$1
tile=$2
[ -f "$work/rxbf.v" ] && top=$work/rxbf.v
[ -f "$work/rxbf_tile.v" ] && tile=$work/rxbf_tile.v

# Run the check, which must find the unknown register
echo "reset_x_netlist: running the reset simulation on $top and $tile"
RESET_X_NETLIST=$top RESET_X_TILE_NETLIST=$tile RESET_X_WORK=$work/run bash tests/reset_x/run.sh 8 | tee "$work/check.log"
status=${PIPESTATUS[0]}
[ "$status" -ne 0 ] || verdict FAIL "the check passed with the reset of $register cut"
grep -q '^reset_x: FAIL, [0-9]* cycles with an unknown control output' "$work/check.log" \
    || verdict FAIL "the check ended with status $status and no verdict, see $work/check.log"
verdict PASS "the check failed with the reset of $register cut"
