# ============================================================================
# clock_report.tcl : core clock insertion and skew, per partition and flat
# ============================================================================

source scripts/flat_assembly.tcl

set insertion_limit 595.0
set skew_limit      100.0

# Partition clock budgets, frozen with the RTL. The two pin figures are the
# plan's arrival of the top tree at the partition pins and are reported
# beside the measured ones, not judged.
set pin_budget              200.0
set pin_spread_budget       20.0
set partition_budget        220.0
set partition_spread_budget 50.0

set report_dir $target_reports/clock_report
file mkdir $report_dir

# ============================================================================
# Arrivals
# ============================================================================

# Arrivals exist once timing is updated
sta::worst_slack_cmd max
set clock_rise [sta::time_sta_ui [[sta::find_clock core_clk] time rise]]

# Late arrival of the rising core_clk edge at a pin, in ps, with the SDC's
# derates. Several tags (exception states) may carry that edge.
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

# ============================================================================
# Sinks
# ============================================================================

# Every core flip-flop and every SRAM clock pin, by partition instance, or
# the top for the top's own
proc group_of {name} {
    global partition_instances
    foreach instance [dict keys $partition_instances] {
        if {[string first $instance/ $name] == 0} {
            return $instance
        }
    }
    return top
}

# all_registers counts the SRAMs too, which are listed apart
set sinks {}
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $kit_srams} continue
    lappend sinks $pin flop
}
foreach master $kit_srams {
    foreach sram [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        set pin [$sram find_pin clk]
        if {$pin eq "NULL"} {
            error "[get_full_name $sram] has no clk pin"
        }
        lappend sinks $pin sram
    }
}

set groups [concat [dict keys $partition_instances] top]
foreach group $groups {
    set late($group)       {}
    set count($group,flop) 0
    set count($group,sram) 0
}

set table [open $report_dir/${mode}_${corner}_sinks.tsv w]
puts $table "pin\tgroup\tkind\tlate_ps"
foreach {pin kind} $sinks {
    set name    [get_full_name $pin]
    set group   [group_of $name]
    set arrival [late_arrival $pin]
    lappend late($group) $arrival
    incr count($group,$kind)
    puts $table [format "%s\t%s\t%s\t%.1f" $name $group $kind $arrival]
}
close $table

foreach group $groups {
    if {!$count($group,flop) || !$count($group,sram)} {
        error "$group: $count($group,flop) flip-flops and $count($group,sram) SRAM clock pins found on core_clk"
    }
}

# ============================================================================
# Partition clock pins
# ============================================================================

# A hierarchical pin has no arrival of its own. Each partition's pin is
# timed at the output of the top's buffer that drives it, which stands at
# the pin, so the few um of wire from there count to the partition.
foreach instance [dict keys $partition_instances] {
    set port [sta::find_pin $instance/core_clk]
    if {$port eq "NULL"} {
        error "$instance has no core_clk pin"
    }
    set drivers {}
    set connected [$port connected_pin_iterator]
    while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_leaf] && [$pin is_driver] && [group_of [get_full_name $pin]] eq "top"} {
            lappend drivers $pin
        }
    }
    $connected finish
    if {[llength $drivers] != 1} {
        error "$instance/core_clk has [llength $drivers] drivers in the top, not one"
    }
    set driver [lindex $drivers 0]
    set pin_arrival($instance)    [late_arrival $driver]
    set pin_transition($instance) [get_property $driver slew_max_rise]
    set pin_driver($instance)     [get_full_name $driver]
}

# ============================================================================
# Budgets and limits
# ============================================================================

set misses {}

proc judge {name value bound} {
    global misses
    if {$value > $bound} {
        lappend misses [format "%s %.1f ps over %.0f" $name $value $bound]
        return MISS
    }
    return ok
}

foreach group $groups {
    set low($group)  [tcl::mathfunc::min {*}$late($group)]
    set high($group) [tcl::mathfunc::max {*}$late($group)]
}

