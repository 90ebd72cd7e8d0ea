# ============================================================================
# route.tcl : global route, repair, detailed route and fill
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/reports.tcl
set ::clock_tree_built 1
open_stage 7_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ============================================================================
# Global route
# ============================================================================

set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Overflow is reported and judged here, and routing goes on with it so that
# every level reaches GDS. A few congested cells are left to the detailed
# router's own rip-up and reroute; a level above that is recorded as a miss.
set congestion_report $report_dir/8_route_congestion.rpt
set repair_congestion_report $report_dir/8_route_congestion_repair.rpt
file delete -force $congestion_report $repair_congestion_report

pin_access
if {![info exists overflow_allowed]} {
    set overflow_allowed 50
}

global_route \
    -congestion_iterations 10 \
    -congestion_report_file $congestion_report \
    -allow_congestion \
    -verbose

set overflow 0
if {[file exists $congestion_report]} {
    set handle [open $congestion_report]
    set overflow [regexp -all -line {^violation type:} [read $handle]]
    close $handle
}
puts "8_route_global: $overflow congested global-route cells"
if {$overflow > $overflow_allowed} {
    puts "8_route_global: MISS global route overflows in $overflow cells (see $congestion_report)"
}

estimate_parasitics -global_routing
report_stage_timing 8_route_global
report_corner_timing 8_route_global

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

# A level that overflows goes to the router without this repair, since each
# incremental global route there takes as long as the first. Each
# global_route call sets the congestion switch anew, and without it the
# repair's own reroutes stopped the top on GRT-0232.
if {$overflow <= $overflow_allowed} {
    global_route -start_incremental -allow_congestion
    # The detailed route lengthens some nets over their global routes: the
    # packetizer's last run left 25 pins over the 320 ps limit at SS (worst
    # 507 ps) and the top's scan-out wires 36, after a repair to the limit
    # itself. The margins leave the detailed route a fifth of each limit.
    repair_design -slew_margin 20 -cap_margin 20
    # A margin over the flow's extraction covers the 6 ps by which sign-off's
    # own extraction read the lane's first routed paths slower
    repair_timing -setup -setup_margin 10 -max_passes 100
    unset_dont_use [get_lib_cells HB*]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    set_dont_use $dont_use_cells
    set legal_options [list -max_displacement [expr {[info exists legal_displacement] ? $legal_displacement : {100 50}}]]
    if {$level_kind eq "top"} {
        # Nets that the repair took across a partition below the corridor
        # are split again, and the corridor's cells stay in it
        # (flow/scripts/corridor.tcl)
        source flow/scripts/corridor.tcl
        corridor_step 8_route after_repair
        corridor_legalize 8_route {*}$legal_options
    } else {
        detailed_placement {*}$legal_options
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $repair_congestion_report

    # The incremental route after the repair is judged as the first one
    set repair_overflow 0
    if {[file exists $repair_congestion_report]} {
        set handle [open $repair_congestion_report]
        set repair_overflow [regexp -all -line {^violation type:} [read $handle]]
        close $handle
    }
    puts "8_route_repaired: $repair_overflow congested global-route cells"
    if {$repair_overflow > $overflow_allowed} {
        set overflow $repair_overflow
        set congestion_report $repair_congestion_report
    }
}

global_connect
check_supply_pins
check_placement -verbose -report_file_name $report_dir/8_route_check.rpt

estimate_parasitics -global_routing
report_corner_timing 8_route_repaired
report_hold_buffers 8_route_repaired

# ============================================================================
# Detailed route
# ============================================================================

# A level whose global route overflows past its allowance is not
# detail-routed: on this machine its router took over an hour for the
# first pass alone. Such a stage fails, as does one whose detailed route
# ends with violations, and its database is kept as 8_route_failed.odb so
# that no later stage starts from it.
set drc_report $report_dir/8_route_drc.rpt
file delete -force $drc_report $build_dir/8_route_failed.odb
if {$overflow > $overflow_allowed} {
    save_stage 8_route_failed
    error "8_route: not detail-routed, global route overflows in $overflow cells, over $overflow_allowed (see $congestion_report)"
}

detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 20 \
    -drc_report_iter_step 8 \
    -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "8_route: $violations routing violations"
if {$violations > 0} {
    save_stage 8_route_failed
    error "8_route: detailed route left $violations violations (see $drc_report)"
}

# ============================================================================
# Fill
# ============================================================================

# ASAP7 has no antenna rules, so no diodes. Fillers carry only the rails and
# go in after routing, one set for each threshold flavour, since a gap
# takes the implant of the cells beside it.
set fillers {}
foreach vt $vt_flavors {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_supply_pins
check_placement -verbose -report_file_name $report_dir/8_route_fill_check.rpt

save_stage 8_route
