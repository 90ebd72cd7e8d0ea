# ============================================================================
# cts_trim.tcl : a partition's delay buffers that overshoot taken out
# ============================================================================

# The tree builder balances the branches behind clock gates with delay
# buffers, which it sizes from its own delay tables, up to the mean arrival
# of the latest branch, and it lets a branch pass that mean by up to one
# buffer delay. The partition's insertion and skew then follow the branches
# that it overshoots, by up to a buffer delay and more, and move with small
# changes of the netlist (runs/clock_tree.rst). Here a delay buffer whose
# registers reach past the latest register behind no delay buffer is taken
# out, nearest the registers first, each removal timed before the next.

source flow/scripts/clock_tree.tcl

set trim_tolerance 2.0

# The tree is legalized first, so that the arrivals are read where its
# buffers will stand.
detailed_placement {*}$legal_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set port_nets {}
foreach clock [all_clocks] {
    set clock_net [get_nets -quiet [get_name $clock]]
    if {![llength $clock_net]} {
        error "clock [get_name $clock] has no port net of its name"
    }
    lappend port_nets $clock_net
}

proc latest_arrival {sinks} {
    return [tcl::mathfunc::max {*}[lmap sink $sinks {get_property $sink arrival_max_rise}]]
}
proc earliest_arrival {sinks} {
    return [tcl::mathfunc::min {*}[lmap sink $sinks {get_property $sink arrival_max_rise}]]
}
# How far registers lie outside the window from the tree's earliest
# register to the ceiling, the farther end
proc window_excess {sinks} {
    global first_earliest ceiling trim_tolerance
    return [expr {max(0.0, [latest_arrival $sinks] - $ceiling - $trim_tolerance,
                      $first_earliest - [earliest_arrival $sinks])}]
}
proc is_delay_buffer {name} {
    return [string match delaybuf_* $name]
}

# Every register clock pin below the clock ports, and the tree's cells,
# parents first
proc walk_clocks {} {
    global port_nets tree_cells tree_sinks
    set sinks {}
    set cells {}
    foreach port_net $port_nets {
        walk_tree $port_net
        foreach name $tree_cells {
            lappend sinks {*}$tree_sinks($name)
        }
        lappend cells {*}$tree_cells
    }
    return [list $sinks $cells]
}

# ============================================================================
# Ceiling
# ============================================================================

# The latest register whose clock passes no delay buffer: the branches
# that set the builder's target
lassign [walk_clocks] all_sinks all_cells
if {![llength $all_sinks]} {
    error "cts_trim: no register clock pin found below [llength $port_nets] clock nets"
}
set delayed {}
foreach name $all_cells {
    if {[is_delay_buffer $name]} {
        lappend delayed {*}[subtree_sinks $name]
    }
}
set delayed [lsort -unique $delayed]
set free_sinks {}
foreach sink $all_sinks {
    if {[lsearch -sorted $delayed $sink] < 0} {
        lappend free_sinks $sink
    }
}
if {![llength $free_sinks]} {
    error "cts_trim: every register's clock passes a delay buffer"
}
set ceiling        [latest_arrival $free_sinks]
set first_earliest [earliest_arrival $all_sinks]
set first_latest   [latest_arrival $all_sinks]
set first_count    [llength [lsearch -all -inline -glob $all_cells delaybuf_*]]

# ============================================================================
# Delay buffers over the ceiling out
# ============================================================================

# Of the delay buffers whose registers reach past the ceiling, the one
# nearest the registers is removed, and the tree is read again: one nearer
# the root would take more branches with it than reach past. remove_buffers takes
# names as separate arguments, and with an unmatched one removes every
# buffer, so the cell count is checked after each.
set trimmed {}
set kept    {}
while 1 {
    lassign [walk_clocks] all_sinks all_cells
    set late_buffer ""
    foreach name [lreverse $all_cells] {
        if {![is_delay_buffer $name] || $name in $kept} continue
        set sinks [subtree_sinks $name]
        if {[llength $sinks] && [latest_arrival $sinks] > $ceiling + $trim_tolerance} {
            set late_buffer $name
            break
        }
    }
    if {$late_buffer eq ""} break

    # What a removal is undone with: the buffer's cell, place and loads
    set cell      [get_cells $late_buffer]
    set master    [get_property $cell ref_name]
    set location  [cell_centre $cell]
    set loads     [output_loads $cell]
    set sinks     [subtree_sinks $late_buffer]
    set latest    [latest_arrival $all_sinks]
    set spread    [expr {$latest - [earliest_arrival $all_sinks]}]
    set excess    [window_excess $sinks]

    set cell_count [llength [$block getInsts]]
    remove_buffers $late_buffer
    if {[llength [$block getInsts]] != $cell_count - 1} {
        error "cts_trim: [expr {$cell_count - [llength [$block getInsts]]}] cells removed for $late_buffer"
    }
    estimate_parasitics -placement

    # A delay buffer also shields its driver from the wire behind it. A
    # removal is undone, and that buffer stays, when it makes the latest
    # register later or the spread of all registers wider, or when its own
    # registers end farther outside the window from the tree's earliest
    # register to the ceiling than before.
    set new_latest [latest_arrival $all_sinks]
    if {$new_latest > max($latest, $ceiling + $trim_tolerance) ||
        $new_latest - [earliest_arrival $all_sinks] > $spread + $trim_tolerance ||
        [window_excess $sinks] >= $excess} {
        insert_buffer -buffer_cell $master -load_pins $loads -location $location \
            -buffer_name delaybuf_kept -net_name delaynet_kept
        set restored [get_cells -of_objects \
            [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==output"]]
        lappend kept [get_full_name $restored]
        estimate_parasitics -placement
        continue
    }
    lappend trimmed $late_buffer
}

# ============================================================================
# Report
# ============================================================================

lassign [walk_clocks] final_sinks all_cells
set handle [open $report_dir/7_cts_trim.rpt w]
puts $handle [format "registers                    %6d" [llength $final_sinks]]
puts $handle [format "tree builder's tree          %6.1f to %.1f ps, %d delay buffers" \
    $first_earliest $first_latest $first_count]
puts $handle [format "ceiling                      %6.1f ps (latest of %d registers behind no delay buffer)" \
    $ceiling [llength $free_sinks]]
puts $handle [format "delay buffers removed        %6d" [llength $trimmed]]
puts $handle [format "removals undone              %6d" [llength $kept]]
puts $handle [format "after                        %6.1f to %.1f ps" \
    [earliest_arrival $final_sinks] [latest_arrival $final_sinks]]
puts $handle ""
puts $handle "Removed, in order:"
foreach name $trimmed {
    puts $handle "  $name"
}
close $handle
puts [format "clock trim: tree %.1f to %.1f ps, ceiling %.1f ps, %d of %d delay buffers removed, registers %.1f to %.1f ps" \
    $first_earliest $first_latest $ceiling [llength $trimmed] $first_count \
    [earliest_arrival $final_sinks] [latest_arrival $final_sinks]]
