# ============================================================================
# corridor.tcl : top nets kept off the partitions below the corridor
# ============================================================================

# Sourced by the top's place, scan, clock tree and route stages, after the
# stage's database is read.
#
# Below the corridor a top net cannot run east-west past a partition, which
# takes M1 to M6 while the top's M7 runs north-south. Placement and repair
# still join the west column and the gain strip directly: on the top of
# 7e11bd2 the global router drew such nets straight over u_lane0 and
# u_lane1 (runs/top_congestion.rst). Two steps keep every net off them:
#
#   corridor_split      a net whose pins lie in more than one column (the
#                       gaps between partitions, and the corridor above
#                       each) with one below the corridor gets a repeater
#                       in the corridor above a driver below it, which
#                       takes every load in the corridor or in another
#                       gap, and one more above each far gap's loads; each
#                       net then runs straight up a column or along the
#                       corridor.
#   corridor_legalize   legal placement, after which a cell that stood in
#                       the corridor and that the legalizer moved below its
#                       floor goes back to the nearest free site in the
#                       corridor. On early views of 7e11bd2 the scan stage's
#                       legalizer moved a corridor repeater 4 um below the
#                       floor in the west column, and a scan_out retiming
#                       flop one row below it.

set corridor_block  [ord::get_db_block]
set corridor_dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set corridor_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
set corridor_serial 0

set partition_easts {}
set corridor_floor  0
foreach inst [$corridor_block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    lappend partition_easts [[$inst getBBox] xMax]
    set corridor_floor [expr {max($corridor_floor, [[$inst getBBox] yMax])}]
}
if {![llength $partition_easts]} {
    error "corridor.tcl: the block holds no partition of \[$partitions\]"
}
set partition_easts [lsort -integer $partition_easts]
set corridor_y [expr {$corridor_floor + 2 * round($row_height * $corridor_dbu)}]

# ============================================================================
# Split
# ============================================================================

# Gap between partitions at x, counted from the west
proc corridor_gap_at {x} {
    global partition_easts
    set gap 0
    foreach east $partition_easts {
        if {$east <= $x} {
            incr gap
        }
    }
    return $gap
}

