# ============================================================================
# handoff_model.tcl : a partition's timing model, one corner and mode
# ============================================================================

# One corner a session, as for the flow's own views
set session_corners [list $::env(CORNER)]
set ::clock_tree_built 1

source flow/scripts/open.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
file mkdir $handoff_dir

read_db $build_dir/9_final.odb
source $::platform_dir/setRC.tcl
read_spef $build_dir/9_final.spef

# ============================================================================
# Constraints of the mode
# ============================================================================

# The model would count an input's driving cell into every arc from the
# clock port, so the SDC is read with set_driving_cell left out.
rename set_driving_cell project_driving_cell
proc set_driving_cell {args} {}

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# which would leave every gated register out of the shift model. The case on
# scan_en is therefore set on the scan flops' SE pins, as in flat timing.
if {$mode eq "shift"} {
    set scan_enables {}
    foreach register [all_registers -edge_triggered -cells] {
        set pin [$register find_pin SE]
        if {$pin ne "NULL"} {
            lappend scan_enables $pin
        }
    }
    if {![llength $scan_enables]} {
        error "no scan flop found for the shift mode"
    }
    rename set_case_analysis port_case_analysis
    proc set_case_analysis {value objects} {
        global scan_enables
        set others {}
        foreach object $objects {
            if {[get_full_name $object] eq "scan_en"} {
                port_case_analysis $value $scan_enables
            } else {
                lappend others $object
            }
        }
        if {[llength $others]} {
            port_case_analysis $value $others
        }
    }
}

set failed [catch {read_constraints constraints/$level.$mode.sdc} message]
rename set_driving_cell {}
rename project_driving_cell set_driving_cell
if {$mode eq "shift"} {
    rename set_case_analysis {}
    rename port_case_analysis set_case_analysis
}
if {$failed} {
    error $message
}

# scan_en holds still through shift, so its paths to the gates' test
# enables are not timed
if {$mode eq "shift"} {
    set gate_enables {}
    foreach gate [get_cells -filter "ref_name =~ ICG*"] {
        lappend gate_enables [$gate find_pin SE]
    }
    set_false_path -to $gate_enables
}

# Output loads count only once the parasitics are read after them
read_spef $build_dir/9_final.spef

# ============================================================================
# Model
# ============================================================================

set library ${design_top}_${mode}_$corner
write_timing_model -library_name $library -cell_name $design_top $handoff_dir/$library.lib
puts "handoff: $handoff_dir/$library.lib written"
source flow/scripts/liberty_input_slew.tcl
limit_input_slew $handoff_dir/$library.lib 320
