#!/usr/bin/env bash
# Hand-off view check
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
time_limit=${VIEW_CHECK_TIME_LIMIT:-1800}
tolerance=${VIEW_TOLERANCE:-1}
python=${VIEW_PYTHON:-python3}

usage() {
    echo "usage: bash scripts/view_check/run.sh rxbf_tile|rxbf [lef] [slow] [fast] [typical]" >&2
    exit 2
}

# Run one step, show its own lines as they come and set result, summary and elapsed
run_step() {
    local name=$1 log=$2
    shift 2
    local started=$SECONDS
    echo "view_check: $name ..."
    timeout "$time_limit" "$@" 2>&1 | tee "$log" | grep --line-buffered -E "^$name: " \
        | grep --line-buffered -vE "^$name: (PASS|FAIL)  " | sed -u 's/^/    /'
    local status=${PIPESTATUS[0]}
    elapsed=$((SECONDS - started))
    local line
    line=$(grep -E "^$name: (PASS|FAIL)  " "$log" | tail -n 1)
    summary=${line#*: ????  }
    if [ "$status" -eq 0 ] && [[ $line == "$name: PASS  "* ]]; then
        result=PASS
    else
        result=FAIL
        if [ "$status" -eq 124 ]; then
            summary="timed out after $time_limit s"
        elif [ -z "$line" ]; then
            summary="no result (exit $status), see $log"
        elif [ "$status" -eq 0 ]; then
            summary="$summary (exit 0 on a failure, see $log)"
        fi
    fi
    if [ "$result" = PASS ]; then
        echo "view_check: $name PASS ($elapsed s)"
    else
        echo "view_check: $name FAIL ($elapsed s), $summary"
    fi
}

level=${1:-}
[ -n "$level" ] || usage
shift
parts=("$@")
[ ${#parts[@]} -gt 0 ] || parts=(lef slow fast typical)
for part in "${parts[@]}"; do
    case $part in lef | slow | fast | typical) ;; *) usage ;; esac
done
case $level in
    rxbf_tile | rxbf) ;;
    *) [ -n "${VIEW_DB:-}" ] || usage ;;
esac

# Find the inputs of the level
#
# VIEW_DB, VIEW_DIR, VIEW_LEF and VIEW_SDC replace the flow's files, for a test case. VIEW_RESULTS
# and VIEW_STAMP name another build of the level, such as the ECO of the top.
results=${VIEW_RESULTS:-$root/build/flow/$level/results/asap7/$level/base}
database=${VIEW_DB:-$results/6_final.odb}
spef=${VIEW_SPEF:-${database%.odb}.spef}
views=${VIEW_DIR:-$root/build/flow/$level/views}
lef=${VIEW_LEF:-$views/$level.lef}
sdc=${VIEW_SDC:-$root/constraints/$level.sdc}
tile_views=${VIEW_TILE_DIR:-$root/build/flow/rxbf_tile/views}
work=${VIEW_CHECK_DIR:-$root/build/view_check}/$level
mkdir -p "$work" || { echo "view_check: FAIL, cannot write $work"; exit 1; }
echo "view_check: $level, $database"
echo "view_check: views in $views, logs in $work"

rows=()
passed=0
failed=0
record() {
    rows+=("$(printf '%-16s %-6s %5s  %s' "$1" "$result" "${elapsed}s" "$summary")")
    if [ "$result" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# Refuse views that the flow has not finished writing
stamp=${VIEW_STAMP:-$root/build/flow/$level/stamps/views.done}
if [ -n "${VIEW_STAMP:-}" ] || [ -z "${VIEW_DB:-}${VIEW_DIR:-}${VIEW_LEF:-}" ] && [ ! -e "$stamp" ]; then
    result=FAIL elapsed=0 summary="$stamp not found, the views are not complete"
    echo "view_check: $summary"
    record stamp
fi
command -v openroad > /dev/null || { echo "view_check: FAIL, openroad not on PATH"; exit 1; }

# Compare the LEF with the database
for part in "${parts[@]}"; do
    [ "$part" = lef ] || continue
    run_step lef "$work/lef.log" env VIEW_DB="$database" VIEW_LEF="$lef" \
        openroad -python -exit -no_init -threads 1 "$here/lef_check.py"
    record lef
done

# Compare each Liberty view with the routed timing of its corner
for corner in "${parts[@]}"; do
    [ "$corner" = lef ] && continue
    table=$work/routed_$corner.tsv
    rm -f "$table"
    run_step "routed $corner" "$work/routed_$corner.log" env VIEW_CORNER="$corner" \
        VIEW_DB="$database" VIEW_SPEF="$spef" VIEW_SDC="$sdc" VIEW_TABLE="$table" VIEW_TILE_VIEWS="$tile_views" \
        openroad -exit -no_init -threads 1 "$here/routed_timing.tcl"
    routed_time=$elapsed
    if [ "$result" = PASS ]; then
        run_step "liberty $corner" "$work/liberty_$corner.log" "$python" "$here/liberty_check.py" \
            --cell "$level" --corner "$corner" --view "$views/${level}_$corner.lib" --routed "$table" \
            --report "$work/table_$corner.txt" --tolerance "$tolerance"
        elapsed=$((elapsed + routed_time))
    fi
    record "liberty $corner"
done

# Print the table
echo
echo "View check of $level (logs and full tables in $work)"
printf '%-16s %-6s %5s  %s\n' check result time figures
printf '%s\n' "${rows[@]}"
echo "view_check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
