#!/bin/bash
# ============================================================================
# run.sh : each target check fails on its bad input
# ============================================================================

# Every case builds its bad input from the inputs that the checks read
# themselves (the final stage unless TARGET_STAGE or the *_DB, *_NETLIST
# and *_SPEF variables say otherwise), and must stop with the named message.
# A case whose check passes fails here.
set -uo pipefail
cd "$(dirname "$0")/../.."

export THREADS=${THREADS:-4}
stage=${TARGET_STAGE:-9_final}
scratch=${TARGET_TESTS:-build/targets/tests}
mkdir -p $scratch
export TARGET_REPORTS=$scratch/reports

openroad="openroad -no_init -no_splash -exit"
sta="sta -no_init -no_splash -exit"
passed=0
failed=0

lane_db=${LANE_DB:-build/vcp_lane/$stage.odb}
packetizer_db=${PACKETIZER_DB:-build/vcp_packetizer/$stage.odb}
lane_netlist=${LANE_NETLIST:-build/vcp_lane/9_final.v}
lane_spef=${LANE_SPEF:-build/vcp_lane/9_final.spef}
packetizer_netlist=${PACKETIZER_NETLIST:-build/vcp_packetizer/9_final.v}
packetizer_spef=${PACKETIZER_SPEF:-build/vcp_packetizer/9_final.spef}

for input in $lane_db $packetizer_db build/vcp_lane/2_floorplan.odb \
             $lane_netlist $lane_spef $packetizer_netlist $packetizer_spef; do
    if [[ ! -f $input ]]; then
        echo "FAIL  $input is missing: build the levels first"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

expect_failure() {
    local name=$1 message=$2
    shift 2
    if "$@" > $scratch/$name.log 2>&1; then
        echo "FAIL  $name: the check passed its bad input"
        failed=$((failed + 1))
    elif grep -q -- "$message" $scratch/$name.log; then
        echo "PASS  $name: $(grep -m 1 -- "$message" $scratch/$name.log)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: stopped without '$message'"
        tail -n 5 $scratch/$name.log
        failed=$((failed + 1))
    fi
}

# A bad input that can't be built fails its case
build_input() {
    local name=$1
    shift
    if "$@" > $scratch/${name}_input.log 2>&1; then
        return 0
    fi
    echo "FAIL  $name: the bad input could not be built (see $scratch/${name}_input.log)"
    failed=$((failed + 1))
    return 1
}

# ============================================================================
# Hold buffers and SLVT
# ============================================================================

if build_input hold_over_limit env SOURCE_DB=$lane_db OUTPUT_DB=$scratch/hold_injected.odb \
        $openroad tests/targets/inject_hold_buffers.tcl; then
    expect_failure hold_over_limit "hold buffers at or over 10.0% of cell area: .*vcp_lane" \
        env LANE_DB=$scratch/hold_injected.odb $openroad scripts/hold_buffers.tcl
fi

if build_input eco_hold_over_limit env SOURCE_DB=$lane_db OUTPUT_DB=$scratch/eco_hold_injected.odb \
        HOLD_PREFIX=eco_hold $openroad tests/targets/inject_hold_buffers.tcl; then
    expect_failure eco_hold_over_limit "hold buffers at or over 10.0% of cell area: .*vcp_lane" \
        env LANE_DB=$scratch/eco_hold_injected.odb $openroad scripts/hold_buffers.tcl
fi

if build_input slvt_over_limit env SOURCE_DB=$packetizer_db OUTPUT_DB=$scratch/slvt_swapped.odb \
        $openroad tests/targets/swap_to_slvt.tcl; then
    expect_failure slvt_over_limit "SLVT over 35.0% of cells: .*vcp_packetizer" \
        env PACKETIZER_DB=$scratch/slvt_swapped.odb $openroad scripts/slvt_share.tcl
fi

expect_failure unplaced_database "vcp_lane: [0-9]* standard cells are not placed" \
    env LANE_DB=build/vcp_lane/2_floorplan.odb $openroad scripts/slvt_share.tcl
expect_failure missing_database "vcp_lane: $scratch/missing.odb is missing" \
    env LANE_DB=$scratch/missing.odb $openroad scripts/hold_buffers.tcl

# ============================================================================
# Flat timing and clock report
# ============================================================================

