# ============================================================================
# place.tcl : electrical repair, legal placement and placed timing
# ============================================================================

source flow/scripts/open.tcl
open_stage 4_global_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Repair
# ============================================================================

# The one tie cell on the unstitched SI pins is copied beside its loads, so
# no constant net crosses the block until the chains are stitched.
repair_tie_fanout -separation 1.0 -max_fanout 16 [get_lib_pins */[join $tie_low /]]

# Every switching port gets its own buffer, so that no port drives or
# loads the block's logic directly
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# The netlist's own slack is kept for the RTL's owners before sizing hides it
report_stage_timing 5_place_unrepaired
repair_timing -setup -setup_margin 0 -max_passes 200

# ============================================================================
# Corridor repeaters
# ============================================================================

# Below the corridor a top net cannot run east-west past a partition: at
# the top such nets are split at the corridor here, and repaired again
# (flow/scripts/corridor.tcl).
if {$level_kind eq "top"} {
    source flow/scripts/corridor.tcl
    corridor_step 5_place after_repair
}

global_connect
check_supply_pins

# ============================================================================
# Legal placement
# ============================================================================

# The top's repair buffers land over the partitions and are legalized into
# the corridor and columns, further than the legalizer reaches by default
set legal_options {}
if {[info exists legal_displacement]} {
    lappend legal_options -max_displacement $legal_displacement
}
if {$level_kind eq "top"} {
    corridor_legalize 5_place {*}$legal_options
} else {
    detailed_placement {*}$legal_options
}
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/5_place_check.rpt
check_macros

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage_timing 5_place
report_design_area

# Cells by threshold flavour; taps and ties count with the rest
set counts {L 0 R 0 SL 0}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } else {
        incr macros
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set handle [open $report_dir/5_place_cells.rpt w]
puts $handle [format "cells            %8d" $cells]
puts $handle [format "macros           %8d" $macros]
dict for {flavour count} $counts {
    puts $handle [format "%-4s cells        %8d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $handle
puts [format "5_place: %d cells, %.1f%% SLVT" $cells [expr {100.0 * [dict get $counts SL] / $cells}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_place_drv.rpt

save_stage 5_place
