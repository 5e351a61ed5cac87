#!/usr/bin/env bash
# Bad netlist cases for scripts/flat_timing.tcl
set -euo pipefail

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=build/own/flat_timing_bad
mkdir -p "$work/unlinked" "$work/missing" "$work/reports"

# Write the placed netlists of both levels
for level in scx_lane scx_top; do
    database=${FLAT_BAD_STAGE_DIR:-build}/$level/3_place.odb
    [ -f "$database" ] || { echo "flat_timing_bad: FAIL, no database $database"; exit 1; }
    echo "flat_timing_bad: writing the $level netlist from $database"
    FLAT_NETLIST=$work/$level.v openroad -exit -no_init -no_splash -threads 1 -db "$database" \
        scripts/flat_netlist.tcl > "$work/${level}_netlist.log" 2>&1 \
        || { tail -5 "$work/${level}_netlist.log"; echo "flat_timing_bad: FAIL, no $level netlist"; exit 1; }
done

# Give one lane cell a master that no library holds
cp "$work"/scx_top.v "$work"/scx_lane.count "$work/unlinked/"
sed '0,/ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_Q /' "$work/scx_lane.v" > "$work/unlinked/scx_lane.v"
cmp -s "$work/scx_lane.v" "$work/unlinked/scx_lane.v" && { echo "flat_timing_bad: FAIL, no INVx1 to rename"; exit 1; }

# Leave the lane netlist out
cp "$work"/scx_top.v "$work"/scx_lane.count "$work/missing/"

# Run a session on each, which must fail with its own reason
result=0
for case in unlinked:'link' missing:'missing file'; do
    name=${case%%:*}
    reason=${case#*:}
    echo "flat_timing_bad: running the $name case"
    status=0
    FLAT_NETLISTS=$work/$name FLAT_MODE=func FLAT_CORNER=ss FLAT_TREE=0 FLAT_LANE_SPEF= FLAT_TOP_SPEF= \
        FLAT_REPORTS=$work/reports timeout 1200 sta -no_init -no_splash -threads 1 -exit \
        scripts/flat_timing.tcl > "$work/$name.log" 2>&1 || status=$?
    grep -E '^(PASS|FAIL) ' "$work/$name.log" || tail -3 "$work/$name.log"
    if [ "$status" -eq 0 ]; then
        echo "flat_timing_bad: FAIL, the $name case passed"
        result=1
    elif ! grep -q "^FAIL flat func ss: $reason" "$work/$name.log"; then
        echo "flat_timing_bad: FAIL, the $name case failed without '$reason'"
        result=1
    fi
done

# The reference session of the port budgets, without the lane's views
echo "flat_timing_bad: running the reference case without lane views"
status=0
FLAT_TOP_DB=${FLAT_BAD_STAGE_DIR:-build}/scx_top/3_place.odb FLAT_MODE=func FLAT_CORNER=ss FLAT_TOP_SPEF= \
    FLAT_LANE_VIEWS=$work/no_views timeout 1200 openroad -no_init -no_splash -threads 1 -exit \
    scripts/flat_reference.tcl > "$work/reference.log" 2>&1 || status=$?
grep -E '^(REFERENCE|FAIL) ' "$work/reference.log" || tail -3 "$work/reference.log"
if [ "$status" -eq 0 ]; then
    echo "flat_timing_bad: FAIL, the reference case passed"
    result=1
elif ! grep -q "^FAIL reference func ss: missing file $work/no_views/scx_lane_ss.lib" "$work/reference.log"; then
    echo "flat_timing_bad: FAIL, the reference case failed without 'missing file'"
    result=1
fi
if [ "$result" -eq 0 ]; then
    echo "flat_timing_bad: PASS, the sessions failed on all three bad inputs"
fi
exit "$result"
