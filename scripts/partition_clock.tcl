# ============================================================================
# partition_clock.tcl : core clock insertion of one routed partition
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

set level_prefixes {
    vcp_lane       LANE
    vcp_packetizer PACKETIZER
}
if {![dict exists $level_prefixes $level]} {
    error "LEVEL must be one of [dict keys $level_prefixes], not '$level'"
}
if {$mode ni {func shift}} {
    error "CLOCK_MODE must be func or shift, not '$mode'"
}
if {![info exists cell_libs($corner)]} {
    error "CLOCK_CORNER must be one of [array names cell_libs], not '$corner'"
}

# Reports go to TARGET_REPORTS, build/targets unless set
set target_reports [expr {[info exists ::env(TARGET_REPORTS)] ? $::env(TARGET_REPORTS) : "build/targets"}]
set report_dir $target_reports/partition_clock
file mkdir $report_dir

# ============================================================================
# Routed database and parasitics
# ============================================================================

# The final database and its parasitics, unless LANE_DB, LANE_SPEF and so
# on name others
set prefix [dict get $level_prefixes $level]
foreach {kind default} [list DB build/$level/9_final.odb SPEF build/$level/9_final.spef] {
    set variable ${prefix}_$kind
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
    if {![file isfile $path]} {
        error "$level: $path is missing (build the level's final stage, or set $variable)"
    }
    set input($kind) $path
}

define_corners $corner
foreach lib $cell_libs($corner) {
    read_liberty $lib
}
foreach master $kit_srams {
    read_liberty $lib_dir/$master.lib
}
read_db $input(DB)
if {[[ord::get_db_block] getName] ne $level} {
    error "$input(DB) holds [[ord::get_db_block] getName], not $level"
}

# ============================================================================
# Constraints
# ============================================================================

# The SDC drives every input, core_clk too, with a BUFx4. In the assembly
# the top's own chain buffer drives the clock pin, so the driving cell is
# left off core_clk while the SDC is read and the pin gets a fixed
# transition instead.
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {
    set others {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ne "core_clk"} {
            lappend others $port
        }
    }
    sdc_driving_cell {*}[lrange $args 0 end-1] $others
}

set ::clock_tree_built 1
set sdc constraints/$level.$mode.sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
if {$failed} {
    error "$sdc: $message"
}
set warnings [regexp -all -inline -line {^Warning.*$} $log]
if {[llength $warnings]} {
    error "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
}

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1.
# In shift the case on scan_en is therefore moved from the port to the scan
# flops' SE pins, so that the gates pass the clock as on silicon.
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
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_enables
}

# The top's chain buffer gives 15 to 16 ps at the partition pins at SS
set pin_transition 20.0
set_input_transition $pin_transition [get_ports core_clk]

# Every warning of read_spef means that the parasitics belong to another
# layout
sta::redirect_string_begin
set failed [catch {read_spef $input(SPEF)} message]
set log [sta::redirect_string_end]
if {$failed} {
    error "read_spef: $message"
}
set warnings [regexp -all -inline -line {^Warning.*$} $log]
if {[llength $warnings]} {
    error "read_spef: [llength $warnings] warnings, first: [lindex $warnings 0]"
}

# ============================================================================
# Arrivals
# ============================================================================

sta::worst_slack_cmd max
set clock_rise [sta::time_sta_ui [[sta::find_clock core_clk] time rise]]

# Late arrival of the rising core_clk edge at a pin, in ps, with the SDC's
# derates
proc late_arrival {pin} {
    global clock_rise
    set vertex [lindex [$pin vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} continue
        lappend found [expr {[sta::time_sta_ui [$path arrival]] - $clock_rise}]
    }
    $paths finish
    if {![llength $found]} {
        error "[get_full_name $pin] sees no propagated rising edge of core_clk"
    }
    return [tcl::mathfunc::max {*}$found]
}

set port_arrival [late_arrival [sta::find_pin core_clk]]

# ============================================================================
# Sinks
# ============================================================================

# all_registers counts the SRAMs too, which are listed apart
set sinks {}
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $kit_srams} continue
    lappend sinks $pin flop
}
foreach master $kit_srams {
    foreach sram [get_cells -quiet -filter "ref_name == $master" *] {
        lappend sinks [$sram find_pin clk] sram
    }
}

set count(flop) 0
set count(sram) 0
set insertions {}
set table [open $report_dir/${level}_${mode}_$corner.tsv w]
puts $table "pin\tkind\tinsertion_ps"
foreach {pin kind} $sinks {
    set insertion [expr {[late_arrival $pin] - $port_arrival}]
    lappend insertions $insertion
    incr count($kind)
    puts $table [format "%s\t%s\t%.1f" [get_full_name $pin] $kind $insertion]
}
close $table

if {!$count(flop) || !$count(sram)} {
    error "$level: $count(flop) flip-flops and $count(sram) SRAM clock pins found on core_clk"
}

set low  [tcl::mathfunc::min {*}$insertions]
set high [tcl::mathfunc::max {*}$insertions]
puts [format "partition-clock %s %s %s: %d flops, %d srams, pin transition %.0f ps, insertion min %.1f ps max %.1f ps, skew %.1f ps" \
    $level $mode $corner $count(flop) $count(sram) $pin_transition $low $high [expr {$high - $low}]]
