# ============================================================================
# handoff_top_model.tcl : the top's timing model from the flat assembly
# ============================================================================

# The top's model is written from the flat assembly, both levels' netlists
# and parasitics, so that no partition model's error enters it. The SDC is
# read with set_driving_cell left out, which the model would otherwise count
# into every arc from the clock ports.
set ::env(FLAT_MODE)   $::env(MODE)
set ::env(FLAT_CORNER) $::env(CORNER)

rename set_driving_cell project_driving_cell
proc set_driving_cell {args} {}
set failed [catch {source scripts/flat_assembly.tcl} message]
rename set_driving_cell {}
rename project_driving_cell set_driving_cell
if {$failed} {
    error $message
}

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/vcp_top/handoff"}]
file mkdir $handoff_dir

set library vcp_top_${mode}_$corner
write_timing_model -library_name $library -cell_name vcp_top $handoff_dir/$library.lib
puts "handoff: $handoff_dir/$library.lib written"
source flow/scripts/liberty_input_slew.tcl
limit_input_slew $handoff_dir/$library.lib 320
