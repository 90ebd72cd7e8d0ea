# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/scripts/open.tcl
open_stage 3_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

check_macros
check_constraints $report_dir/4_global_place_check_setup.rpt

# Without -skip_io, which would also switch off both modes below, the ports'
# wires count in the placement. A level with a crowded channel between its macros also spreads cells where
# the placer's own route estimate is congested
set place_options {}
if {[info exists routability_driven] && $routability_driven} {
    lappend place_options -routability_driven
}

# Padding in sites on each side of every cell, at global placement only,
# leaves whitespace beside the cells for the clock and hold buffers, so that
# the legalizer after the tree moves few cells and keeps the tree and chains
if {[info exists place_padding]} {
    lappend place_options -pad_left $place_padding -pad_right $place_padding
}

global_placement -timing_driven {*}$place_options -density $target_density

estimate_parasitics -placement
report_stage_timing 4_global_place

save_stage 4_global_place
