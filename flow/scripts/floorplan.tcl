# ============================================================================
# floorplan.tcl : die, macros, pins, scan flops and taps
# ============================================================================

source flow/scripts/open.tcl

read_verilog $build_dir/1_synth.v
link_design $design_top

# ============================================================================
# Die and rows
# ============================================================================

set core_box [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

initialize_floorplan -site $place_site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Macros, keep-outs and pins
# ============================================================================

source flow/floorplan/$level.tcl

set macro_count [check_macros]
puts "floorplan: $macro_count macros placed and fixed"

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports without a pin, first: [lrange $unplaced 0 4]"
}

# ============================================================================
# Scan flops
# ============================================================================

source flow/scripts/scan_swap.tcl

# ============================================================================
# Constraints
# ============================================================================

read_constraints constraints/$level.func.sdc
source $platform_dir/setRC.tcl
check_constraints $report_dir/2_floorplan_check_setup.rpt

# ============================================================================
# Taps
# ============================================================================

# Row pieces narrower than row_min_width, such as those left in the top's
# channels, are dropped, so no cell or rail sits in a channel.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo -row_min_width $row_min_width

# ============================================================================
# Utilization
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]

set handle [open $report_dir/2_floorplan_area.rpt w]
puts $handle [format "core area        %10.1f um2" $core_area]
puts $handle [format "macro area       %10.1f um2" $macro_area]
puts $handle [format "cell area        %10.1f um2" $cell_area]
puts $handle [format "utilization      %10.3f" $utilization]
close $handle
puts [format "floorplan: cell area %.1f um2, utilization %.3f of the free core" $cell_area $utilization]

save_stage 2_floorplan
