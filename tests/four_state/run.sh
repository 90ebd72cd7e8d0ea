#!/bin/bash
# ============================================================================
# run.sh : four-state reset test of vcp_top in Icarus
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/fourstate
bench=$out/vcp_reset_tb.vvp

fail() {
    echo "four-state: FAIL, $1"
    exit 1
}

# ============================================================================
# Tools and kit models
# ============================================================================
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done

# Version 12 leaves the delayed signals of the kit's clock gate undriven
version=$(iverilog -V 2>&1 | head -n 1)
[[ $version =~ version\ ([0-9]+)\. ]] && (( BASH_REMATCH[1] >= 13 )) || fail "Icarus 13 or later needed, found: $version"

[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"

kit=$FLOW_HOME/platforms/asap7/verilog
cells=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
for model in "$kit/fakeram_256x64.v" "$kit/fakeram_256x128.v" "$cells" tb/models/fakeram7_64x256.sv; do
    [[ -f $model ]] || fail "model $model not found"
done

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp "$out"/fakeram_*.v

# Icarus can not parse the edge-sensitive path in the timing placeholders of
# the kit's SRAM models, so their specify block is cut out of a build copy.
# The behaviour, X corruption and ORed writes included, is read as shipped.
for ram in fakeram_256x64 fakeram_256x128; do
    sed '/^ *specify$/,/^ *endspecify$/d' "$kit/$ram.v" > "$out/$ram.v"
    if ! grep -q "^module $ram" "$out/$ram.v" || ! grep -q "always @(posedge clk)" "$out/$ram.v" ||
       grep -q "specify" "$out/$ram.v"; then
        fail "could not strip the specify block of $kit/$ram.v"
    fi
done

# ============================================================================
# Build
# ============================================================================
sources=(
    tests/four_state/vcp_reset_tb.sv
    rtl/common/*.sv rtl/lane/*.sv rtl/packetizer/*.sv rtl/top/*.sv
    "$out/fakeram_256x64.v" "$out/fakeram_256x128.v" tb/models/fakeram7_64x256.sv
    "$cells"
)
if ! iverilog -g2012 -s vcp_reset_tb -o "$bench" "${sources[@]}" > "$out/build.log" 2>&1; then
    fail "iverilog stopped, see $out/build.log"
fi

# The kit's cell library gives three of these timing-only messages; any other
# message may mean a construct that Icarus simulates differently.
unexpected=$(grep -v "asap7sc7p5t_SEQ_RVT_TT_220101.v:[0-9]*: sorry: ifnone with an edge-sensitive path" "$out/build.log")
[[ -z $unexpected ]] || fail "unexpected iverilog message, see $out/build.log: $(head -n 1 <<< "$unexpected")"

# ============================================================================
# Runs
# ============================================================================
simulate() {
    local name=$1
    shift
    timeout 300 vvp -n "$bench" "$@" > "$out/$name.log" 2>&1
    local status=$?
    [[ $status == 0 ]] || fail "$name run exited with $status, see $out/$name.log"
    [[ $(grep -c "^FOURSTATE " "$out/$name.log") == 1 ]] || fail "$name run gave no single verdict, see $out/$name.log"
}

# Resets at their minimum length
simulate minimum
grep -q "^FOURSTATE PASS$" "$out/minimum.log" ||
    fail "$(grep -m1 "^UNKNOWN\|^ERROR" "$out/minimum.log"), see $out/minimum.log"
summary=$(grep -m1 "^checked " "$out/minimum.log")
[[ $summary =~ ^checked\ ([0-9]+)\ core_clk\ and\ ([0-9]+)\ fab_clk ]] || fail "no cycle count in $out/minimum.log"
core_cycles=${BASH_REMATCH[1]}
fab_cycles=${BASH_REMATCH[2]}
(( core_cycles >= 1000 && fab_cycles >= 500 )) || fail "only $core_cycles core_clk and $fab_cycles fab_clk cycles checked"

# Bad inputs: each reset left unasserted must leave an output of its domain unknown
simulate no_core_reset +core_reset_ns=0
grep -q "^FOURSTATE FAIL" "$out/no_core_reset.log" && grep -q "^UNKNOWN \(dump\|eg\)_" "$out/no_core_reset.log" ||
    fail "the run without core_rst_n was not caught, see $out/no_core_reset.log"

simulate no_fab_reset +fab_reset_cycles=0
grep -q "^FOURSTATE FAIL" "$out/no_fab_reset.log" && grep -q "^UNKNOWN ahb_" "$out/no_fab_reset.log" ||
    fail "the run without fab_rst_n was not caught, see $out/no_fab_reset.log"

echo "four-state: PASS, no control output unknown in $core_cycles core_clk and $fab_cycles fab_clk cycles after reset; runs without core_rst_n or fab_rst_n caught"
