# ============================================================================
# flat_assembly.tcl : whole assembly in one sta session
# ============================================================================

# Kit libraries, as the flow reads them
set ::env(LEVEL) vcp_top
source flow/settings.tcl
sta::set_thread_count $thread_count

# Reports go to TARGET_REPORTS, build/targets unless set
set target_reports [expr {[info exists ::env(TARGET_REPORTS)] ? $::env(TARGET_REPORTS) : "build/targets"}]

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift}} {
    error "FLAT_MODE must be func or shift, not '$mode'"
}
if {![info exists cell_libs($corner)]} {
    error "FLAT_CORNER must be one of [array names cell_libs], not '$corner'"
}

# ============================================================================
# Inputs of every level
# ============================================================================

# Each level's final netlist and parasitics, unless the environment names
# others (TOP_NETLIST, LANE_SPEF and so on)
set level_prefixes {
    vcp_top        TOP
    vcp_lane       LANE
    vcp_packetizer PACKETIZER
}

foreach {level prefix} $level_prefixes {
    foreach {kind default} [list NETLIST build/$level/9_final.v SPEF build/$level/9_final.spef] {
        set variable ${prefix}_$kind
        set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
        if {![file isfile $path]} {
            error "$level: $path is missing (build the level's final stage, or set $variable)"
        }
        set input($level,$kind) $path
    }
}

# ============================================================================
# Libraries and netlists
# ============================================================================

define_corners $corner
foreach lib $cell_libs($corner) {
    read_liberty $lib
}
foreach master $kit_srams {
    read_liberty $lib_dir/$master.lib
}

# The partitions are linked from their netlists, so no view of theirs is read
foreach {level prefix} $level_prefixes {
    read_verilog $input($level,NETLIST)
}
link_design vcp_top

# The netlists list tap cells, which have no Liberty cell. Any other cell
# without one would leave its paths out of the analysis.
set physical_only {TAPCELL_* FILLER* DECAP*}
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    if {[$instance liberty_cell] ne "NULL"} continue
    set cell [get_property $instance ref_name]
    set listed 0
    foreach pattern $physical_only {
        if {[string match $pattern $cell]} {
            set listed 1
        }
    }
    if {!$listed} {
        lappend unlinked "[get_full_name $instance] ($cell)"
    }
}
if {[llength $unlinked]} {
    error "[llength $unlinked] instances have no netlist or Liberty cell, first: [lrange $unlinked 0 4]"
}

set partition_instances {}
foreach instance [get_cells *] {
    if {![get_property $instance is_hierarchical]} continue
    set cell [get_property $instance ref_name]
    if {![info exists input($cell,SPEF)]} {
        error "[get_full_name $instance] is a $cell, which is no level of the assembly"
    }
    lappend partition_instances [get_full_name $instance] $cell
}
foreach {level prefix} $level_prefixes {
    if {$level ne "vcp_top" && $level ni [dict values $partition_instances]} {
        error "the top holds no instance of $level"
    }
}

# ============================================================================
# Parasitics
# ============================================================================

# Every warning of read_spef (a net or pin that the netlist lacks above all)
# means that a SPEF does not belong to the netlist or instance it was read
# for, so it stops the run.
proc read_parasitics {} {
    global input partition_instances
    sta::redirect_string_begin
    set failed [catch {
        read_spef $input(vcp_top,SPEF)
        foreach {instance level} $partition_instances {
            read_spef -path $instance $input($level,SPEF)
        }
    } message]
    set log [sta::redirect_string_end]
    if {$failed} {
        error "read_spef: $message"
    }
    set warnings [regexp -all -inline -line {^Warning.*$} $log]
    if {[llength $warnings]} {
        error "read_spef: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

read_parasitics

# ============================================================================
# Constraints
# ============================================================================

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# which leaves every gated register untimed in shift. While the shift SDC is
# read, its case on scan_en is therefore set on the scan flops' SE pins
# instead of the port, so that the gates pass the clock as on silicon and the
# SDC's mean clock arrival counts every register.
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

# The top's SDC of the mode, with the clocks propagated as after the tree
set ::clock_tree_built 1
set sdc constraints/vcp_top.$mode.sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
if {$mode eq "shift"} {
    rename set_case_analysis {}
    rename port_case_analysis set_case_analysis
}
if {$failed} {
    error "$sdc: $message"
}
set warnings [regexp -all -inline -line {^Warning.*$} $log]
if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
}

# scan_en holds still through shift, so its paths to the gates' test
# enables, which the case above leaves free, are not timed.
if {$mode eq "shift"} {
    set gate_enables {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        lappend gate_enables [$gate find_pin SE]
    }
    set_false_path -to $gate_enables
}

# Every SRAM has a typical view only. Each partition's SDC derates its own
# macros by 10%, which the top's SDC can not name, so the same derates are
# set here on every SRAM of the assembly.
set srams [get_lib_cells [lmap master $kit_srams {format */%s $master}]]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late  1.10 -cell_check $srams

# The SDC's loads are timed right only once the SPEF is read after them
read_parasitics

# A driver with loads but no parasitics would be timed as a bare pin. Drivers
# without loads (unused inputs, the tree's dummy loads) need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set log [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $log -> driver_count partial]} {
    error "report_parasitic_annotation gave no count of unannotated drivers"
}
if {$partial} {
    error "$partial drivers have parasitics for only some of their loads"
}
set unannotated {}
set listed 0
set section 0
foreach line [split $log \n] {
    set name [string trim $line]
    if {[string match Found* $name]} {
        incr section
        continue
    }
    if {$section != 1 || $name eq ""} continue
    incr listed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "report_parasitic_annotation: '$name' is no pin or port"
    }
    set loaded 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && [$other is_leaf]} {
            set loaded 1
        }
    }
    $connected finish
    if {$loaded} {
        lappend unannotated $name
    }
}
if {$listed != $driver_count} {
    error "report_parasitic_annotation counts $driver_count unannotated drivers but lists $listed"
}
if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers have no parasitics, first: [lrange $unannotated 0 4]"
}

puts [format "flat assembly: %s mode, %s corner, %d instances, partitions %s" \
    $mode $corner [llength [get_cells -hierarchical *]] [dict keys $partition_instances]]
