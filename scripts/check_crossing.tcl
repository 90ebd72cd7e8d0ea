# ============================================================================
# check_crossing.tcl : top nets with pins on both sides of a partition
# ============================================================================

source flow/settings.tcl
source flow/$level.tcl

set stage    [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_place"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/$stage.odb"}]
if {![file exists $database]} {
    error "check_crossing: $database is missing"
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $sram_masters {
    read_lef $lef_dir/$master.lef
}
foreach partition $partitions {
    read_lef build/$partition/views/$partition.lef
}
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# ============================================================================
# Partitions
# ============================================================================

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {![llength $boxes]} {
    error "check_crossing: $database holds no partition of \[$partitions\]"
}

# ============================================================================
# Pins of every routed net
# ============================================================================

# A partition's own pins face the corridor on its north edge, so they are
# reached from the corridor and left out. Ports count at their pin shapes.
proc net_points {net} {
    global partitions
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $partitions} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend points [list [$inst getName]/[[$iterm getMTerm] getName] [um $x] [um $y]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [$bterm getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return $points
}

# ============================================================================
# Crossings
# ============================================================================

# A net crosses a partition when it has a pin west of it and a pin east of
# it, both level with it (below its north edge and not below its south
# edge). The partition takes M1 to M6 and the top's M7 runs north-south,
# so such a net has no route but by the corridor.
# Before the clock tree stage a clock net joins its sinks directly and is
# not what gets routed: the tree stage replaces it with its buffers' nets.
# There such a net is listed as left to the tree and does not fail; from
# 7_cts on every clock net counts as a signal net does.
set before_tree [expr {$stage in {5_place 6_scan}}]
set crossing {}
set left_to_tree {}
set checked 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set points [net_points $net]
    if {[llength $points] < 2} continue
    incr checked
    foreach box $boxes {
        lassign $box name west south east north
        set west_pin ""
        set east_pin ""
        foreach point $points {
            lassign $point pin x y
            if {$y < $south || $y >= $north} continue
            if {$x < $west && $west_pin eq ""} {
                set west_pin [format "%s (%.1f %.1f)" $pin $x $y]
            } elseif {$x > $east && $east_pin eq ""} {
                set east_pin [format "%s (%.1f %.1f)" $pin $x $y]
            }
        }
        if {$west_pin ne "" && $east_pin ne ""} {
            if {$before_tree && [$net getSigType] eq "CLOCK"} {
                lappend left_to_tree [list [$net getName] $name $west_pin $east_pin]
            } else {
                lappend crossing [list [$net getName] $name $west_pin $east_pin]
            }
            break
        }
    }
}
if {$checked == 0} {
    error "check_crossing: $database holds no net with two pins outside the partitions"
}

# ============================================================================
# Verdict
# ============================================================================

file mkdir $report_dir
set report $report_dir/${stage}_crossing.rpt
set handle [open $report w]
puts $handle "$database: $checked nets, [llength $crossing] with pins on both sides of a partition below the corridor"
puts $handle ""
puts $handle [format "%-48s  %-14s  %-56s  %s" net partition "west pin" "east pin"]
foreach entry $crossing {
    puts $handle [format "%-48s  %-14s  %-56s  %s" {*}$entry]
}
if {[llength $left_to_tree]} {
    puts $handle ""
    puts $handle "Clock nets before the tree, left to the clock tree stage (not counted)"
    foreach entry $left_to_tree {
        puts $handle [format "%-48s  %-14s  %-56s  %s" {*}$entry]
    }
}
close $handle

puts "check_crossing: $database, $checked nets, [llength $crossing] cross a partition below the corridor"
foreach entry $crossing {
    lassign $entry net name west_pin east_pin
    puts "FAIL $net crosses $name: $west_pin to $east_pin"
}
foreach entry $left_to_tree {
    lassign $entry net name west_pin east_pin
    puts "clock net $net before the tree, left to the clock tree stage: $west_pin to $east_pin across $name"
}
if {[llength $crossing]} {
    exit 1
}