# Every resistance of the packetizer's parasitics fifty times its value
if build_input slow_parasitics awk -v output=$scratch/packetizer_slow.spef '
        /^\*RES/                  { resistances = 1; print > output; next }
        /^\*(END|CAP|CONN|D_NET)/ { resistances = 0 }
        resistances && NF == 4    { $4 = $4 * 50 }
        { print > output }' $packetizer_spef; then
    expect_failure flat_slow_parasitics "negative slack in func mode at the slow corner" \
        env PACKETIZER_SPEF=$scratch/packetizer_slow.spef FLAT_MODE=func FLAT_CORNER=slow \
        $sta scripts/flat_timing.tcl

    # Run at FF, because at SS the packetizer's insertion is over its 220 ps
    # budget without the bad input
    expect_failure clock_slow_parasitics "u_packetizer insertion max [0-9.]* ps over 220" \
        env PACKETIZER_SPEF=$scratch/packetizer_slow.spef FLAT_MODE=func FLAT_CORNER=fast \
        $sta scripts/clock_report.tcl
fi

# Twenty times the resistance of the leaf clock net of the lane's peak table
# entry 7, among its latest flops. At FF the lane meets its budgets and the
# flat figures their limits without the bad input, so the lane's skew is
# what fails. Ten times gave 48.5 ps of lane skew at FF on the 946a170
# databases, under the 50 ps budget. The net name belongs to the present
# layout; on another the input can't be built and the case fails.
leaf_net='clknet_1_0__leaf_u_peak\.g_entry\[7\]\.entry_clk'
if build_input clock_late_leaf env LEAF_NET="$leaf_net" awk -v output=$scratch/lane_late_leaf.spef '
        /^\*NAME_MAP/                      { names = 1 }
        /^\*(PORTS|D_NET)/                 { names = 0 }
        names && $2 == ENVIRON["LEAF_NET"] { leaf = $1 }
        /^\*D_NET/                         { inside = leaf != "" && $2 == leaf }
        /^\*RES/                           { resistances = inside; print > output; next }
        /^\*(END|CAP|CONN|D_NET)/          { resistances = 0 }
        resistances && NF == 4             { $4 = $4 * 20; changed++ }
        { print > output }
        END                                { exit !changed }' $lane_spef; then
    expect_failure clock_lane_skew "u_lane0 skew [0-9.]* ps over 50" \
        env LANE_SPEF=$scratch/lane_late_leaf.spef FLAT_MODE=func FLAT_CORNER=fast \
        $sta scripts/clock_report.tcl
fi

# The lane's parasitics read for the packetizer
expect_failure flat_wrong_parasitics "read_spef: [0-9]* warnings" \
    env PACKETIZER_SPEF=$lane_spef FLAT_MODE=func FLAT_CORNER=fast $sta scripts/flat_timing.tcl

# The packetizer's netlist given for the lane, which leaves vcp_lane unlinked
expect_failure flat_unlinked_partition "4 instances have no netlist or Liberty cell, first: .*(vcp_lane)" \
    env LANE_NETLIST=$packetizer_netlist FLAT_MODE=shift FLAT_CORNER=slow $sta scripts/flat_timing.tcl

# ============================================================================
# Hand-off views
# ============================================================================

# Each case reads a copy of the hand-off folders, linked to the views that
# make views left, with one view cut short or left out
handoff_copy() {
    local root=$1
    rm -rf $root
    for level in vcp_lane vcp_packetizer vcp_top; do
        if [[ ! -d build/$level/handoff ]]; then
            echo "build/$level/handoff is missing: run make views first"
            return 1
        fi
        mkdir -p $root/$level/handoff
        ln -s $PWD/build/$level/handoff/* $root/$level/handoff/
    done
}

# The lane's functional SS model cut at 200,000 bytes
truncated=$scratch/handoff_truncated
if build_input truncated_liberty handoff_copy $truncated; then
    rm $truncated/vcp_lane/handoff/vcp_lane_func_slow.lib
    head -c 200000 build/vcp_lane/handoff/vcp_lane_func_slow.lib > $truncated/vcp_lane/handoff/vcp_lane_func_slow.lib
    expect_failure truncated_liberty "vcp_lane_func_slow.lib does not load" \
        env VIEWS_STEP=load MODE=func HANDOFF_ROOT=$truncated VIEWS_REPORTS=$scratch/views_truncated \
        $openroad scripts/views_check.tcl
fi

# The top's parasitics left out
unextracted=$scratch/handoff_unextracted
if build_input missing_view handoff_copy $unextracted; then
    rm $unextracted/vcp_top/handoff/vcp_top.spef
    expect_failure missing_view "views missing or empty, first: .*vcp_top.spef" \
        env HANDOFF_ROOT=$unextracted VIEWS_REPORTS=$scratch/views_unextracted bash scripts/views_check.sh
fi

echo "$passed passed, $failed failed"
(( failed == 0 ))
