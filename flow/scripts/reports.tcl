# ============================================================================
# reports.tcl : corner timing, hold buffers and cell counts
# ============================================================================

# Setup and hold at each corner of the session, one line per corner
proc report_corner_timing {stage} {
    global report_dir session_corners
    set handle [open $report_dir/${stage}_corners.rpt w]
    puts $handle [format "%-8s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner $session_corners {
        set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
        set hold_wns  [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
        set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
        set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]
        set line [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner $setup_wns $setup_tns $hold_wns $hold_tns]
        puts $handle $line
        puts "$stage: $line"
    }
    close $handle
}

# Hold buffers are the cells that repair_timing -hold named hold*. A share
# over the 10% target is reported as a miss, and the flow goes on to GDS.
proc report_hold_buffers {stage} {
    global report_dir
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    set cell_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    set share [expr {100.0 * $hold_area / $cell_area}]
    set handle [open $report_dir/${stage}_hold_buffers.rpt w]
    puts $handle [format "cells            %10d" $cell_count]
    puts $handle [format "cell area        %10.1f um2" $cell_area]
    puts $handle [format "hold buffers     %10d" $hold_count]
    puts $handle [format "hold buffer area %10.1f um2" $hold_area]
    puts $handle [format "hold share       %10.2f %%" $share]
    close $handle
    puts [format "%s: %d cells, %.1f um2, %d hold buffers, %.2f%% of cell area" \
        $stage $cell_count $cell_area $hold_count $share]
    if {$share >= 10.0} {
        puts [format "%s: MISS hold buffers take %.2f%% of cell area, over 10%%" $stage $share]
    }
}
