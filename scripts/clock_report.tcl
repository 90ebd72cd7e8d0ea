# ============================================================================
# clock_report.tcl : core clock insertion and skew of the assembly
# ============================================================================

set ::env(FLAT_MODE) func
source scripts/flat_assembly.tcl

set insertion_limit 595.0
set skew_limit      100.0

# Partition budgets: the top tree's latency to each clock pin and the spread
# of those pins, then the latency and spread inside each partition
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

# Early and late latency of the rising core_clk edge at a pin, in ps, with
# the SDC's derates. Several tags (exception states) may carry that edge.
proc latency {pin} {
    global clock_rise
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} continue
            set time [expr {[sta::time_sta_ui [$path arrival]] - $clock_rise}]
            if {![dict exists $found $side]} {
                dict set found $side $time
            } else {
                dict set found $side [tcl::mathfunc::$side [dict get $found $side] $time]
            }
        }
        $paths finish
    }
    if {[dict size $found] != 2} {
        error "[get_full_name $pin] sees no propagated rising edge of core_clk"
    }
    return [list [dict get $found min] [dict get $found max]]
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

set sinks {}
foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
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
    set flop_late($group)  {}
    set sram_late($group)  {}
    set count($group,flop) 0
    set count($group,sram) 0
}

set table [open $report_dir/${corner}_sinks.tsv w]
puts $table "pin\tgroup\tkind\tearly_ps\tlate_ps"
foreach {pin kind} $sinks {
    set name  [get_full_name $pin]
    set group [group_of $name]
    lassign [latency $pin] min max
    lappend late($group) $max
    lappend ${kind}_late($group) $max
    incr count($group,$kind)
    puts $table [format "%s\t%s\t%s\t%.1f\t%.1f" $name $group $kind $min $max]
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

# A hierarchical pin has no arrival of its own, so each partition's pin is
# timed at the first cells inside that it drives (the partition's tree root).
foreach group [dict keys $partition_instances] {
    set port [sta::find_pin $group/core_clk]
    if {$port eq "NULL"} {
        error "$group has no core_clk pin"
    }
    set roots {}
    set connected [$port connected_pin_iterator]
    while {[$connected has_next]} {
        set pin [$connected next]
        if {[$pin is_leaf] && [$pin is_load] && [string first $group/ [get_full_name $pin]] == 0} {
            lappend roots [lindex [latency $pin] 1]
        }
    }
    $connected finish
    if {![llength $roots]} {
        error "$group: its core_clk pin drives no cell inside"
    }
    set pin_latency($group) [expr {[tcl::mathop::+ {*}$roots] / [llength $roots]}]
}

# ============================================================================
# Report
# ============================================================================

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set report [open $report_dir/$corner.rpt w]
puts $report "Clock report of core_clk, $mode mode, $corner corner"
puts $report ""
puts $report "Latencies are the late arrivals of the rising edge at each flip-flop and SRAM clock"
puts $report "pin, from the core_clk port, with the SDC's derates. A partition's pin latency is"
puts $report "taken at the cells that its clock pin drives, and its own latency counts from there."
puts $report ""
foreach {level prefix} $level_prefixes {
    puts $report [format "%-16s %s" $level "$input($level,NETLIST) $input($level,SPEF)"]
}
puts $report ""
puts $report [format "%-14s %6s %5s %8s %8s %8s %8s %8s %8s %8s %9s" \
    group flops srams pin_ps min_ps mean_ps max_ps spread own_min own_max sram-flop]

set all_late   {}
set pins       {}
set own_spread {}
set own_high   {}
foreach group $groups {
    set low  [tcl::mathfunc::min {*}$late($group)]
    set high [tcl::mathfunc::max {*}$late($group)]
    set offset [expr {[mean $sram_late($group)] - [mean $flop_late($group)]}]
    lappend all_late {*}$late($group)
    if {$group eq "top"} {
        puts $report [format "%-14s %6d %5d %8s %8.1f %8.1f %8.1f %8.1f %8s %8s %9.1f" \
            $group $count($group,flop) $count($group,sram) "" $low [mean $late($group)] $high \
            [expr {$high - $low}] "" "" $offset]
        continue
    }
    set pin $pin_latency($group)
    lappend pins $pin
    lappend own_spread [expr {$high - $low}]
    lappend own_high   [expr {$high - $pin}]
    puts $report [format "%-14s %6d %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %9.1f" \
        $group $count($group,flop) $count($group,sram) $pin $low [mean $late($group)] $high \
        [expr {$high - $low}] [expr {$low - $pin}] [expr {$high - $pin}] $offset]
}

set insertion  [tcl::mathfunc::max {*}$all_late]
set skew       [expr {$insertion - [tcl::mathfunc::min {*}$all_late]}]
set pin_spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
set widest     [tcl::mathfunc::max {*}$own_spread]

puts $report ""
puts $report [format "%-38s %8s %8s" figure ps limit_ps]
puts $report [format "%-38s %8.1f %8.1f" "flat insertion, all core sinks" $insertion $insertion_limit]
puts $report [format "%-38s %8.1f %8.1f" "flat skew, all core sinks" $skew $skew_limit]
puts $report [format "%-38s %8.1f %8.1f" "latest partition clock pin" [tcl::mathfunc::max {*}$pins] $pin_budget]
puts $report [format "%-38s %8.1f %8.1f" "spread of the partition clock pins" $pin_spread $pin_spread_budget]
puts $report [format "%-38s %8.1f %8.1f" "longest latency inside a partition" [tcl::mathfunc::max {*}$own_high] $partition_budget]
puts $report [format "%-38s %8.1f %8.1f" "widest spread inside a partition" $widest $partition_spread_budget]
puts $report ""
puts $report "The two flat figures are the targets and are judged at the slow corner. The partition"
puts $report "budgets are given for reference and are not judged here."
close $report

set summary [format "insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), partition pins within %.1f ps, widest partition spread %.1f ps" \
    $insertion $insertion_limit $skew $skew_limit $pin_spread $widest]
puts "clock-report $corner: $summary"
if {$corner eq "slow" && ($insertion > $insertion_limit || $skew > $skew_limit)} {
    error "core clock over its limits at the slow corner: $summary (report $report_dir/$corner.rpt)"
}
