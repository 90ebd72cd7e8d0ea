# ============================================================================
# flat_timing.tcl : setup and hold of the flat assembly
# ============================================================================

source scripts/flat_assembly.tcl

set report_dir $target_reports/flat_timing
file mkdir $report_dir
set report_file $report_dir/${mode}_$corner.rpt

# ============================================================================
# Endpoints
# ============================================================================

# An unconstrained endpoint is a path left out, most often behind a clock
# that does not reach its register.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set log [sta::redirect_string_end]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $log -> count]} {
    set endpoints [lmap line [regexp -all -inline -line {^  \S+$} $log] {string trim $line}]
    error "$count unconstrained endpoints, first: [lrange $endpoints 0 4]"
}
if {[string trim $log] ne ""} {
    error "check_setup: unexpected output: [string range $log 0 200]"
}

# ============================================================================
# Slack
# ============================================================================

# Slack in ps, from the library's time unit
proc slack {kind side} {
    set value [sta::${kind}_cmd $side]
    if {abs($value) > 1.0} {
        error "no timed $side path in the assembly"
    }
    return [sta::time_sta_ui $value]
}

set setup_wns [slack worst_slack max]
set setup_tns [slack total_negative_slack max]
set hold_wns  [slack worst_slack min]
set hold_tns  [slack total_negative_slack min]

set summary [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $setup_wns $setup_tns $hold_wns $hold_tns]

set report [open $report_file w]
puts $report "Flat timing of the assembly, $mode mode, $corner corner"
puts $report ""
foreach {level prefix} $level_prefixes {
    puts $report [format "%-16s %s" $level "$input($level,NETLIST) $input($level,SPEF)"]
}
puts $report ""
puts $report [format "%-8s %12s %12s" check wns_ps tns_ps]
puts $report [format "%-8s %12.1f %12.1f" setup $setup_wns $setup_tns]
puts $report [format "%-8s %12.1f %12.1f" hold $hold_wns $hold_tns]
puts $report ""
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file

puts "flat-timing $mode $corner: $summary"
if {$setup_wns < 0 || $hold_wns < 0} {
    error "negative slack in $mode mode at the $corner corner: $summary (report $report_file)"
}
