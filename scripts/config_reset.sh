#!/bin/bash
# Ring reset skew bench of scx_config

set -u

usage="usage: scripts/config_reset.sh [--rtl DIR] [--trials N] [--seed N] [--skew-ns X] [--out DIR]  (RTL_DIR also sets --rtl)"
rtl=${RTL_DIR:-rtl}
trials=300
seed=1
skew=0.3
out=build/own/config_reset

while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl=$2; shift 2 ;;
        --trials) trials=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --skew-ns) skew=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        -h|--help) echo "$usage"; exit 0 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done

fail() {
    echo "config_reset: $1" >&2
    echo "CONFIG RESET FAIL"
    exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "cannot enter $root"

# Find the tools and the sources
for tool in yosys iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -d "$rtl" ] || fail "no RTL folder at $rtl"
rtl=$(cd "$rtl" && pwd)
for file in "$rtl/top/scx_config.v" tb/unit/scx_config_reset_tb.v tb/unit/scx_unit_cells.v; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot make $out"

# Synthesize to generic gates and plain flops
# Enables and synchronous resets become logic in front of D, so that every
# flop's delayed D also delays its reset.
echo "config_reset: synthesizing scx_config from $rtl with $(yosys -V)"
cat > "$out/synth.ys" << SCRIPT
read_verilog -sv $rtl/common/scx_sync.v $rtl/common/scx_reset_sync.v $rtl/top/scx_config.v
hierarchy -check -top scx_config -chparam NUM_LANES 6
synth -flatten -top scx_config
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01
opt_clean
chtype -map \$_DFF_P_ scx_unit_dff -map \$_DFF_PN0_ scx_unit_dff_clear -map \$_DFF_PN1_ scx_unit_dff_set
rename -top scx_config
stat
write_verilog -noattr $out/scx_config_gates.v
SCRIPT
yosys -q -l "$out/synth.log" -s "$out/synth.ys" > /dev/null 2>&1 || fail "yosys failed, see $out/synth.log"
grep -qE '^\s*scx_unit_dff' "$out/scx_config_gates.v" || fail "the netlist has no flops, see $out/synth.log"
left=$(grep -oE '\\\$_[A-Z0-9_]*DFF[A-Z0-9_]*|\\\$_[A-Z]*LATCH[A-Z0-9_]*' "$out/scx_config_gates.v" | sort -u | tr '\n' ' ')
[ -z "$left" ] || fail "flops or latches without a model: $left"
echo "config_reset: $(grep -cE '^\s*scx_unit_dff' "$out/scx_config_gates.v") flops"

# Compile the netlist, the flop models and the bench
iverilog -g2012 -o "$out/config_reset.vvp" -s scx_config_reset_tb \
    tb/unit/scx_unit_cells.v "$out/scx_config_gates.v" tb/unit/scx_config_reset_tb.v > "$out/compile.log" 2>&1 \
    || fail "iverilog failed, see $out/compile.log"

# Run and judge on the closing line
echo "config_reset: running $trials ring resets, skew $skew ns, seed $seed"
vvp -n "$out/config_reset.vvp" +trials=$trials +seed=$seed +skew_ns=$skew 2>&1 | tee "$out/run.log"
last=$(grep -E "^CONFIG RESET (PASS|FAIL)" "$out/run.log" | tail -1)
case "$last" in
    "CONFIG RESET PASS") echo "$last"; exit 0 ;;
    "CONFIG RESET FAIL"*) echo "$last"; exit 1 ;;
    *) fail "the run ended without a verdict, see $out/run.log" ;;
esac
