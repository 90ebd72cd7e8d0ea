# ============================================================================
# place.tcl : electrical repair, legal placement and placed timing
# ============================================================================

source flow/scripts/open.tcl
open_stage 4_global_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Repair
# ============================================================================

# The one tie cell on the unstitched SI pins is copied beside its loads, so
# no constant net crosses the block until the chains are stitched.
repair_tie_fanout -separation 1.0 -max_fanout 16 [get_lib_pins */[join $tie_low /]]

# Every switching port gets its own buffer, so that no port drives or
# loads the block's logic directly
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# The netlist's own slack is kept for the RTL's owners before sizing hides it
report_stage_timing 5_place_unrepaired
repair_timing -setup -setup_margin 0 -max_passes 200

# ============================================================================
# Corridor repeaters
# ============================================================================

# Below the corridor a top net cannot run east-west past a partition, which
# takes M1 to M6 while the top's M7 runs north-south. Placement and repair
# still join the west column and the gain strip directly: on the top of
# 7e11bd2 the global router drew such nets straight over u_lane0 and
# u_lane1 (runs/top_congestion.rst). A net whose driver and loads lie below
# the corridor on both sides of a partition gets a repeater in the corridor
# above its driver, which takes every load outside the driver's gap, and
# one more above each far gap's loads. Every remaining net then runs
# straight up a column or along the corridor, so later repair keeps its
# repeaters there. The repair and setup rounds that follow keep these
# buffers, and a second pass takes any crossing that they add.
if {$level_kind eq "top"} {
    set block [ord::get_db_block]
    set corridor_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
    set corridor_serial 0

    set partition_easts {}
    set corridor_floor  0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $partitions} continue
        lappend partition_easts [[$inst getBBox] xMax]
        set corridor_floor [expr {max($corridor_floor, [[$inst getBBox] yMax])}]
    }
    set corridor_y [expr {$corridor_floor + 2 * round($row_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]

    # Gap between partitions at x, counted from the west
    proc gap_at {x} {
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
    proc pin_place {pin} {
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
        return [list $x $y [expr {$y >= $corridor_floor ? "corridor" : [gap_at $x]}]]
    }

    # A repeater in the corridor at x on net, taking the loads named
    proc corridor_repeater {net loads x} {
        global block corridor_master corridor_serial corridor_y
        while {[$block findInst corridor_buffer_$corridor_serial] ne "NULL"} {
            incr corridor_serial
        }
        set inst [odb::dbInst_create $block $corridor_master corridor_buffer_$corridor_serial]
        set output [odb::dbNet_create $block corridor_net_$corridor_serial]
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

    proc corridor_pass {} {
        global block
        set plans {}
        foreach net [$block getNets] {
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
            lassign [pin_place [lindex $drivers 0]] driver_x driver_y driver_gap
            set gaps [dict create]
            set corridor_loads {}
            foreach load $loads {
                lassign [pin_place $load] x y gap
                if {$gap eq "corridor"} {
                    lappend corridor_loads $load
                } else {
                    dict lappend gaps $gap [list $load $x]
                }
            }
            if {$driver_gap eq "corridor"} {
                # A driver in the corridor keeps the gap below it
                if {[dict size $gaps] < 2} continue
                dict unset gaps [gap_at $driver_x]
            } else {
                dict unset gaps $driver_gap
                if {![dict size $gaps]} continue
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
                set feed [[[corridor_repeater $net $moved $driver_x] findITerm Y] getNet]
            }
            foreach {members x} $far {
                corridor_repeater $feed $members $x
            }
        }
        return [llength $plans]
    }

    set crossing_nets [corridor_pass]
    set corridor_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] corridor_buffer_*]]
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin 0 -max_passes 200 -skip_buffer_removal
    set crossing_nets_after [corridor_pass]
    set corridor_total [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] corridor_buffer_*]]
    puts "5_place: $crossing_nets nets across a partition below the corridor, $corridor_cells corridor repeaters;\
          $crossing_nets_after more after repair, $corridor_total repeaters in all"
}

global_connect
check_supply_pins

# ============================================================================
# Legal placement
# ============================================================================

# The top's repair buffers land over the partitions and are legalized into
# the corridor and columns, further than the legalizer reaches by default
set legal_options {}
if {[info exists legal_displacement]} {
    lappend legal_options -max_displacement $legal_displacement
}
detailed_placement {*}$legal_options
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/5_place_check.rpt
check_macros

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage_timing 5_place
report_design_area

# Cells by threshold flavour; taps and ties count with the rest
set counts {L 0 R 0 SL 0}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } else {
        incr macros
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set handle [open $report_dir/5_place_cells.rpt w]
puts $handle [format "cells            %8d" $cells]
puts $handle [format "macros           %8d" $macros]
dict for {flavour count} $counts {
    puts $handle [format "%-4s cells        %8d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $handle
puts [format "5_place: %d cells, %.1f%% SLVT" $cells [expr {100.0 * [dict get $counts SL] / $cells}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_place_drv.rpt

save_stage 5_place
