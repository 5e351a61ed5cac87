#!/usr/bin/env bash
# Bad case for scripts/config_reset.sh
set -euo pipefail

# Build an RTL folder whose scx_config resets its ring registers straight
# from the synchronizer output, which the bench must catch
case_dir=tests/cases/config_reset_bad
work=build/cons/config_reset_bad
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
cp "$case_dir/scx_config.v" "$work/rtl/top/scx_config.v"

# Run the bench, which must fail
echo "config_reset_bad: running the bench on $work/rtl"
status=0
bash scripts/config_reset.sh --rtl "$work/rtl" --out "$work/bench" > "$work/bench.log" 2>&1 || status=$?
tail -3 "$work/bench.log"
if [ "$status" -eq 0 ] || ! grep -q "^CONFIG RESET FAIL" "$work/bench.log"; then
    echo "config_reset_bad: FAIL, the bench passed a split ring reset"
    exit 1
fi
if ! grep -qi "trial" "$work/bench.log"; then
    echo "config_reset_bad: FAIL, the bench stopped before its trials"
    exit 1
fi
echo "config_reset_bad: PASS, the bench caught the split ring reset"
