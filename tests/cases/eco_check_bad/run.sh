#!/usr/bin/env bash
# Cases for the timing ECO's route check (flow/eco_route.py): the comparison
# of the router checker's reports before and after the ECO must name the
# new marker between two nets and its nets, count a new marker on one net
# apart, and fail on a report line it does not understand and on a missing
# report. The report files here are written by
# hand in the checker's format (drt::check_drc).
set -euo pipefail

case_dir=tests/cases/eco_check_bad
work=build/own/eco_check_bad
mkdir -p "$work"
compare() {
    BUILD_DIR=$work ECO_ROUTE_COMPARE="$1,$2" openroad -no_init -no_splash -threads 1 -python flow/eco_route.py 2>&1
}
result=0

out=$(compare "$case_dir/input.rpt" "$case_dir/result.rpt") || { echo "$out"; echo "eco_check_bad: FAIL, the good pair did not compare"; exit 1; }
echo "$out"
expected='eco route compare: 3 markers, not in the input: 1 between two nets (Corner Spacing M2 1), 1 on one net (Metal Spacing M2 1); nets _126_ u_egress.out_beat\[12\]'
if ! grep -qxF "$expected" <<< "$out"; then
    echo "eco_check_bad: FAIL, the new marker or its nets were not found"
    result=1
fi
out=$(compare "$case_dir/input.rpt" "$case_dir/input.rpt") || { echo "$out"; exit 1; }
echo "$out"
if ! grep -qxF 'eco route compare: 1 markers, not in the input: 0 between two nets (none), 0 on one net (none); nets none' <<< "$out"; then
    echo "eco_check_bad: FAIL, a report compared with itself shows a new marker"
    result=1
fi

for bad in unparsed.rpt missing.rpt; do
    status=0
    out=$(compare "$case_dir/input.rpt" "$case_dir/$bad") || status=$?
    echo "$out"
    if [ "$status" -eq 0 ]; then
        echo "eco_check_bad: FAIL, the comparison passed $bad"
        result=1
    elif ! grep -q '^eco route: error:' <<< "$out"; then
        echo "eco_check_bad: FAIL, $bad stopped the comparison without its error"
        result=1
    fi
done

if [ "$result" -eq 0 ]; then
    echo "eco_check_bad: PASS, the new marker and its nets are found, and an unparsed line and a missing report fail"
fi
exit "$result"
