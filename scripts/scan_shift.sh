#!/bin/bash
# Scan shift simulation

set -u

usage="usage: scripts/scan_shift.sh [--level lane|top] [--db ODB] [--lane-db ODB] [--lane-model netlist|chains]
       [--pattern BITS] [--out DIR] [--cut CHAIN] [--expect-offset N]
  --db        stitched database of the level (build/scx_LEVEL/3_place.odb)
  --lane-db   stitched lane database, for the top (build/scx_lane/3_place.odb)
  --lane-model
              simulates the top's lanes by their netlist, or by shift registers
              of the lengths walked in the lane database
  --cut       ties the first scan input of one chain low, and must fail
  --expect-offset
              adds N flops to every expected length, and must fail unless 0"
level=lane
db=""
lane_db=build/scx_lane/3_place.odb
lane_model=netlist
pattern=256
out=""
cut=""
offset=0

while [ $# -gt 0 ]; do
    case "$1" in
        --level) level=$2; shift 2 ;;
        --db) db=$2; shift 2 ;;
        --lane-db) lane_db=$2; shift 2 ;;
        --lane-model) lane_model=$2; shift 2 ;;
        --pattern) pattern=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --cut) cut=$2; shift 2 ;;
        --expect-offset) offset=$2; shift 2 ;;
        -h|--help) echo "$usage"; exit 0 ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done
case "$level:$lane_model" in
    lane:netlist|top:netlist|top:chains) ;;
    *) echo "$usage" >&2; exit 2 ;;
esac
[ -n "$db" ] || db=build/scx_$level/3_place.odb
[ -n "$out" ] || out=build/scan/shift_$level

fail() {
    echo "scan_shift: $1" >&2
    echo "SCAN SHIFT FAIL"
    exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "cannot enter $root"

# Find the tools, the kit's cell models and the databases
for tool in openroad iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=($FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
[ ${#cells[@]} -eq 5 ] || fail "expected 5 RVT cell models under $FLOW_HOME/platforms/asap7/verilog/stdcell, found ${#cells[@]}"
[ -f "$db" ] || fail "no database $db"
if [ $level = top ]; then
    [ -f "$lane_db" ] || fail "no lane database $lane_db"
fi
mkdir -p "$out" || fail "cannot make $out"

# Give the flops' outputs 10 ps of delay in a run-time copy of the kit's
# sequential models. With none, a flop on a clock branch with more buffers
# than its neighbour's took the neighbour's new bit in the same time step,
# and the top's balanced tree lost a bit of chain 18.
sequential=$(printf '%s\n' "${cells[@]}" | grep '_SEQ_') || fail "no sequential cell model among ${cells[*]}"
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.01 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.01 (QN, int_fwire_IQN);/' \
    "$sequential" > "$out/$(basename "$sequential")" || fail "cannot copy $sequential"
[ "$(grep -c 'buf #0.01 (QN\?, int_fwire_IQN\?);' "$out/$(basename "$sequential")")" -eq 23 ] \
    || fail "expected 23 flop outputs to delay in $sequential"
cells=("${cells[@]/$sequential/$out/$(basename "$sequential")}")

# Write a netlist and walk its chains
netlist() {
    local database=$1 name=$2
    echo "scan_shift: writing $out/$name.v from $database"
    SCAN_DB=$database SCAN_NETLIST=$out/$name.v \
        openroad -no_init -no_splash -exit -threads 1 scripts/scan_chains.tcl > "$out/$name.log" 2>&1 \
        || fail "the chain walk of $database failed, see $out/$name.log"
    grep '^chain ' "$out/$name.log" > "$out/${name}_chains.txt" || fail "no chain found in $database"
    while read -r word index length clock inversions end; do
        [ "$end" = "scan_out[$index]" ] || fail "$name chain $index ends at $end"
        echo "scan_shift: $name chain $index has $length flops on $clock, $inversions inversions"
    done < "$out/${name}_chains.txt"
}

# Map the netlist's LVT and SLVT cells onto the RVT models, which are the
# only ones the kit ships, and drop the tap and filler cells, which have no
# model.
simulation_copy() {
    sed -e 's/_ASAP7_75t_S\?L /_ASAP7_75t_R /' \
        -e '/^ *\(TAPCELL\|FILLER\|FILLERxp5\)_ASAP7_75t_[A-Z]* [^ ]* ();$/d' \
        "$out/$1.v" > "$out/$1_sim.v"
}

# Walk the lane first, since the top's chains run through it
sources=()
plusargs=()
if [ $level = top ]; then
    netlist "$(realpath "$lane_db")" scx_lane
    export LANE_CHAINS=$(awk '{ printf "%s,%s,%s ", $3, $4, $5 }' "$out/scx_lane_chains.txt")
    if [ $lane_model = netlist ]; then
        simulation_copy scx_lane
        sources+=("$out/scx_lane_sim.v")
    else
        sources+=(tb/scan/scx_lane_chain_model.sv)
        plusargs+=($(awk '{ printf "+lane_length%s=%s +lane_invert%s=%s ", $2, $3, $2, $5 % 2 }' "$out/scx_lane_chains.txt"))
        echo "scan_shift: lanes simulated as shift registers of their walked lengths"
    fi
fi
netlist "$(realpath "$db")" scx_$level
simulation_copy scx_$level
sources+=("$out/scx_${level}_sim.v")
chains=$(wc -l < "$out/scx_${level}_chains.txt")

# Hold the clocks to the plan: the last chain on ring_clk, every other on clk
awk -v last=$((chains - 1)) '($2 == last) != ($4 == "ring_clk") { bad = 1 } END { exit bad }' \
    "$out/scx_${level}_chains.txt" || fail "a chain is on the wrong clock, see $out/scx_${level}_chains.txt"

# Cut a chain where it enters its first flop
if [ -n "$cut" ]; then
    grep -q "\.SI(scan_in\[$cut\])" "$out/scx_${level}_sim.v" \
        || fail "chain $cut does not enter a flop straight from scan_in[$cut]"
    sed -i "s/\.SI(scan_in\[$cut\])/.SI(1'b0)/" "$out/scx_${level}_sim.v"
    echo "scan_shift: chain $cut cut at its first scan input"
fi

# Give the bench each chain's length, clock and polarity
awk -v offset="$offset" '{ ring = ($4 == "ring_clk"); print $2, $3 + offset, ring, ($5 + offset) % 2 }' \
    "$out/scx_${level}_chains.txt" > "$out/expected.txt"

# Compile the netlist with the kit's cell models and the SRAM models
echo "scan_shift: compiling scx_$level with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$out/shift.vvp" -s scx_scan_shift_tb -DSCAN_DUT=scx_$level \
    -Pscx_scan_shift_tb.CHAINS=$chains -Pscx_scan_shift_tb.PATTERN=$pattern \
    "${cells[@]}" tb/macros/*.v "${sources[@]}" tb/scan/scx_scan_shift_tb.sv > "$out/compile.log" 2>&1
status=$?
grep -i "error" "$out/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed, see $out/compile.log"

# Run and judge on the closing line
echo "scan_shift: running $chains chains, $pattern bits after each fill"
stdbuf -oL vvp -n "$out/shift.vvp" +chains="$out/expected.txt" "${plusargs[@]}" 2>&1 | tee "$out/run.log"
last=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$out/run.log" | tail -1)
[ "$last" = "SCAN SHIFT PASS" ] || { [ -n "$last" ] && exit 1; fail "the run ended without a verdict, see $out/run.log"; }
exit 0
