#!/bin/bash
# ============================================================================
# ci.sh : checks of every landing, with a pass and fail count
# ============================================================================
set -uo pipefail

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Run one check in the background, its log under build/ci
start() {
    local name=$1
    shift
    ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
}

# Flow steps in order, each stopping the rest on failure
ci_flow() {
    make ci-flow &&
        make vcp_packetizer-early_views vcp_lane-early_views vcp_top-synth
}

# Judge one finished check by its exit code and last line
judge() {
    local name=$1
    local rc
    rc=$(cat "$out/$name.rc" 2>/dev/null || echo 1)
    if [[ $rc == 0 ]]; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        echo "FAIL  $name (exit $rc)"
        tail -n 30 "$out/$name.log"
    fi
}

# The RTL with the patches of eco/, which every level is built from
if ! make --no-print-directory eco-rtl > "$out/eco_rtl.log" 2>&1; then
    echo "FAIL  eco_rtl"
    cat "$out/eco_rtl.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Function of every level
start function_top        signoff run signoff/vcp_top_eco.toml        --only lock,design,bench,coverage,mutants --out "$out/so_top"
start function_lane       signoff run signoff/vcp_lane_eco.toml       --only lock,design,bench         --out "$out/so_lane"
start function_packetizer signoff run signoff/vcp_packetizer_eco.toml --only lock,design,bench         --out "$out/so_packetizer"
start four_state          make four-state

# Lane through global placement with the floorplan and scan check, then both
# partitions placed and stitched with views for the top's early run
start flow ci_flow
wait

for name in function_top function_lane function_packetizer four_state flow; do
    judge "$name"
done

# Constraints of every level before routing
start early_lane       signoff run signoff/vcp_lane_eco.toml       --early build/vcp_lane/4_global_place.odb --out "$out/early_lane"
start early_packetizer signoff run signoff/vcp_packetizer_eco.toml --early build/vcp_packetizer/6_scan.odb    --out "$out/early_packetizer"
start early_top        signoff run signoff/vcp_top_eco.toml        --early build/vcp_top/1_synth.v -D views=views_early --out "$out/early_top"

# Each flow check fails on a bad input
start flow_tests make flow-tests
wait

for name in early_lane early_packetizer early_top flow_tests; do
    judge "$name"
done

echo "$passed passed, $failed failed"
(( failed == 0 ))