# Place of a pin, and its gap below the corridor, or corridor for a
# partition pin or a pin above the floor
proc corridor_pin_place {pin} {
    global partitions corridor_floor
    if {[string match *BTerm* $pin]} {
        set box [[lindex [$pin getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        lassign [$pin getAvgXY] found x y
        if {!$found} {
            lassign [[$pin getInst] getLocation] x y
        }
        if {[[[$pin getInst] getMaster] getName] in $partitions} {
            return [list $x $y corridor]
        }
    }
    return [list $x $y [expr {$y >= $corridor_floor ? "corridor" : [corridor_gap_at $x]}]]
}

# A repeater in the corridor at x on net, taking the loads named
proc corridor_repeater_at {net loads x} {
    global corridor_block corridor_master corridor_serial corridor_y
    while {[$corridor_block findInst corridor_buffer_$corridor_serial] ne "NULL"} {
        incr corridor_serial
    }
    set inst [odb::dbInst_create $corridor_block $corridor_master corridor_buffer_$corridor_serial]
    set output [odb::dbNet_create $corridor_block corridor_net_$corridor_serial]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation $x $corridor_y
    $inst setPlacementStatus PLACED
    return $inst
}

# One pass over every signal net; returns the count of nets split
proc corridor_split {} {
    global corridor_block
    set plans {}
    foreach net [$corridor_block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set drivers {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers $bterm
            } else {
                lappend loads $bterm
            }
        }
        if {[llength $drivers] != 1 || [llength $loads] == 0} continue
        lassign [corridor_pin_place [lindex $drivers 0]] driver_x driver_y driver_gap
        set gaps [dict create]
        set corridor_loads {}
        foreach load $loads {
            lassign [corridor_pin_place $load] x y gap
            if {$gap eq "corridor"} {
                lappend corridor_loads $load
            } else {
                dict lappend gaps $gap [list $load $x]
            }
        }
        # A driver in the corridor keeps the loads of the gap below it, and
        # a driver below it those of its own gap. A far load in the
        # corridor counts too: the router's L or a repair repeater's
        # Steiner point may bend below the corridor, across a partition
        # (on early views of 7e11bd2 the scan stage's repair put a last
        # flop's wire to a west-edge port across u_lane0 and u_lane1 that
        # way).
        if {$driver_gap eq "corridor"} {
            dict unset gaps [corridor_gap_at $driver_x]
            if {![dict size $gaps]} continue
        } else {
            dict unset gaps $driver_gap
            set far_corridor 0
            foreach load $corridor_loads {
                lassign [corridor_pin_place $load] x
                if {[corridor_gap_at $x] != $driver_gap} {
                    set far_corridor 1
                    break
                }
            }
            if {![dict size $gaps] && !$far_corridor} continue
        }
        lappend plans [list $net $driver_x $driver_gap $corridor_loads $gaps]
    }

    foreach plan $plans {
        lassign $plan net driver_x driver_gap corridor_loads gaps
        set far {}
        dict for {gap members} $gaps {
            lappend far [lmap member $members {lindex $member 0}] \
                [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
        }
        set feed $net
        if {$driver_gap ne "corridor"} {
            set moved [concat $corridor_loads {*}[lmap {members x} $far {set members}]]
            set feed [[[corridor_repeater_at $net $moved $driver_x] findITerm Y] getNet]
        }
        foreach {members x} $far {
            corridor_repeater_at $feed $members $x
        }
    }
    return [llength $plans]
}

# Count of corridor repeaters in the block
proc corridor_repeaters {} {
    global corridor_block
    return [llength [lsearch -all -glob [lmap inst [$corridor_block getInsts] {$inst getName}] corridor_buffer_*]]
}

# ============================================================================
# Steps of each stage
# ============================================================================

# The stages call one step at each point; what it does is set here, so
# that the top's handling changes in this file only.
#
#   5_place after_repair   split, then the place stage's repair and setup
#                          rounds again (keeping the split's buffers), and a
#                          second split for any crossing that they add
#   6_scan before_repair   split the stitched chains, scan_en and port wires
#   6_scan after_repair    split what the scan stage's repair added
#   7_cts  after_repair    split what the tree's repair and hold buffers added
#   8_route after_repair   split what the global-route repair added
proc corridor_step {stage point} {
    switch -- "$stage $point" {
        "5_place after_repair" {
            set split [corridor_split]
            set cells [corridor_repeaters]
            estimate_parasitics -placement
            repair_design
            repair_timing -setup -setup_margin 0 -max_passes 200 -skip_buffer_removal
            set again [corridor_split]
            puts "$stage: $split nets across a partition below the corridor, $cells corridor repeaters;\
                  $again more after repair, [corridor_repeaters] repeaters in all"
        }
        "6_scan before_repair" -
        "6_scan after_repair" -
        "7_cts after_repair" -
        "8_route after_repair" {
            set split [corridor_split]
            puts "$stage: $split nets across a partition below the corridor split ([regsub _ $point { }]),\
                  [corridor_repeaters] corridor repeaters in all"
        }
        default {
            error "corridor.tcl: no step for $stage $point"
        }
    }
}

# ============================================================================
# Legal placement
# ============================================================================

# Standard cells that stand at or above the floor, by name
proc corridor_cells {} {
    global corridor_block corridor_floor
    set cells [dict create]
    foreach inst [$corridor_block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        if {[$inst getPlacementStatus] in {NONE UNPLACED FIXED LOCKED FIRM COVER}} continue
        lassign [$inst getLocation] x y
        if {$y >= $corridor_floor} {
            dict set cells [$inst getName] [list $x $y]
        }
    }
    return $cells
}

# Free intervals of one row from start to end between the blocked ones, as
# {from to} pairs. A row may be one of several segments at its height, and
# the blocked intervals are those of the whole height.
proc corridor_free {blocked start end} {
    set free {}
    set at $start
    foreach interval [lsort -integer -index 0 $blocked] {
        lassign $interval from to
        if {$from >= $end} break
        if {$from > $at} {
            lappend free [list $at $from]
        }
        set at [expr {max($at, $to)}]
    }
    if {$at < $end} {
        lappend free [list $at $end]
    }
    return $free
}

# Cells of the corridor that the legalizer moved below its floor go back
# to the nearest free site at or above it, in name order; returns the count
proc corridor_lift {cells} {
    global corridor_block corridor_floor
    set movers {}
    foreach name [lsort [dict keys $cells]] {
        set inst [$corridor_block findInst $name]
        if {$inst eq "NULL"} continue
        lassign [$inst getLocation] x y
        if {$y < $corridor_floor} {
            lappend movers $inst
        }
    }
    if {![llength $movers]} {
        return 0
    }

    # Rows at or above the floor, and what blocks each of them
    set rows {}
    foreach row [$corridor_block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $corridor_floor} continue
        lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getSite] [$row getOrient]]
    }
    if {![llength $rows]} {
        error "corridor.tcl: no row at or above the corridor floor"
    }
    set rows [lsort -integer -index 0 $rows]
    set blocked [dict create]
    set row_index 0
    foreach row $rows {
        dict set blocked $row_index {}
        incr row_index
    }
    set shapes {}
    foreach inst [$corridor_block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        lappend shapes [$inst getBBox]
    }
    foreach blockage [$corridor_block getBlockages] {
        lappend shapes [$blockage getBBox]
    }
    foreach box $shapes {
        if {[$box yMax] <= $corridor_floor} continue
        set row_index 0
        foreach row $rows {
            lassign $row bottom top
            if {[$box yMin] < $top && [$box yMax] > $bottom} {
                dict lappend blocked $row_index [list [$box xMin] [$box xMax]]
            }
            incr row_index
        }
    }

    foreach inst $movers {
        lassign [dict get $cells [$inst getName]] want_x want_y
        set width [[$inst getMaster] getWidth]
        set best ""
        set best_cost ""
        set row_index 0
        foreach row $rows {
            lassign $row bottom top west east site orient
            set dy [expr {abs($bottom - $want_y)}]
            if {$best_cost ne "" && $dy >= $best_cost} {
                incr row_index
                continue
            }
            set step [$site getWidth]
            foreach interval [corridor_free [dict get $blocked $row_index] $west $east] {
                lassign $interval from to
                set first [expr {$west + (($from - $west + $step - 1) / $step) * $step}]
                set last  [expr {$west + (($to - $width - $west) / $step) * $step}]
                if {$first > $last} continue
                set x [expr {$west + (($want_x - $west) / $step) * $step}]
                set x [expr {min(max($x, $first), $last)}]
                set cost [expr {abs($x - $want_x) + $dy}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best [list $row_index $x $bottom $orient]
                    set best_cost $cost
                }
            }
            incr row_index
        }
        if {$best eq ""} {
            error "corridor.tcl: no free site in the corridor for [$inst getName]"
        }
        lassign $best row_index x bottom orient
        $inst setOrient $orient
        $inst setLocation $x $bottom
        $inst setPlacementStatus PLACED
        dict lappend blocked $row_index [list $x [expr {$x + $width}]]
    }
    return [llength $movers]
}

# Legal placement that keeps the corridor's cells in the corridor; prints
# and returns the count of cells put back
proc corridor_legalize {stage args} {
    set cells [corridor_cells]
    detailed_placement {*}$args
    set lifted [corridor_lift $cells]
    puts "$stage: $lifted cells that the legalizer moved below the corridor floor put back in the corridor"
    return $lifted
}
