# ============================================================================
# eco_buffer.tcl : delay cells at the hold misses that the swaps left
# ============================================================================

# Sourced by eco.tcl's repair session at a level with partitions, after its
# swap rounds, with the routed parasitics read. A hold miss that no
# flavour of its path could mend gets delay cells in front
# of its endpoint; the new cells are legalized with every other cell
# locked, the wires of the nets whose pins changed are taken off, and the
# router works only on those (global route incremental, then detailed
# route). A detailed route that stops on a pin without an access point
# (DRT-1231) has that pin's net unrouted as well and is run again.

set eco_hold_target  $hold_margin
set eco_setup_guard  [expr {$setup_margin + $guard}]
set eco_delay_cells  {}
foreach size {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach vt {SL L R} {
        lappend eco_delay_cells ${size}_ASAP7_75t_$vt
    }
}
set eco_max_cells    4
set eco_max_retries  6

# Hold endpoints under the target at any corner, worst first
proc hold_endpoints {target} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
        lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $endpoints
}

set misses [hold_endpoints 0]
puts "8_eco: [llength $misses] hold endpoints under 0 ps after the swaps"
if {![llength $misses]} {
    return
}

# ============================================================================
# Delay cells
# ============================================================================

# The router must see every change, so the incremental global route starts
# before the first edit
remove_fillers
global_route -start_incremental -allow_congestion

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set old_insts [dict create]
foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [$inst getPlacementStatus]
}

set touched_nets {}
set added 0
set skipped {}
foreach entry [hold_endpoints $eco_hold_target] {
    lassign $entry endpoint slack
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
        lappend skipped "$endpoint (not a cell input)"
        continue
    }
    if {[get_property $pin slack_max] < $eco_setup_guard} {
        lappend skipped "$endpoint (setup slack [format %.1f [get_property $pin slack_max]] ps)"
        continue
    }
    lappend touched_nets [get_full_name [get_nets -of_objects $pin]]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set count 0} {$count < $eco_max_cells} {incr count} {
        if {[get_property $pin slack_min] >= $eco_hold_target} break
        insert_buffer -buffer_cell [lindex $eco_delay_cells 0] -load_pins [list $pin] -location $location \
            -buffer_name eco_hold -net_name eco_hold_net
        set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
        incr added
        # The smallest delay that meets the target and keeps the setup guard
        foreach master $eco_delay_cells {
            replace_cell $cell $master
            if {[get_property $pin slack_max] < $eco_setup_guard} {
                set previous [lindex $eco_delay_cells [expr {max(0, [lsearch $eco_delay_cells $master] - 1)}]]
                replace_cell $cell $previous
                break
            }
            if {[get_property $pin slack_min] >= $eco_hold_target} break
        }
    }
}
puts "8_eco: $added delay cells at [llength [lsort -unique $touched_nets]] endpoints, [llength $skipped] skipped"
foreach item $skipped {
    puts "8_eco: skipped $item"
}

# ============================================================================
# Legal placement of the new cells
# ============================================================================

# Only new cells move; every other cell is locked and then gets its status
# back
dict for {name status} $old_insts {
    [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement -max_displacement {40 20}
dict for {name status} $old_insts {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose -report_file_name $report_dir/8_eco_check.rpt

# The nets whose pins changed lose their wires: each endpoint's old net,
# and each new cell's nets
set unrouted [lsort -unique $touched_nets]
foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend unrouted [$net getName]
        }
    }
}
set unrouted [lsort -unique $unrouted]
foreach name $unrouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion
puts "8_eco: [llength $unrouted] nets to route again"

# ============================================================================
# Detailed route of the changed nets
# ============================================================================

set eco_drc $report_dir/8_eco_drc.rpt
for {set attempt 0} {1} {incr attempt} {
    file delete -force $eco_drc
    # The router's own lines name the pin; the error carries only its code
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $eco_drc -droute_end_iter 20 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= $eco_max_retries || ![regexp {Pin (\S+) does not have access point} $output -> bad_pin]} {
        error "8_eco: detailed route stopped: $message"
    }
    set iterm [$block findITerm $bad_pin]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $bad_pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "8_eco: detailed route stopped on $bad_pin, whose net is not found"
    }
    set net [$iterm getNet]
    puts "8_eco: DRT-1231 on $bad_pin, net [$net getName] unrouted and routed again"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set violations 0
if {[file exists $eco_drc]} {
    set handle [open $eco_drc]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "8_eco: detailed route of the changed nets left $violations violations"
if {$violations > 0} {
    puts "8_eco: MISS detailed route left $violations violations (see $eco_drc)"
}

set fillers {}
foreach vt $vt_flavors {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_supply_pins
