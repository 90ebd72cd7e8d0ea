# ============================================================================
# final.tcl : final database, netlist, parasitics and GDS
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/reports.tcl
set ::clock_tree_built 1

# The SDC waits for the parasitics, as at sign-off: its port budgets count
# from the register nearest the mean clock arrival (at_mean_arrival), which
# read before the SPEF is chosen on clock nets without wire delay, so the
# port paths' hold here was not sign-off's
read_db $build_dir/8_eco.odb
set_dont_use $dont_use_cells
source $::platform_dir/setRC.tcl

set block [ord::get_db_block]

# ============================================================================
# Database, DEF and netlist
# ============================================================================

# Written before extraction, which drops the router's patches
save_stage 9_final
write_def $build_dir/9_final.def
write_verilog $build_dir/9_final.v

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so every corner reads the same
# SPEF. Each corner reads it on its own, as sign-off does.
set spef $build_dir/9_final.spef
file delete -force $spef
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}

if {$routed_nets > 0} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
} else {
    # A level that was not detail-routed has no wires to extract, so its
    # SPEF holds the placement estimate, and the views are estimates too.
    puts "9_final: MISS no routed wires, parasitics estimated from placement"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $spef
    set corner_spef $build_dir/9_final_[lindex $session_corners 0].spef
    file rename -force $corner_spef $spef
    foreach corner [lrange $session_corners 1 end] {
        file delete $build_dir/9_final_$corner.spef
    }
}
foreach corner $session_corners {
    read_spef -corner $corner $spef
}

# The SDC's set_load asks for the parasitics once more after it
read_constraints constraints/$level.func.sdc
foreach corner $session_corners {
    read_spef -corner $corner $spef
}

# ============================================================================
# Reports
# ============================================================================

report_stage_timing 9_final
report_corner_timing 9_final
report_hold_buffers 9_final
report_clock_skew -digits 1 > $report_dir/9_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_final_drv.rpt
report_design_area

# ============================================================================
# GDS
# ============================================================================

# KLayout finds the LEFs through a run-time copy of the kit's technology
# file, with absolute paths, so the DEF can be streamed from any folder.
set lefs [list $tech_lef {*}$cell_lefs]
foreach master $sram_masters {
    lappend lefs $lef_dir/$master.lef
}
set gds_inputs $cell_gds
foreach partition $partitions {
    lappend lefs [file normalize build/$partition/views/$partition.lef]
    lappend gds_inputs [file normalize build/$partition/9_final.gds]
}

set handle [open $klayout_tech]
set tech [read $handle]
close $handle
set lef_entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" $lef}] ""]
regsub {<lef-files>.*?</lef-files>} $tech $lef_entries tech
set run_tech $build_dir/klayout.lyt
set handle [open $run_tech w]
puts -nonewline $handle $tech
close $handle

# The fakeram macros have a LEF only and stay empty cells, as in the
# platform's own flow.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
    -rd design_name=$design_top \
    -rd in_def=$build_dir/9_final.def \
    -rd in_files=[join $gds_inputs " "] \
    -rd seal_file= \
    -rd out_file=$build_dir/9_final.gds \
    -rd tech_file=$run_tech \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "9_final: GDS written to $build_dir/9_final.gds"
