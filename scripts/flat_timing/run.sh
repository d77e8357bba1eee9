#!/usr/bin/env bash
# Flat timing of rxbf
set -uo pipefail
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: $0 [--place] [--no-spef] [--selftest|--selftest-slew] [slow|fast|all] [func|shift|all]" >&2
    exit 2
}

place=0
no_spef=0
selftest=0
corners=(slow fast)
modes=(func shift)
while [ $# -gt 0 ]; do
    case $1 in
        --place) place=1 ;;
        --no-spef) no_spef=1 ;;
        --selftest) selftest=1 ;;
        --selftest-slew) selftest=2 ;;
        slow | fast) corners=("$1") ;;
        func | shift) modes=("$1") ;;
        all) ;;
        *) usage ;;
    esac
    shift
done

unset FLAT_SQUEEZE FLAT_SLEW_LIMIT
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${FLAT_OUT:-build/flat_timing}
timeout=${FLAT_TIMEOUT:-1200}
tile_results=${TILE_RESULTS:-build/flow/rxbf_tile/results/asap7/rxbf_tile/base}
top_results=${TOP_RESULTS:-build/flow/rxbf/results/asap7/rxbf/base}
export FLAT_SDC=${FLAT_SDC:-constraints/rxbf.sdc}
export FLAT_CLOCKS=${FLAT_CLOCKS:-propagated}
mkdir -p "$out"

# Routed inputs
export FLAT_TOP_NETLIST=${TOP_NETLIST:-$top_results/6_final.v}
export FLAT_TILE_NETLIST=${TILE_NETLIST:-$tile_results/6_final.v}
export FLAT_TOP_SPEF=${TOP_SPEF:-$top_results/6_final.spef}
export FLAT_TILE_SPEF=${TILE_SPEF:-$tile_results/6_final.spef}

# Write placement inputs when asked
# The placement database has no clock tree yet, so these runs use ideal clocks. The SPEF is the
# placement estimate and only proves that the parasitics reach every level.
if [ $place -eq 1 ]; then
    lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
    slow_libs=""
    for threshold in LVT RVT SLVT; do
        for stem in AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz; do
            slow_libs+=" $lib_dir/asap7sc7p5t_${stem/\%/${threshold}_SS_nldm}"
        done
    done
    slow_libs+=" $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib"

    place_failed=0
    for level in rxbf_tile rxbf; do
        results=$tile_results
        extra=""
        if [ $level = rxbf ]; then
            results=$top_results
            extra=" $tile_results/rxbf_tile_slow.lib"
        fi
        odb=$results/3_place.odb
        netlist=$out/place/${level}_3_place.v
        spef=$out/place/${level}_3_place.spef
        if [ ! -f "$odb" ]; then
            echo "flat_timing: missing $odb" >&2
            place_failed=1
            continue
        fi
        if [ "$netlist" -nt "$odb" ] && [ "$spef" -nt "$odb" ]; then
            echo "flat_timing: $level placement netlist is current"
            continue
        fi
        mkdir -p "$out/place"
        echo "flat_timing: writing the $level placement netlist and wire estimate"
        FLAT_ODB=$odb FLAT_NETLIST=$netlist FLAT_SPEF=$spef FLAT_LIBERTY="$slow_libs$extra" \
            openroad -no_init -exit -threads 1 scripts/flat_timing/place_netlist.tcl \
            > "$out/place/$level.log" 2>&1 &
    done
    for job in $(jobs -p); do
        wait "$job" || place_failed=1
    done
    for level in rxbf_tile rxbf; do
        [ -s "$out/place/${level}_3_place.v" ] && [ -s "$out/place/${level}_3_place.spef" ] || place_failed=1
    done
    if [ $place_failed -ne 0 ]; then
        echo "flat_timing: placement inputs could not be written, see $out/place/"
        echo "flat_timing: FAIL"
        exit 1
    fi

    export FLAT_TOP_NETLIST=$out/place/rxbf_3_place.v
    export FLAT_TILE_NETLIST=$out/place/rxbf_tile_3_place.v
    export FLAT_TOP_SPEF=$out/place/rxbf_3_place.spef
    export FLAT_TILE_SPEF=$out/place/rxbf_tile_3_place.spef
    export FLAT_CLOCKS=ideal
fi

if [ $no_spef -eq 1 ]; then
    export FLAT_TOP_SPEF=""
    export FLAT_TILE_SPEF=""
fi

# Self-test on one session
# The clock is squeezed by 40% of its period, which no placement or routing can close, so the
# session must report negative setup slack and fail.
if [ $selftest -eq 1 ]; then
    corners=(slow)
    modes=(func)
    export FLAT_SQUEEZE=376
    out=$out/selftest
    mkdir -p "$out"
