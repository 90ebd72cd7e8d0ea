# ============================================================================
# misspelled_port.tcl : SDC naming a port that does not exist
# ============================================================================

source flow/scripts/open.tcl
read_db $build_dir/2_floorplan.odb

set scratch build/tests
file mkdir $scratch
set handle [open constraints/vcp_lane.func.sdc]
set text [read $handle]
close $handle
set handle [open $scratch/misspelled_port.sdc w]
puts $handle [string map {vis_abort vis_abrot} $text]
close $handle

read_constraints $scratch/misspelled_port.sdc
