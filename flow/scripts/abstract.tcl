# ============================================================================
# abstract.tcl : abstract LEF and one corner's timing view
# ============================================================================

# One corner a session: with several loaded, every view gets the slow
# clock-to-output. The views leave out the driving cell, which the model
# would otherwise count into every arc from the clock port.
set session_corners [list $::env(CORNER)]
set timing_view 1
set ::clock_tree_built 1

source flow/scripts/open.tcl

# Early views come from the stitched placement, with estimated wires, so
# that the top's constraints can be held before the partitions are routed.
if {[info exists ::env(VIEW_STAGE)]} {
    open_stage $::env(VIEW_STAGE)
    estimate_parasitics -placement
    set view_dir $build_dir/views_early
} else {
    open_stage 9_final
    read_spef $build_dir/9_final.spef
    set view_dir $build_dir/views
}
file mkdir $view_dir

set view_lib $view_dir/${design_top}_$::env(CORNER).lib
write_timing_model -library_name ${design_top}_$::env(CORNER) -cell_name $design_top $view_lib

# The model's inputs carry no slew limit, so the top left the wires into
# the partitions unrepaired: on the routed top of ab4a752, 54 partition
# inputs read over 320 ps at SS (u_lane2/scan_in[15] 609 ps from a BUFx3),
# and the lanes' delay cells at their scan inputs slowed by up to 150 ps,
# past what the model's scalar setup checks show (flat setup -42.0 ps).
# Every data input takes the limit that the kit's cells have and that
# sign-off holds every other pin to.
set input_slew_ps 320
set handle [open $view_lib]
set text [read $handle]
close $handle
set inputs [regexp -all {\n\s*direction : input;\n} $text]
set clocks [regexp -all {\n\s*direction : input;\n\s*clock : true;} $text]
set limited [regsub -all {(\n(\s*)direction : input;\n)(?!\s*clock : true;)} $text \
                 "\\1\\2max_transition : $input_slew_ps;\n" text]
if {$limited == 0 || $limited != $inputs - $clocks} {
    error "abstract: $limited of $inputs inputs ($clocks clocks) of $view_lib took the slew limit"
}
set handle [open $view_lib w]
puts -nonewline $handle $text
close $handle
puts "abstract: slew limit $input_slew_ps ps on $limited inputs of $view_lib"

if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
}
