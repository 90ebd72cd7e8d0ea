# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/scripts/open.tcl
open_stage 3_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

check_macros
check_constraints $report_dir/4_global_place_check_setup.rpt

# Pins are fixed by the floorplan, so the placer leaves them alone
global_placement -timing_driven -skip_io -density $target_density

estimate_parasitics -placement
report_stage_timing 4_global_place

save_stage 4_global_place