set budget_lines {}
foreach instance [dict keys $partition_instances] {
    set pin      $pin_arrival($instance)
    set own_min  [expr {$low($instance) - $pin}]
    set own_max  [expr {$high($instance) - $pin}]
    set own_skew [expr {$own_max - $own_min}]
    set verdicts [list \
        [judge "$instance insertion max" $own_max $partition_budget] \
        [judge "$instance skew" $own_skew $partition_spread_budget]]
    set verdict [expr {"MISS" in $verdicts ? "MISS" : "ok"}]
    lappend budget_lines [format "%-13s %5d %4d %7.1f %6.1f %7.1f %7.1f %6.1f %7.0f %5.0f %7.1f %7.1f  %s" \
        $instance $count($instance,flop) $count($instance,sram) $pin $pin_transition($instance) \
        $own_min $own_max $own_skew $partition_budget $partition_spread_budget \
        $low($instance) $high($instance) $verdict]
}

set pin_arrivals [lmap instance [dict keys $partition_instances] {set pin_arrival($instance)}]
set pin_latest   [tcl::mathfunc::max {*}$pin_arrivals]
set pin_spread   [expr {$pin_latest - [tcl::mathfunc::min {*}$pin_arrivals]}]

set all_late {}
foreach group $groups {
    lappend all_late {*}$late($group)
}
set insertion_low [tcl::mathfunc::min {*}$all_late]
set insertion     [tcl::mathfunc::max {*}$all_late]
set skew          [expr {$insertion - $insertion_low}]
set insertion_verdict [judge "flat insertion" $insertion $insertion_limit]
set skew_verdict      [judge "flat skew" $skew $skew_limit]

# ============================================================================
# Report
# ============================================================================

set report [open $report_dir/${mode}_$corner.rpt w]
puts $report "Clock report of core_clk, $mode mode, $corner corner"
puts $report ""
puts $report "Arrivals are late arrivals of the rising edge from the core_clk port, with the"
puts $report "SDC's derates, at every flip-flop and SRAM clock pin. A partition's insertion counts"
puts $report "from its clock pin, timed at the output of the top's buffer that drives it."
puts $report ""
foreach {level prefix} $level_prefixes {
    puts $report [format "%-16s %s" $level "$input($level,NETLIST) $input($level,SPEF)"]
}
puts $report ""
puts $report "Partitions (ps)"
puts $report ""
puts $report [format "%-13s %5s %4s %7s %6s %7s %7s %6s %7s %5s %7s %7s  %s" \
    instance flops srams pin slew ins_min ins_max skew budget skew first last verdict]
foreach line $budget_lines {
    puts $report $line
}
foreach instance [dict keys $partition_instances] {
    puts $report [format "  %-13s pin driven by %s" $instance $pin_driver($instance)]
}
puts $report ""
puts $report [format "%-36s %7s %7s" "partition clock pins" value plan]
puts $report [format "%-36s %7.1f %7.1f" "latest pin arrival" $pin_latest $pin_budget]
puts $report [format "%-36s %7.1f %7.1f" "spread of the pin arrivals" $pin_spread $pin_spread_budget]
puts $report "The pin figures are the plan's and are not judged."
puts $report ""
puts $report "Top (ps)"
puts $report ""
puts $report [format "%-13s %5s %4s %7s %7s %6s" group flops srams first last spread]
puts $report [format "%-13s %5d %4d %7.1f %7.1f %6.1f" top $count(top,flop) $count(top,sram) \
    $low(top) $high(top) [expr {$high(top) - $low(top)}]]
puts $report ""
puts $report "Flat, all core sinks (ps)"
puts $report ""
puts $report [format "%-24s %7s %7s  %s" figure value limit verdict]
puts $report [format "%-24s %7.1f" "earliest sink" $insertion_low]
puts $report [format "%-24s %7.1f %7.1f  %s" "insertion" $insertion $insertion_limit $insertion_verdict]
puts $report [format "%-24s %7.1f %7.1f  %s" "skew" $skew $skew_limit $skew_verdict]
puts $report ""
if {[llength $misses]} {
    puts $report "Misses: [join $misses {; }]"
} else {
    puts $report "Every partition meets its budget and the flat figures meet their limits."
}
close $report

set summary [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
    $insertion $insertion_limit $skew $skew_limit]
if {[llength $misses]} {
    append summary ", misses: [join $misses {, }]"
} else {
    append summary ", [dict size $partition_instances] partitions within budget"
}
puts "clock-report $mode $corner: $summary"
if {[llength $misses]} {
    error "core clock misses its budgets or limits in $mode mode at the $corner corner: [join $misses {, }] (report $report_dir/${mode}_$corner.rpt)"
}
