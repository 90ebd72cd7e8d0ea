# ============================================================================
# unconstrained_endpoint.tcl : SDC without the block output delays
# ============================================================================

source flow/scripts/open.tcl
read_db $build_dir/2_floorplan.odb

set scratch build/tests
file mkdir $scratch
set handle [open constraints/vcp_lane.func.sdc]
set lines [split [read $handle] \n]
close $handle
set handle [open $scratch/unconstrained_endpoint.sdc w]
foreach line $lines {
    if {![string match {set_output_delay*station_outputs*} $line]} {
        puts $handle $line
    }
}
close $handle

read_constraints $scratch/unconstrained_endpoint.sdc
check_constraints $scratch/unconstrained_endpoint.rpt
