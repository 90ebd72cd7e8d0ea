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

write_timing_model -library_name ${design_top}_$::env(CORNER) -cell_name $design_top \
    $view_dir/${design_top}_$::env(CORNER).lib

if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
}
