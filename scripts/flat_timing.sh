#!/bin/bash
# Flat timing of the top and its lanes

set -u

usage="usage: scripts/flat_timing.sh [--stage STAGE] [--lane-db ODB] [--top-db ODB] [--out DIR] [--jobs N]
  --stage     flow stage of both levels: 3_place, 4_cts, 5_route or 6_final (3_place)
  --lane-db   lane database (build/scx_lane/STAGE.odb)
  --top-db    top database (build/scx_top/STAGE.odb)
  --jobs      sessions run at once, one thread each (3)"
stage=3_place
lane_db=""
top_db=""
out=build/own/flat
jobs=3

while [ $# -gt 0 ]; do
    case "$1" in
        --stage) stage=$2; shift 2 ;;
        --lane-db) lane_db=$2; shift 2 ;;
        --top-db) top_db=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        -h|--help) echo "$usage"; exit 0 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
[ -n "$lane_db" ] || lane_db=build/scx_lane/$stage.odb
[ -n "$top_db" ] || top_db=build/scx_top/$stage.odb

fail() {
    echo "flat_timing: $1" >&2
    echo "FLAT TIMING FAIL"
    exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "cannot enter $root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Find the tools and the databases
for tool in openroad sta timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in "$lane_db" "$top_db"; do
    [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$out/reports" || fail "cannot make $out"

# Judge the clocks and parasitics from the stages of the databases
tree=1
for file in "$lane_db" "$top_db"; do
    case $(basename "$file") in
        [456]_*) ;;
        *) tree=0 ;;
    esac
done
extracted=1
for file in "$lane_db" "$top_db"; do
    [ "$(basename "$file")" = 6_final.odb ] || extracted=0
done
if [ $extracted -eq 1 ]; then
    lane_spef=$(dirname "$lane_db")/6_final.spef
    top_spef=$(dirname "$top_db")/6_final.spef
    for file in "$lane_spef" "$top_spef"; do
        [ -f "$file" ] || fail "missing file $file"
    done
    echo "flat_timing: extracted parasitics $lane_spef and $top_spef"
else
    lane_spef=$out/scx_lane_estimate.spef
    top_spef=$out/scx_top_estimate.spef
    echo "flat_timing: no extraction at this stage, so the wires are estimated from placement"
fi

# Write each level's netlist, and the wire estimate where needed
netlist() {
    local database=$1 name=$2 spef=$3
    echo "flat_timing: writing $out/$name.v from $database"
    local estimate=""
    [ $extracted -eq 1 ] || estimate=$spef
    FLAT_NETLIST=$out/$name.v FLAT_ESTIMATE=$estimate \
        openroad -no_init -no_splash -exit -threads 1 -db "$database" scripts/flat_netlist.tcl \
        > "$out/${name}_netlist.log" 2>&1 || fail "the netlist of $database failed, see $out/${name}_netlist.log"
    grep '^flat_netlist:' "$out/${name}_netlist.log"
}
netlist "$lane_db" scx_lane "$lane_spef" &
lane_job=$!
netlist "$top_db" scx_top "$top_spef" || fail "no top netlist"
wait $lane_job || fail "no lane netlist"

# Time each mode at SS and FF, each in a session of its own
sessions=()
for mode in func shift capture; do
    for corner in ss ff; do
        sessions+=("$mode $corner")
    done
done

# Once the tree is built, the port budgets count from the register that the
# top alone gives (scripts/flat_reference.tcl): a session of the top's
# database with the lanes' views finds it for each mode and corner, and the
# flat session reads a copy of the constraints that names that register in
# place of at_mean_arrival. Without it the flat netlist's lane flops move
# the mean, and every port path is timed against another reference.
lane_views=${FLAT_LANE_VIEWS:-build/scx_lane/abstract}
mkdir -p "$out/sdc"
if [ $tree -eq 1 ]; then
    echo "flat_timing: reference registers from $top_db with the lane views in $lane_views"
    export FLAT_TOP_DB=$top_db FLAT_TOP_SPEF=$top_spef FLAT_LANE_VIEWS=$lane_views
    printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -L 1 sh -c \
        'FLAT_MODE=$0 FLAT_CORNER=$1 timeout 1800 openroad -no_init -no_splash -threads 1 -exit scripts/flat_reference.tcl \
            > "'"$out"'/sdc/$0_$1_reference.log" 2>&1; echo "flat_timing: reference $0 $1 ended with exit $?"'
    for session in "${sessions[@]}"; do
        set -- $session
        log=$out/sdc/$1_$2_reference.log
        grep -q '^REFERENCE ' "$log" 2>/dev/null || { grep -E '^(FAIL|Error)' "$log"; fail "no reference register for $1 $2, see $log"; }
        copy=$out/sdc/$1_$2
        rm -rf "$copy"
        mkdir -p "$copy/constraints"
        cp -r constraints/common constraints/scx_top "$copy/constraints/" || fail "cannot copy the constraints"
        sed -i "s|source constraints/|source $copy/constraints/|" "$copy"/constraints/*/*.sdc
        while read -r word clock pin; do
            escaped=$(printf '%s' "$pin" | sed 's/\[/\\\\[/g; s/\]/\\\\]/g')
            sed -i "s|\[at_mean_arrival $clock\]|[list -clock $clock -reference_pin [get_pins {$escaped}]]|" "$copy"/constraints/*/*.sdc
            echo "flat_timing: $1 $2 $clock budgets count from $pin"
        done < <(grep '^REFERENCE ' "$log")
        if grep -n 'at_mean_arrival' "$copy"/constraints/*/*.sdc; then
            fail "$1 $2: a clock above has no reference register"
        fi
    done
fi
echo "flat_timing: ${#sessions[@]} sessions, $jobs at a time, clocks $([ $tree -eq 1 ] && echo propagated || echo ideal)"
export FLAT_NETLISTS=$out FLAT_TREE=$tree FLAT_LANE_SPEF=$lane_spef FLAT_TOP_SPEF=$top_spef FLAT_REPORTS=$out/reports
printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -L 1 sh -c \
    'FLAT_MODE=$0 FLAT_CORNER=$1 FLAT_SDC_DIR='"$out"'/sdc/$0_$1 timeout 3600 sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
        > "$FLAT_REPORTS/$0_$1.log" 2>&1; echo "flat_timing: $0 $1 ended with exit $?"'

# Gather the results
failed=0
printf '%-8s %-3s %10s %10s %14s %14s %8s\n' mode corner setup_ps hold_ps cross_setup cross_hold slews
for session in "${sessions[@]}"; do
    set -- $session
    log=$out/reports/$1_$2.log
    result=$(grep '^RESULT ' "$log" 2>/dev/null)
    if [ -z "$result" ]; then
        echo "flat_timing: $1 $2 gave no result:"
        grep -E '^(FAIL|Error)' "$log" 2>/dev/null || tail -3 "$log"
        failed=1
        continue
    fi
    set -- $result
    printf '%-8s %-3s %10s %10s %14s %14s %8s\n' "$2" "$3" "$5" "$7" "$9" "${11}" "${13}"
    grep -q '^PASS ' "$log" || failed=1
done
grep -h '^flat_timing .*: worst' "$out"/reports/*.log | sort -t, -k1,1 > "$out/worst_paths.txt"
echo "flat_timing: worst paths in $out/worst_paths.txt, reports in $out/reports"
if [ $failed -ne 0 ]; then
    echo "FLAT TIMING FAIL"
    exit 1
fi
echo "FLAT TIMING PASS"
