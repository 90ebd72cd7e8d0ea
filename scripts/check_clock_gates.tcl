# ============================================================================
# check_clock_gates.tcl : every clock pin keeps its gate after the scan stage
# ============================================================================

# Compares the gate of each clock pin (flow/scripts/clock_gates.tcl) in the
# scan stage's database with the clock tree, route, eco and final stages'
# databases of the level, or with the one database that CHECK_DB names.
# A missing database, a clock pin with another gate, one that no clock
# reaches and one that only the later database clocks fail the check.

source flow/settings.tcl
source flow/$level.tcl
source flow/scripts/clock_gates.tcl

set reference [expr {[info exists ::env(CHECK_REF)] ? $::env(CHECK_REF) : "$build_dir/6_scan.odb"}]
if {[info exists ::env(CHECK_DB)]} {
    set databases [list $::env(CHECK_DB)]
} else {
    set databases [lmap stage {7_cts 8_route 8_eco 9_final} {format %s/%s.odb $build_dir $stage}]
}

proc gate_map_of {path ports} {
    if {![file exists $path]} {
        error "check_clock_gates: $path is missing"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set map [clock_gate_map [[$db getChip] getBlock] $ports]
    odb::dbDatabase_destroy $db
    return $map
}

set ports  [clock_gate_ports $level]
set before [gate_map_of $reference $ports]
set gates  [llength [lsort -unique [dict values $before]]]

file mkdir $report_dir
set report [expr {[info exists ::env(CHECK_DB)] ? "$report_dir/clock_gates_[file rootname [file tail $::env(CHECK_DB)]].rpt" : "$report_dir/clock_gates.rpt"}]
set handle [open $report w]
puts $handle "$reference: [dict size $before] clock pins below $gates gates and ports"
set failed 0
foreach path $databases {
    set changes [clock_gate_differences $before [gate_map_of $path $ports]]
    puts $handle "$path: [llength $changes] clock pins changed gate"
    foreach line $changes {
        puts $handle "  $line"
    }
    puts "check_clock_gates: $path, [llength $changes] of [dict size $before] clock pins changed gate"
    foreach line [lrange $changes 0 9] {
        puts "FAIL $line"
    }
    if {[llength $changes]} {
        set failed 1
    }
}
close $handle
if {$failed} {
    exit 1
}