fi
# The slew self-test limits every pin to 20 ps, under the slew of most clock and data pins, so the
# session must count pins over their limit and fail.
if [ $selftest -eq 2 ]; then
    corners=(slow)
    modes=(func)
    export FLAT_SLEW_LIMIT=20
    out=$out/selftest_slew
    mkdir -p "$out"
fi

echo "flat_timing: top   $FLAT_TOP_NETLIST"
echo "flat_timing: tile  $FLAT_TILE_NETLIST"
echo "flat_timing: SPEF  ${FLAT_TOP_SPEF:-none}, ${FLAT_TILE_SPEF:-none}"
echo "flat_timing: clocks $FLAT_CLOCKS"

# Start one session per corner and mode
declare -A pids
trap 'kill $(jobs -p) 2> /dev/null' EXIT
started=$SECONDS
for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
        log=$out/${corner}_${mode}.log
        echo "flat_timing: start $corner $mode, log $log"
        rm -f "$out/${corner}_${mode}.paths"
        FLAT_CORNER=$corner SIGNOFF_MODE=$mode FLAT_REPORT=$out/${corner}_${mode}.paths \
            timeout "$timeout" sta -no_init -no_splash -exit -threads 1 scripts/flat_timing/session.tcl \
            > "$log" 2>&1 &
        pids[$corner/$mode]=$!
    done
done

# Judge each session
# Once the libraries are read, any warning or error fails the session even if its slack is met.
# This catches a SPEF net or pin that was not found, a module read twice and an SDC name that
# matches nothing.
verdict=PASS
selftest_seen=0
for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
        wait "${pids[$corner/$mode]}"
        status=$?
        log=$out/${corner}_${mode}.log
        result=$(grep -E "^flat_timing: result $corner $mode " "$log" | tail -n 1)
        complaints=$(sed -n '/^flat_timing: .*: reading .* and .*\.v$/,$p' "$log" | grep -E "^(Warning|Error)")
        line="$corner $mode"
        session=FAIL
        if [ $status -ne 0 ]; then
            line+=" session ended with status $status"
        elif [ -z "$result" ]; then
            line+=" no result"
        else
            set -- $result
            shift 4
            session=$1
            shift
            line+=" $*"
        fi
        if [ -n "$complaints" ]; then
            line+=" warnings=$(wc -l <<< "$complaints")"
            session=FAIL
        fi
        echo "flat_timing: $line -> $session"
        grep -E "^flat_timing: .*: problem:" "$log" | sed 's/^flat_timing: /    /'
        [ -z "$complaints" ] || head -n 10 <<< "$complaints" | sed 's/^/    /'
        if [ -s "$out/${corner}_${mode}.paths" ]; then
            grep -m 2 -E "^(Startpoint|Endpoint):" "$out/${corner}_${mode}.paths" | sed 's/^/    worst /'
        fi
        [ "$session" = PASS ] || verdict=FAIL
        if [ $selftest -eq 1 ] && [[ "$result" =~ wns=-[0-9] ]]; then
            selftest_seen=1
        fi
        if [ $selftest -eq 2 ] && [[ "$result" =~ max_slew=[1-9] ]] && grep -q "problem: .* over their transition limit" "$log"; then
            selftest_seen=1
        fi
    done
done
echo "flat_timing: $((SECONDS - started)) s"

if [ $selftest -eq 2 ]; then
    if [ "$verdict" = FAIL ] && [ $selftest_seen -eq 1 ]; then
        echo "flat_timing: FAIL on the 20 ps transition limit, as the self-test requires"
        echo "flat_timing: selftest PASS"
        exit 0
    fi
    echo "flat_timing: the 20 ps transition limit was not caught"
    echo "flat_timing: selftest FAIL"
    exit 1
fi
if [ $selftest -eq 1 ]; then
    if [ "$verdict" = FAIL ] && [ $selftest_seen -eq 1 ]; then
        echo "flat_timing: FAIL on the squeezed clock, as the self-test requires"
        echo "flat_timing: selftest PASS"
        exit 0
    fi
    echo "flat_timing: the squeezed clock was not caught"
    echo "flat_timing: selftest FAIL"
    exit 1
fi

if [ $no_spef -eq 1 ] || [ "$FLAT_CLOCKS" != propagated ]; then
    echo "flat_timing: development run, not a sign-off result"
    verdict=FAIL
fi
echo "flat_timing: $verdict"
[ "$verdict" = PASS ]
