#!/bin/bash
# ============================================================================
# run_flow_tests.sh : each flow check fails on its bad input
# ============================================================================

# Every case builds a bad input from the lane's own databases and must stop
# with the named message. A case that passes its bad input fails here.
set -uo pipefail
cd "$(dirname "$0")/.."

export LEVEL=vcp_lane THREADS=${THREADS:-4}
openroad="openroad -no_init -no_splash -exit"
logs=build/tests
mkdir -p $logs
passed=0
failed=0

for stage in 2_floorplan 3_pdn 4_global_place; do
    if [[ ! -f build/vcp_lane/$stage.odb ]]; then
        echo "FAIL  build/vcp_lane/$stage.odb is missing: run make ci-flow first"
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

# Constraints
expect_failure misspelled_port "STA warnings, first: .*vis_abrot" \
    $openroad tests/cases/misspelled_port.tcl
expect_failure unconstrained_endpoint "check_setup: [0-9]* unconstrained endpoints" \
    $openroad tests/cases/unconstrained_endpoint.tcl

# Macros and supplies
expect_failure macro_outside "lies outside the core" \
    $openroad tests/cases/macro_outside.tcl
expect_failure macro_overlap "overlaps" \
    $openroad tests/cases/macro_overlap.tcl
expect_failure unconnected_supply "supply pins unconnected" \
    $openroad tests/cases/unconnected_supply.tcl

# Track demand by region
if $openroad tests/cases/track_demand_no_column.tcl > $logs/track_demand_no_column_input.log 2>&1; then
    expect_failure track_demand_no_column "region east column is missing" \
        env TRACK_DB=build/tests/track_demand_no_column.odb TRACK_ROUTES=global $openroad scripts/track_demand.tcl
else
    echo "FAIL  track_demand_no_column: the bad input could not be built"
    failed=$((failed + 1))
fi

# Eco step table
mkdir -p $logs/eco_steps/vcp_lane/logs $logs/eco_steps/vcp_packetizer/logs $logs/eco_steps/vcp_top/logs
for level in vcp_lane vcp_packetizer vcp_top; do
    cp tests/cases/eco_log_no_steps.log $logs/eco_steps/$level/logs/eco.log
done
expect_failure eco_log_no_steps "holds no step line" python3 scripts/eco_steps.py $logs/eco_steps

# Floorplan and scan targets
if $openroad tests/cases/moved_pin.tcl > $logs/moved_pin_input.log 2>&1; then
    expect_failure moved_pin "pin blk_valid is on the south edge" \
        env CHECK_DB=build/tests/moved_pin.odb $openroad scripts/check_floorplan.tcl
else
    echo "FAIL  moved_pin: the bad input could not be built"
    failed=$((failed + 1))
fi

# Slew limit on the hand-off models' inputs
expect_failure liberty_slew_ns "is not in ps" tclsh tests/cases/liberty_slew_ns.tcl
expect_failure liberty_slew_no_inputs "0 of 0 inputs" tclsh tests/cases/liberty_slew_no_inputs.tcl

# Repeatability check: a second run with one cell moved, a stage without
# its input, and a digest line that fits no statement
expect_failure repeat_moved_cell "FAIL, first difference in content, component" \
    env THREADS=6 REPEAT_DIR=$logs/repeat REPEAT_AFTER=tests/cases/repeat_moved_cell.tcl \
    bash scripts/repeat_check.sh vcp_lane pdn
expect_failure repeat_missing_input "build/vcp_absent/2_floorplan.odb is missing" \
    env REPEAT_DIR=$logs/repeat_missing bash scripts/repeat_check.sh vcp_absent pdn
expect_failure repeat_unparsed_def "unparsed line" \
    env DIGEST_DB=build/vcp_lane/2_floorplan.odb DIGEST_OUT=$logs/repeat_unparsed \
    $openroad tests/cases/repeat_unparsed_def.tcl

# Two builds compared stage by stage: the lane's first three databases
# copied into two folders, then one changed and one removed
compare=$logs/compare_builds
rm -rf $compare
for side in a b; do
    mkdir -p $compare/$side/vcp_lane
    cp build/vcp_lane/2_floorplan.odb build/vcp_lane/3_pdn.odb build/vcp_lane/4_global_place.odb \
        $compare/$side/vcp_lane/
done
cp build/vcp_lane/2_floorplan.odb $compare/b/vcp_lane/3_pdn.odb
expect_failure compare_builds_differs "first difference at 3_pdn.odb" \
    bash scripts/compare_builds.sh $compare/a $compare/b vcp_lane
expect_failure compare_builds_missing "5_place.odb (missing)" \
    bash scripts/compare_builds.sh $compare/a $compare/a vcp_lane
head -c 1000 build/vcp_lane/2_floorplan.odb > $compare/a/vcp_lane/9_final.gds
expect_failure compare_builds_no_gds "no GDS record at byte 0" \
    bash scripts/compare_builds.sh $compare/a $compare/a vcp_lane

# Verdicts of the sign-off runs that make signoff reads: a run that left
# no verdict file, or a failing one, fails the whole sign-off
verdicts=$logs/signoff_verdicts
rm -rf $verdicts
mkdir -p $verdicts
expect_failure signoff_no_verdict "no verdict file" \
    env SIGNOFF_OUT=$verdicts SIGNOFF_LEVELS=vcp_lane bash scripts/signoff_all.sh
printf 'SIGNOFF FAIL\n1\n' > $verdicts/vcp_lane.verdict
expect_failure signoff_fail_verdict "signoff vcp_lane: SIGNOFF FAIL (exit 1)" \
    env SIGNOFF_OUT=$verdicts SIGNOFF_LEVELS=vcp_lane bash scripts/signoff_all.sh
printf 'no verdict\n0\n' > $verdicts/vcp_lane.verdict
expect_failure signoff_no_verdict_line "signoff vcp_lane: no verdict (exit 0)" \
    env SIGNOFF_OUT=$verdicts SIGNOFF_LEVELS=vcp_lane bash scripts/signoff_all.sh

echo "$passed passed, $failed failed"
(( failed == 0 ))
