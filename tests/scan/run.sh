#!/bin/bash
# ============================================================================
# run.sh : scan stage and chain check on bad inputs
# ============================================================================

# Every case builds a bad input from the lane's or the top's own databases
# and must stop with the named message. A case that passes its bad input
# fails here.
set -uo pipefail
cd "$(dirname "$0")/../.."

export LEVEL=vcp_lane THREADS=${THREADS:-4}
openroad="openroad -no_init -no_splash -exit"
logs=build/scan/tests
rm -rf $logs
mkdir -p $logs
passed=0
failed=0

for file in vcp_lane/5_place.odb vcp_lane/6_scan.odb vcp_lane/6_scan_chains.txt \
            vcp_top/6_scan.odb vcp_top/6_scan_chains.txt; do
    if [[ ! -f build/$file ]]; then
        echo "FAIL  build/$file is missing: run the lane and the top through the scan stage first"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

expect_failure() {
    local name=$1 message=$2
    shift 2
    if "$@" > $logs/$name.log 2>&1; then
        echo "FAIL  $name: the check passed its bad input"
        failed=$((failed + 1))
    elif grep -q -- "$message" $logs/$name.log; then
        echo "PASS  $name: $(grep -m1 -- "$message" $logs/$name.log)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: stopped without '$message'"
        tail -n 5 $logs/$name.log
        failed=$((failed + 1))
    fi
}

# ============================================================================
# Stage on a bad placed database
# ============================================================================

# The stage runs unchanged in a scratch root whose flow and constraints are
# the project's, on a lane left with four scan port pairs.
root=$logs/too_few_chains
if $openroad tests/scan/too_few_chains.tcl > $logs/too_few_chains_input.log 2>&1; then
    ln -s "$PWD/flow" $root/flow
    ln -s "$PWD/constraints" $root/constraints
    expect_failure too_few_chains "core_clk: [0-9]* scan flops in 4 chains make chains of [0-9]*, over 250" \
        bash -c "cd $root && $openroad flow/scripts/scan_stitch.tcl"
    if [[ -e $root/build/vcp_lane/6_scan.odb ]]; then
        echo "FAIL  too_few_chains: the stage wrote 6_scan.odb"
        failed=$((failed + 1))
    fi
else
    echo "FAIL  too_few_chains: the bad input could not be built"
    failed=$((failed + 1))
fi

# ============================================================================
# Chain check on bad stitched databases
# ============================================================================

expect_failure joined_chains "chain 0 from scan_in\[0\] holds [0-9]* flops, over 250" \
    $openroad tests/scan/joined_chains.tcl
expect_failure mixed_domain "mixes clock domains core_clk, test_clk" \
    $openroad tests/scan/mixed_domain.tcl
expect_failure meta_end "ends on the synchronizer first stage u_test_sync.meta" \
    $openroad tests/scan/meta_end.tcl
expect_failure unconnected_flop "scan flop .* is on no chain" \
    $openroad tests/scan/unconnected_flop.tcl
expect_failure unconnected_port "scan port scan_out\[5\] is unconnected" \
    $openroad tests/scan/unconnected_port.tcl
expect_failure swapped_outputs "chain 0 from scan_in\[0\] ends at scan_out\[1\], not scan_out\[0\]" \
    $openroad tests/scan/swapped_outputs.tcl
expect_failure missing_port_pair "chain 3 starts at scan_in\[4\], not scan_in\[3\]" \
    $openroad tests/scan/missing_port_pair.tcl

# ============================================================================
# Top chains through partitions on bad stitched databases
# ============================================================================

# Each case spoils chain 0 of the top, which runs through u_lane0 and ends
# on a retiming flop
expect_failure retiming_bypassed "u_lane0/scan_out\[[0-9]*\] reaches scan_out\[[0-9]*\] without a retiming flop" \
    env LEVEL=vcp_top $openroad tests/scan/retiming_bypassed.tcl
expect_failure retiming_clock "chain 0 from scan_in\[0\] mixes clock domains core_clk, fab_clk" \
    env LEVEL=vcp_top $openroad tests/scan/retiming_clock.tcl
expect_failure retiming_data "takes D from another net than SI" \
    env LEVEL=vcp_top $openroad tests/scan/retiming_data.tcl
expect_failure retiming_unreached "retiming flop scan_out_retime_[0-9]* drives no scan_out port" \
    env LEVEL=vcp_top $openroad tests/scan/retiming_unreached.tcl
expect_failure scan_out_logic "scan-out repeater scan_out_corridor_0 drives 2 loads, not 1" \
    env LEVEL=vcp_top $openroad tests/scan/scan_out_logic.tcl
expect_failure long_partition_chain "chain 0 from scan_in\[0\] holds 301 flops, over 250" \
    env LEVEL=vcp_top $openroad tests/scan/long_partition_chain.tcl

echo "$passed passed, $failed failed"
(( failed == 0 ))
