#!/bin/bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/../.."

here=scripts/scan_shift
jobs=4
build_limit=1500
simulation_limit=600
seed=${SCAN_SHIFT_SEED:-1}

usage() {
    echo "usage: bash $here/run.sh [--selftest] LEVEL NETLIST [TILE_NETLIST]" >&2
    echo "LEVEL is rxbf_tile or rxbf, and rxbf also needs the netlist that defines rxbf_tile" >&2
    echo "scan_shift ${1:-?}: FAIL (bad arguments)"
    exit 2
}

selftest=0
if [ "${1:-}" = "--selftest" ]; then
    selftest=1
    shift
fi
[ $# -ge 2 ] && [ $# -le 3 ] || usage "${1:-}"
level=$1
netlist=$2
tile_netlist=${3:-}

finish() {
    local verdict=$1 detail=$2
    local name="scan_shift $level"
    [ $selftest -eq 1 ] && name="$name selftest"
    echo "$name: $verdict ($detail)"
    [ "$verdict" = PASS ] && exit 0
    exit 1
}

elapsed() {
    echo "$((SECONDS - $1)) s"
}

# Run one shift check in a work folder, setting reason or lengths
shift_check() {
    local work=$1 design=$2 tile=$3
    local started=$SECONDS
    reason=""
    lengths=""
    rm -rf "$work"
    mkdir -p "$work"

    local inputs=("$design")
    [ -n "$tile" ] && inputs+=("$tile")
    local file
    for file in "${inputs[@]}"; do
        if [ ! -s "$file" ]; then
            reason="netlist $file missing or empty"
            return 1
        fi
    done

    # Write cell models from the Liberty files
    echo "scan_shift: cell models from the ASAP7 Liberty files"
    local libraries=()
    if [ -n "${FLOW_HOME:-}" ]; then
        mapfile -t libraries < <(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_TT_nldm_*.lib* 2>/dev/null | grep -v FAKE)
    fi
    if [ ${#libraries[@]} -lt 15 ]; then
        reason="ASAP7 Liberty files not found under \$FLOW_HOME (${#libraries[@]} of 15)"
        return 1
    fi
    local script=""
    for file in "${libraries[@]}"; do
        script+="read_liberty -ignore_miss_func $file; "
    done
    if ! timeout 300 yosys -q -p "$script write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1; then
        reason="yosys could not write the cell models (see $work/cells.log)"
        return 1
    fi

    # Trace the chains through the netlist
    echo "scan_shift: tracing chains"
    local trace=(python3 "$here/scan_chains.py" --level "$level" --out "$work" --models "$work/cells.v")
    for file in "${inputs[@]}"; do
        trace+=(--netlist "$file")
    done
    for file in sim/*.v; do
        trace+=(--models "$file")
    done
    timeout 600 "${trace[@]}" 2>&1 | tee "$work/trace.log"
    local status=${PIPESTATUS[0]}
    if [ "$status" -ne 0 ]; then
        if [ -s "$work/reason.txt" ]; then
            reason="trace: $(head -n 1 "$work/reason.txt")"
        elif [ "$status" -eq 124 ]; then
            reason="trace timed out after 600 s"
        else
            reason="tracer ended with status $status (see $work/trace.log)"
        fi
        return 1
    fi
    echo "scan_shift: traced in $(elapsed $started)"

    # Build the simulation, with the tile as its own block at the top
    echo "scan_shift: building the simulation with Verilator"
    local build_started=$SECONDS
    local options=(--cc --exe --main --timing --top-module scan_shift_tb
        -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique
        -I"$work" -Mdir "$work/obj" -j $jobs)
    local sources=("$here/scan_shift_tb.sv" "$work/cells.v" "$work/extra_models.v" sim/*.v "${inputs[@]}")
    local makefile=Vscan_shift_tb.mk target=default
    if [ "$level" = rxbf ]; then
        printf '`verilator_config\nhier_block -module "rxbf_tile"\n' > "$work/blocks.vlt"
        options+=(--hierarchical "$work/blocks.vlt")
        makefile=Vscan_shift_tb_hier.mk
        target=hier_build
    fi

    # Compile without optimisation, because the compile takes minutes and the run seconds
    (
        set -e
        timeout $build_limit verilator "${options[@]}" "${sources[@]}"
        timeout $build_limit make -s -j $jobs -C "$work/obj" -f $makefile $target \
            OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0
    ) > "$work/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$work/obj/Vscan_shift_tb" ]; then
        grep -m 5 -E '%Error|error:|Terminated' "$work/build.log"
        reason="Verilator build failed or timed out (see $work/build.log)"
        return 1
    fi
    echo "scan_shift: built in $(elapsed $build_started)"

    # Shift the pattern through every chain
    echo "scan_shift: simulating"
    timeout $simulation_limit "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+$seed \
        +seed=$seed 2>&1 | tee "$work/simulation.log" | grep -v '^- '
    status=${PIPESTATUS[0]}
    if grep -q '^scan_shift_tb: PASS' "$work/simulation.log" && [ "$status" -eq 0 ]; then
        lengths=$(head -n 1 "$work/lengths.txt")
        echo "scan_shift: done in $(elapsed $started)"
        return 0
    fi
    local first
    first=$(grep -m 1 'mismatch' "$work/simulation.log" | sed 's/^scan_shift_tb: //')
    if [ -n "$first" ]; then
        reason="simulation: $first"
    elif [ "$status" -eq 124 ]; then
        reason="simulation timed out after $simulation_limit s"
    else
        reason="simulation ended with status $status and no verdict (see $work/simulation.log)"
    fi
    return 1
}

# Check the arguments and tools
case $level in
    rxbf_tile | rxbf) ;;
    *) finish FAIL "unknown level $level" ;;
esac
for tool in yosys verilator python3 make timeout; do
    command -v $tool > /dev/null || finish FAIL "$tool not on PATH"
done
if [ "$level" = rxbf ] && [ -z "$tile_netlist" ]; then
    echo "scan_shift: no tile netlist given, so $netlist must define rxbf_tile itself"
fi

root=build/scan_shift
started=$SECONDS

if [ $selftest -eq 0 ]; then
    shift_check "$root/$level" "$netlist" "$tile_netlist" || finish FAIL "$reason"
    chains=$(wc -w <<< "$lengths")
    echo "scan_shift: total $(elapsed $started)"
    finish PASS "$chains chains, lengths $lengths"
fi

# Check the unchanged netlist, then expect each mutation to fail at its own stage
work=$root/selftest_$level
echo "scan_shift: selftest, unchanged netlist"
shift_check "$work/unchanged" "$netlist" "$tile_netlist" || finish FAIL "unchanged netlist fails: $reason"
cp "$work/unchanged/chains.txt" "$work/chains.txt"

caught=0
mutations="tie-si swap-si tie-se"
declare -A expected=([tie-si]="trace: .* breaks after" [swap-si]="trace: .* on no chain" [tie-se]="simulation: chain .* mismatch")
for mutation in $mutations; do
    echo "scan_shift: selftest, mutation $mutation"
    python3 "$here/mutate.py" "$mutation" --level "$level" --netlist "$netlist" \
        --chains "$work/chains.txt" --out "$work/$mutation.v" || finish FAIL "mutation $mutation not written"
    if shift_check "$work/$mutation" "$work/$mutation.v" "$tile_netlist"; then
        echo "scan_shift: mutation $mutation passed the check"
    elif grep -qE "${expected[$mutation]}" <<< "$reason"; then
        echo "scan_shift: mutation $mutation caught: $reason"
        caught=$((caught + 1))
    else
        echo "scan_shift: mutation $mutation failed for another reason: $reason"
    fi
done
total=$(wc -w <<< "$mutations")
echo "scan_shift: total $(elapsed $started)"
[ $caught -eq "$total" ] || finish FAIL "$caught of $total mutations caught"
finish PASS "$caught of $total mutations caught"
