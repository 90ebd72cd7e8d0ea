#!/bin/bash
# ============================================================================
# run.sh : four-state reset test of vcp_top in Icarus
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

# The bench runs on the RTL, or on the routed netlists of the top and both
# partitions
mode=${1:-rtl}
case $mode in
    rtl) out=build/fourstate ;;
    routed) out=build/fourstate/routed ;;
    *) echo "usage: tests/four_state/run.sh [rtl|routed]"; exit 2 ;;
esac
bench=$out/vcp_reset_tb.vvp

fail() {
    echo "four-state ($mode): FAIL, $1"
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
cells=("$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
if [[ $mode == routed ]]; then
    cells+=(
        "$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
        "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
        "$kit/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
        "$kit/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
        tests/scan_flush/flop_models.v
    )
fi
for model in "$kit/fakeram_256x64.v" "$kit/fakeram_256x128.v" "${cells[@]}" tb/models/fakeram7_64x256.sv; do
    [[ -f $model ]] || fail "model $model not found"
done

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vvp "$out"/*.v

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
# Routed netlists
# ============================================================================

# Fillers and taps have no pins and are left out. The kit's models are RVT
# only, and the other flavours have the same function. Every flop gets the
# 1 ps clock-to-output delay of the scan flush's models, since the clock
# tree is simulated with zero-delay cells.
# The RTL is the copy with the patches of eco/ (make eco-rtl)
rtl=build/eco/rtl
[[ -f $rtl/patched ]] || fail "$rtl not found: run make eco-rtl first"
designs=($rtl/common/*.sv $rtl/lane/*.sv $rtl/packetizer/*.sv $rtl/top/*.sv)
if [[ $mode == routed ]]; then
    designs=()
    for level in vcp_top vcp_lane vcp_packetizer; do
        netlist=build/$level/9_final.v
        [[ -f $netlist ]] || fail "$netlist not found: run $level through the final stage first"
        sed -E -e '/^ *(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_[A-Z]+ +[^ ]+ +\(\);$/d' \
               -e 's/\b(\w+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/g' \
               -e 's/\b(SDFHx[1-4]|DFFHQNx[1-3])_ASAP7_75t_R\b/\1_delayed/g' "$netlist" > "$out/$level.v"
        grep -q "^module $level " "$out/$level.v" || fail "no module $level in $netlist"
        designs+=("$out/$level.v")
    done
fi

# ============================================================================
# Build
# ============================================================================
sources=(
    tests/four_state/vcp_reset_tb.sv
    "${designs[@]}"
    "$out/fakeram_256x64.v" "$out/fakeram_256x128.v" tb/models/fakeram7_64x256.sv
    "${cells[@]}"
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

netlists=""
[[ $mode == routed ]] && netlists=" on the routed netlists of vcp_top, vcp_lane and vcp_packetizer ($(grep -m1 "beats accepted" "$out/minimum.log" | sed 's/^checked .*; //'))"
echo "four-state ($mode): PASS, no control output unknown in $core_cycles core_clk and $fab_cycles fab_clk cycles after reset$netlists; runs without core_rst_n or fab_rst_n caught"
