#!/bin/bash
# Whole sign-off of both levels and the project's own checks

set -u

usage="usage: scripts/signoff_all.sh [--part lane|top|all] [--jobs N] [--record] [--skip-signoff]
  --part          the lane's sign-off and own checks, the top's and those
                  across both levels, or all of them (all)
  --jobs          threads for signoff and the own checks (8)
  --record        renews runs/signoff.csv from each level's whole run
  --skip-signoff  runs the own checks only"
part=all
jobs=8
record=()
skip_signoff=0
while [ $# -gt 0 ]; do
    case "$1" in
        --part) part=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --record) record=(--record); shift ;;
        --skip-signoff) skip_signoff=1; shift ;;
        -h|--help) echo "$usage"; exit 0 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done

case "$part" in
    lane|top|all) ;;
    *) echo "$usage" >&2; exit 2 ;;
esac
lane=0
top=0
[ "$part" != top ] && lane=1
[ "$part" != lane ] && top=1

cd "$(dirname "$0")/.." || exit 1
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/signoff
mkdir -p "$out"
results=()
failed=0

# Run one step, keep its log, and take its last line as the verdict
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "=== $name: $*"
    "$@" < /dev/null > "$out/$name.log" 2>&1
    local status=$?
    local verdict
    verdict=$(tail -1 "$out/$name.log")
    if [ $status -ne 0 ]; then
        failed=$((failed + 1))
        results+=("FAIL  $name: exit $status, $verdict")
    else
        results+=("PASS  $name: $verdict")
    fi
    echo "--- $name in $((SECONDS - started)) s: exit $status, $verdict"
}

# Require each final database of the part before anything runs. The top's
# part reads the lane's too.
levels=(scx_lane)
[ $top -eq 1 ] && levels+=(scx_top)
for level in "${levels[@]}"; do
    for file in build/$level/6_final.odb build/$level/6_final.spef build/$level/6_final.gds; do
        if [ ! -f "$file" ]; then
            echo "signoff_all: missing $file; run make gds-lane views-lane gds-top views-top first"
            echo "SIGNOFF ALL FAIL"
            exit 1
        fi
    done
done
if [ $lane -eq 0 ] && [ ! -f build/signoff/scx_lane/report.json ]; then
    echo "signoff_all: the top's part needs the lane's sign-off run; run --part lane first"
    echo "SIGNOFF ALL FAIL"
    exit 1
fi

# The top's own checks that read no sign-off result (scan shift, BIST on the
# final netlists, flat timing) run beside the top's sign-off, in a subshell
# that writes its verdicts to a file of its own; a missing file is a failure
if [ $top -eq 1 ]; then
    beside=$out/part_top_beside.txt
    rm -f "$beside"
    (
        results=()
        failed=0
        # The top's lanes run as shift registers of the lengths walked in the
        # final lane, whose own netlist was shifted in the lane's part; with
        # six lane netlists the top took over an hour.
        step scan_top bash scripts/scan_shift.sh --level top --db build/scx_top/6_final.odb \
            --lane-db build/scx_lane/6_final.odb --lane-model chains --out build/own/scan_top

        # BIST through the ring with every lane instance from the final lane netlist
        step bist_top bash scripts/bist_netlist.sh --out build/own/bist

        # Flat timing with each level's extracted parasitics
        step flat_timing bash scripts/flat_timing.sh --stage 6_final --jobs 3 --out build/own/flat
        printf '%s\n' "${results[@]}" > "$beside"
    ) &
    beside_pid=$!
fi

# Sign-off, lane first, since the top's levels check reads the lane's run
if [ $skip_signoff -eq 0 ]; then
    [ $lane -eq 1 ] && step signoff_lane signoff run -j "$jobs" signoff/scx_lane.toml "${record[@]}" --out "$out/scx_lane"
    [ $top -eq 1 ] && step signoff_top signoff run -j "$jobs" signoff/scx_top.toml "${record[@]}" --out "$out/scx_top"
fi

# Four-state run, the ring reset skew bench and scan shift through every
# chain of the final netlists
if [ $lane -eq 1 ]; then
    step fourstate bash scripts/fourstate.sh
    step config_reset bash scripts/config_reset.sh --out build/own/config_reset
    step scan_lane bash scripts/scan_shift.sh --level lane --db build/scx_lane/6_final.odb --out build/own/scan_lane
fi
if [ $top -eq 1 ]; then
    wait "$beside_pid"
    if [ ! -s "$beside" ]; then
        results+=("FAIL  top checks beside the sign-off: no results in $beside")
        failed=$((failed + 1))
    else
        mapfile -t beside_results < "$beside"
        results+=("${beside_results[@]}")
        failed=$((failed + $(grep -c '^FAIL' "$beside")))
    fi
fi

# Static IR drop at 1.25 times peak power, lane first. Each cell draws its
# power on the sustained workload, from each level's sign-off power run.
ir_map() {
    local level=$1
    IR_INSTANCE_POWER=build/signoff/$level/power/instances.tsv IR_SPEF=build/$level/6_final.spef \
        IR_OUT=build/own/ir IR_LANE_POWER=build/own/ir/scx_lane_power.txt \
        openroad -exit -no_init -no_splash -threads 1 -db "build/$level/6_final.odb" scripts/ir_map.tcl
}
[ $lane -eq 1 ] && step ir_lane ir_map scx_lane
[ $top -eq 1 ] && step ir_top ir_map scx_top

# Floorplan targets at the start of placement, and the final Vt mix
own_levels=()
[ $lane -eq 1 ] && own_levels+=(scx_lane)
[ $top -eq 1 ] && own_levels+=(scx_top)
for level in "${own_levels[@]}"; do
    step floorplan_${level#scx_} openroad -exit -no_init -no_splash -threads 1 \
        -db build/$level/3_1_place_gp.odb scripts/check_floorplan.tcl
    step vt_${level#scx_} openroad -exit -no_init -no_splash -threads 1 \
        -db build/$level/6_final.odb scripts/check_vt.tcl
done

# Clock skew and insertion delay of both trees, from the flow's final report
clock_report() {
    grep -q '^clock latency in ps' "$1" || { echo "no clock latency table in $1"; return 1; }
    sed -n '/^clock latency in ps/,$p' "$1"
    echo "clock report of $1"
}
for level in "${own_levels[@]}"; do
    step clock_${level#scx_} clock_report build/$level/reports/final_clock.txt
done

# Keep this part's results, and take in the lane part's when this is the
# top's, so that the last verdict covers both
printf '%s\n' "${results[@]}" > "$out/part_$part.txt"
if [ "$part" = top ]; then
    if [ ! -f "$out/part_lane.txt" ]; then
        results+=("FAIL  lane part: no results in $out/part_lane.txt")
        failed=$((failed + 1))
    else
        mapfile -t lane_results < "$out/part_lane.txt"
        results=("${lane_results[@]}" "${results[@]}")
        failed=$((failed + $(grep -c '^FAIL' "$out/part_lane.txt")))
    fi
fi

echo
printf '%s\n' "${results[@]}"
if [ $failed -ne 0 ]; then
    echo "SIGNOFF ALL FAIL: $failed of ${#results[@]} steps failed"
    exit 1
fi
echo "SIGNOFF ALL PASS: ${#results[@]} steps"
