# ============================================================================
# eco_buffer.tcl : repeaters, delay cells and shorts left at a routed level
# ============================================================================

# Sourced by eco.tcl's repair session at every level, after its swap
# rounds, with the routed parasitics read; the steps on the clock tree and
# across partitions act only at a level with partitions. Clock cells whose
# registers all come out late, or that drive a clock pin over 58 ps at
# slow, take a faster flavour; those whose registers come out earlier
# than the flat skew window allows take a slower one. A net of the route stage's violations that
# a partition separates from its driver gets a repeater in the corridor.
# Top buffers and inverters far off the way by the corridor on a path into
# or out of a partition move to even spacing along that way.
# A pin over its capacitance limit, or within a tenth of its slew limit,
# that the SL flavour did not mend gets a repeater on its net: at its
# loads when they are near the driver, a pair in the corridor when a
# partition lies between, else beside the driver with the new wire on the
# two highest signal layers. A hold miss that no flavour of its path
# could mend gets delay cells in front of its endpoint. The new cells are
# legalized with every other cell locked (at a level with partitions, with
# free sites on each side), the wires of the nets whose pins changed are
# taken off, and the router works only on those (global route
# incremental, then detailed route, with the clock tree's non-default
# rules set aside). A signal net in a short that the route stage's
# detailed route left is unrouted too. A detailed route that stops on a
# pin without an access point (DRT-1231) has that pin's net unrouted as
# well and is run again; one that leaves a short is not run again on
# those nets (eco_max_shorts below).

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
# Retries of a route that leaves shorts on signal nets. None: the
# incremental global route does not plan a net again once its wires are
# taken off (runs/eco.rst), so a retry draws the same shorted guides. In
# the release run's top (db3f42e) three retries on the same six nets took
# the detailed route from 434 violations to 858, 1,282 and about 1,700.
set eco_max_shorts   0
set eco_max_short_nets 40

# Hold endpoints under the target at any corner, worst first
proc hold_endpoints {target} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
        lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    return $endpoints
}

# Endpoints of hold paths that start at a partition's output, under the
# target with the extra hold margin of those paths (partition_hold_extra,
# eco.tcl): endpoint, slack and target, worst first. Such a path often
# runs from the partition's pin straight to a top register's data pin,
# with no top cell that a swap could slow, so only a delay cell mends it:
# in release 1.0.3 (a1bb5d9) the lanes' blk_data into the top's queue_data
# read -1.4 ps flat at SS, where the top's sign-off read +0.1 ps or more.
proc partition_hold_endpoints {target} {
    global partition_outputs partition_hold_extra
    set endpoints {}
    if {![llength $partition_outputs]} {
        return $endpoints
    }
    set target [expr {$target + $partition_hold_extra}]
    foreach path [find_timing_paths -path_delay min -through $partition_outputs -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
        lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $target]
    }
    return $endpoints
}

# Signal nets in the shorts of a detailed route's report
proc shorted_nets {report} {
    global block
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    foreach {-> srcs} [regexp -all -inline -line {violation type: Short\s*\n\s*srcs:(.*)$} $text] {
        foreach {-> name} [regexp -all -inline {net:(\S+)} $srcs] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "8_eco: net $name of a short in $report is not found"
            }
            if {[$net getSigType] eq "SIGNAL"} {
                lappend names [$net getName]
            }
        }
    }
    return [lsort -unique $names]
}

# Signal nets in any violation of a detailed route's report
proc violation_nets {report} {
    global block
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    foreach {-> srcs} [regexp -all -inline -line {^\s*violation type:.*\n\s*srcs:(.*)$} $text] {
        foreach {-> name} [regexp -all -inline {net:(\S+)} $srcs] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "8_eco: net $name of a violation in $report is not found"
            }
            if {[$net getSigType] eq "SIGNAL"} {
                lappend names [$net getName]
            }
        }
    }
    return [lsort -unique $names]
}

# The timer's name of a net in a bus leaves out the escapes of the
# database's (u_queue0.input_data[37] against u_queue0.input_data\[37\]),
# so the net is looked up through the timer's own object
proc signal_net {net} {
    set db_net [sta::sta_to_db_net $net]
    return [expr {$db_net ne "NULL" && [$db_net getSigType] eq "SIGNAL"}]
}

# ============================================================================
# Late registers of the top's clock tree
# ============================================================================

# The top's registers are balanced at the clock tree stage into a window
# below the partitions' latest flops, on estimated wires. Routed, some
# gated trees come out later than every partition flop: on the top of
# 4cf3449 station 1's registers, the gain table's words and response_data
# read up to 496.8 ps at SS against the partitions' latest 464.5 ps, so
# the flat skew was 127.1 ps and station 1's port register stood 76.9 ps
# from the mean. Every clock cell whose registers are all later than the
# partitions' latest flop (its pin's arrival and its own insertion from
# the slow view, as the clock tree stage counts it) and that drives no
# partition takes the next faster flavour; the flavours share one layout,
# so no wire moves. Then the swap rounds run again for setup and hold.
set eco_clock_tolerance 2.0
set eco_clock_rounds    3

foreach master $partitions {
    set handle [open build/$master/views/${master}_slow.lib]
    set view   [read $handle]
    close $handle
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $view -> insertion]} {
        error "8_eco: $master has no max_clock_tree_path in its slow view"
    }
    set eco_own_insertion($master) $insertion
}

proc eco_partition_target {} {
    global partitions eco_own_insertion
    set latest {}
    foreach master $partitions {
        foreach inst [get_cells -quiet -filter "ref_name==$master" *] {
            lappend latest [expr {[get_property [get_pins [get_full_name $inst]/core_clk] arrival_max_rise] \
                                  + $eco_own_insertion($master)}]
        }
    }
    if {![llength $latest]} {
        error "8_eco: no partition instance found for the clock target"
    }
    return [tcl::mathfunc::max {*}$latest]
}

# Register and macro clock pins below a clock cell, the clock cells below
# it, and whether a partition hangs below it
proc eco_clock_cone {cell} {
    global partitions sram_masters
    set sinks {}
    set cells {}
    set blocked 0
    set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if {![llength $output]} {
        return [list {} {} 0]
    }
    set net [get_nets -quiet -of_objects $output]
    if {![llength $net]} {
        return [list {} {} 0]
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set load [get_cells -of_objects $pin]
        set ref  [get_property $load ref_name]
        if {$ref in $partitions} {
            set blocked 1
        } elseif {$ref in $sram_masters || [get_property $pin is_register_clock]} {
            lappend sinks $pin
        } else {
            # A clock cell: a buffer, inverter or clock gate on the clock
            # net; anything else there is left alone
            if {![regexp {^(BUFx|INVx|ICGx)} $ref]} continue
            lassign [eco_clock_cone $load] below_sinks below_cells below_blocked
            lappend sinks {*}$below_sinks
            lappend cells [get_full_name $load] {*}$below_cells
            set blocked [expr {$blocked || $below_blocked}]
        }
    }
    return [list $sinks $cells $blocked]
}

# A partition has no partitions below it, so it has no step of this kind
set clock_cells {}
if {[llength $partitions]} {
    set clock_port_net [get_nets [[[$block findBTerm core_clk] getNet] getName]]
    set clock_cells {}
    foreach pin [get_pins -quiet -of_objects $clock_port_net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        lassign [eco_clock_cone $cell] sinks cells blocked
        lappend clock_cells [get_full_name $cell] {*}$cells
    }
    set clock_cells [lsort -unique $clock_cells]
} else {
    set eco_clock_rounds 0
}

set clock_swaps 0
for {set round 0} {$round < $eco_clock_rounds} {incr round} {
    set target [expr {[eco_partition_target] + $eco_clock_tolerance}]
    set chosen {}
    set latest 0
    foreach name $clock_cells {
        set cell [get_cells $name]
        lassign [eco_clock_cone $cell] sinks cells blocked
        if {$blocked || ![llength $sinks]} continue
        set arrivals [lmap sink $sinks {get_property $sink arrival_max_rise}]
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$arrivals])}]
        if {[tcl::mathfunc::min {*}$arrivals] <= $target} continue
        set inst [sta::sta_to_db_inst $cell]
        set vt [step_flavour [flavour $inst] 1]
        if {$vt eq ""} continue
        lappend chosen [list $inst $vt]
    }
    puts [format "8_eco: clock round %d, latest top register %.1f ps against %.1f ps, %d clock cells a flavour faster" \
              $round $latest $target [llength $chosen]]
    if {![llength $chosen]} break
    foreach entry $chosen {
        lassign $entry inst vt
        swap $inst $vt
    }
    incr clock_swaps [llength $chosen]
    read_parasitics
}
puts "8_eco: $clock_swaps clock cells a flavour faster for the top's late registers"

# Sign-off holds the slew at register and SRAM clock pins to 60 ps at the
# typical corner, which this session does not load; at the slow corner
# the same pins read about 6 % more. In the release build's top (db3f42e)
# gen_visibility[2].u_station.vis_gain[2] read 64.6 ps at slow and 61.1 ps
# at typical, behind a BUFx12 of the L flavour. A clock cell that drives a
# clock pin over 58 ps at slow takes the next faster flavour, where it has
# one; the flavours share one layout, so no wire moves.
set eco_clock_slew 58.0
set slew_swaps 0
if {[llength $partitions]} {
    set slew_drivers {}
    set clock_pins [all_registers -clock_pins]
    foreach master $sram_masters {
        lappend clock_pins {*}[get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name==$master" *] -filter "lib_pin_name==clk"]
    }
    foreach pin $clock_pins {
        if {[get_property $pin slew_max] <= $eco_clock_slew} continue
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            puts "8_eco: [get_full_name $pin] reads [format %.1f [get_property $pin slew_max]] ps at slow and has no single cell driver; left alone"
            continue
        }
        # A partition's clock pin keeps the insertion that its budget counts
        set partition_load 0
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {[get_property [get_cells -of_objects $load] ref_name] in $partitions} {
                set partition_load 1
            }
        }
        if {$partition_load} {
            puts "8_eco: [get_full_name $pin] reads [format %.1f [get_property $pin slew_max]] ps at slow behind a cell that drives a partition; left alone"
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        if {$inst ni $slew_drivers} {
            lappend slew_drivers $inst
        }
    }
    foreach inst $slew_drivers {
        set vt [step_flavour [flavour $inst] 1]
        if {$vt eq ""} {
            puts "8_eco: [$inst getName] drives a clock pin over $eco_clock_slew ps at slow and has no faster flavour"
            continue
        }
        swap $inst $vt
        incr slew_swaps
    }
    if {$slew_swaps} {
        read_parasitics
    }
}
puts "8_eco: $slew_swaps clock cells a flavour faster for clock-pin slew over $eco_clock_slew ps at slow"
incr clock_swaps $slew_swaps

# ============================================================================
# Partition clock pins
# ============================================================================

# The flat skew over every core flip-flop and SRAM clock pin (make
# clock-report) counts the partitions' own trees from their clock pins.
# In release 1.0.2's top (5440090) the packetizer's pin read 100.2 ps at
# SS and its earliest flop 369.2 ps, u_lane2's pin 189.0 ps and its latest
# flop 470.7 ps: 101.5 ps, a partition pair that the top's register steps
# cannot move. The packetizer's own spread is 94.7 ps, so its pin sets
# where the window lies. Each partition's earliest and latest flop are
# estimated here from its pin's arrival and its slow view's clock tree
# insertion (min_clock_tree_path, max_clock_tree_path), scaled by the
# ratio that the flat report gave over the view on that top (earliest
# 1.096 for the packetizer and 1.107 for the lanes, latest 1.068 and
# 1.073; 1.10 and 1.075 are taken). While the estimated flat skew, with
# the top's own registers, is over the limit less a margin, the buffer
# in the chain that drives the partition with the earliest flop tries the
# next slower flavour, and then a buffer in the chain of the partition
# with the latest flop the next faster one; a move is kept only where the
# estimate drops (the packetizer's spread is nearly the window, so moving
# it can also move the late end) and the pin's transition stays under
# eco_pin_slew, and a buffer whose move was taken back is not tried again.
# The chain is the pin's driver and the buffers before it that drive
# nothing else, so that no register moves with them.
set eco_flat_skew       100.0
set eco_pin_first_scale 1.10
set eco_pin_last_scale  1.075
set eco_pin_margin      10.0
# The partitions' clock insertion holds for a pin transition up to 20 ps
# (make clock-report); one a flavour slower on the packetizer's pin
# driver read 20.1 ps in a trial on release 1.0.2's top
set eco_pin_slew        19.0
set eco_pin_rounds      [expr {$eco_clock_rounds ? 6 : 0}]

foreach master $partitions {
    set handle [open build/$master/views/${master}_slow.lib]
    set view   [read $handle]
    close $handle
    if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $view -> insertion]} {
        error "8_eco: $master has no min_clock_tree_path in its slow view"
    }
    set eco_own_earliest($master) $insertion
}

# Register and SRAM clock pins on the output net of a clock cell
proc eco_driven_clock_pins {cell} {
    global sram_masters partitions
    set pins {}
    set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if {![llength $output]} {
        return {}
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction==input"] {
        # A partition's view has a register's clock pin; it is not one
        if {[get_property [get_cells -of_objects $pin] ref_name] in $partitions} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters ||
            [get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# The top's own register and SRAM clock pins, earliest and latest
proc eco_top_span {} {
    global clock_cells
    set first 1e9
    set last  0.0
    foreach name $clock_cells {
        foreach pin [eco_driven_clock_pins [get_cells $name]] {
            set arrival [get_property $pin arrival_max_rise]
            set first [expr {min($first, $arrival)}]
            set last  [expr {max($last, $arrival)}]
        }
    }
    return [list $first $last]
}

# Each partition instance: name, the buffers of its clock pin's own chain
# (the pin's driver, then each buffer or inverter before it whose output
# drives nothing else; empty where the pin's net has other loads), and its
# estimated earliest and latest flop
proc eco_partition_spans {} {
    global partitions eco_own_insertion eco_own_earliest eco_pin_first_scale eco_pin_last_scale
    set spans {}
    foreach master $partitions {
        foreach inst [get_cells -quiet -filter "ref_name==$master" *] {
            set pin [get_pins [get_full_name $inst]/core_clk]
            set arrival [get_property $pin arrival_max_rise]
            set chain {}
            set load $pin
            while {1} {
                set net [get_nets -quiet -of_objects $load]
                if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] != 1} break
                set output [get_pins -quiet -of_objects $net -filter "direction==output"]
                if {[llength $output] != 1} break
                set cell [get_cells -of_objects $output]
                if {![regexp {^(BUFx|INVx)} [get_property $cell ref_name]]} break
                lappend chain [get_full_name $cell]
                set load [get_pins -quiet -of_objects $cell -filter "direction==input"]
                if {[llength $load] != 1} break
            }
            lappend spans [list [get_full_name $inst] $chain \
                               [expr {$arrival + $eco_pin_first_scale * $eco_own_earliest($master)}] \
                               [expr {$arrival + $eco_pin_last_scale * $eco_own_insertion($master)}]]
        }
    }
    return $spans
}

proc eco_flat_estimate {} {
    lassign [eco_top_span] first last
    foreach span [eco_partition_spans] {
        lassign $span inst driver pfirst plast
        set first [expr {min($first, $pfirst)}]
        set last  [expr {max($last, $plast)}]
    }
    return [list $first $last]
}

set pin_swaps 0
set pin_held {}
lassign [eco_flat_estimate] first last
for {set round 0} {$round < $eco_pin_rounds} {incr round} {
    set skew [expr {$last - $first}]
    puts [format "8_eco: pin round %d, estimated flat skew %.1f ps (%.1f-%.1f ps)" $round $skew $first $last]
    if {$skew <= $eco_flat_skew - $eco_pin_margin} break
    # The partition with the earliest flop a flavour slower first, the
    # chain's first buffer first; then the one with the latest flop a
    # flavour faster, the pin's driver first
    set spans [eco_partition_spans]
    set moves {}
    foreach span [lsort -real -index 2 $spans] {
        lassign $span inst chain pfirst plast
        if {$pfirst > $first + 0.5} break
        foreach cell [lreverse $chain] {
            lappend moves [list $inst $cell -1 slower]
        }
    }
    foreach span [lsort -real -decreasing -index 3 $spans] {
        lassign $span inst chain pfirst plast
        if {$plast < $last - 0.5} break
        foreach cell $chain {
            lappend moves [list $inst $cell 1 faster]
        }
    }
    set kept 0
    foreach move $moves {
        lassign $move inst driver direction word
        if {$driver in $pin_held} continue
        set db_inst [sta::sta_to_db_inst [get_cells $driver]]
        set vt [step_flavour [flavour $db_inst] $direction]
        if {$vt eq ""} {
            continue
        }
        set old [swap $db_inst $vt]
        read_parasitics
        lassign [eco_flat_estimate] new_first new_last
        set slew [get_property [get_pins $inst/core_clk] slew_max]
        # A move is kept only where the estimate drops and the pin keeps
        # the transition that the partition's insertion holds for
        if {$new_last - $new_first >= $skew - 0.5 || $slew > $eco_pin_slew} {
            puts [format "8_eco: %s a flavour %s gives %.1f ps (%s/core_clk %.1f ps); taken back" \
                      $driver $word [expr {$new_last - $new_first}] $inst $slew]
            swap $db_inst $old
            read_parasitics
            lappend pin_held $driver
            continue
        }
        puts "8_eco: $driver, in the clock pin chain of $inst, a flavour $word ($old to $vt)"
        incr pin_swaps
        set first $new_first
        set last  $new_last
        set kept 1
        break
    }
    if {!$kept} {
        puts "8_eco: no partition clock pin driver move lowers the estimate"
        break
    }
}
puts "8_eco: $pin_swaps partition clock pin drivers moved a flavour"
incr clock_swaps $pin_swaps

# ============================================================================
# Early registers of the top's clock tree
# ============================================================================

# The flat skew over every core flip-flop and SRAM clock pin is held to
# 100 ps at SS (make clock-report). On the top of 24efdc2 the top's own
# registers spread 354.7-461.5 ps at SS against the packetizer's latest
# flop at 463.7 ps, and the four command_address registers behind
# clock_split_buffer7811 (BUFx8, L) set the flat figure at 109.0 ps; the
# step above only ever makes registers earlier. On that routed top the
# buffer a flavour slower (R) put its registers 8.0 ps later, and its
# parent (BUFx12, L) a flavour slower put all of its registers 10 to
# 12 ps later. A clock cell that drives no partition, whose earliest
# register is earlier than the flat window allows and whose latest stays
# a step clear of the late end, takes the next slower flavour; the lowest
# such cell of a branch goes first, its parent only once it has no slower
# flavour left. The late end is each partition's pin arrival plus its
# slow view's insertion under the SDC's late cell derate, or the top's
# latest register if later: on that top this gave 457.9 ps where the
# flat report read 463.7 ps, so the window starts a margin later. A swap
# that leaves a clock pin of the cell over the clock-pin slew bound of
# the step above is taken back, and its parent may step in a later round.
# This step comes last of the clock steps, so that no later swap moves
# the registers that it placed.
set eco_early_margin 12.0
set eco_early_step   15.0
set eco_late_derate  1.05

proc eco_late_end {top_latest} {
    global partitions eco_own_insertion eco_late_derate
    set latest $top_latest
    foreach master $partitions {
        foreach inst [get_cells -quiet -filter "ref_name==$master" *] {
            set pin_arrival [get_property [get_pins [get_full_name $inst]/core_clk] arrival_max_rise]
            set latest [expr {max($latest, $pin_arrival + $eco_late_derate * $eco_own_insertion($master))}]
        }
    }
    return $latest
}


set early_swaps 0
set early_held {}
set early_rounds [expr {$eco_clock_rounds ? 4 : 0}]
for {set round 0} {$round < $early_rounds} {incr round} {
    set cones {}
    set top_latest 0.0
    set top_earliest 1e9
    foreach name $clock_cells {
        lassign [eco_clock_cone [get_cells $name]] sinks cells blocked
        if {![llength $sinks]} continue
        set arrivals [lmap sink $sinks {get_property $sink arrival_max_rise}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest   [tcl::mathfunc::max {*}$arrivals]
        set top_latest   [expr {max($top_latest, $latest)}]
        set top_earliest [expr {min($top_earliest, $earliest)}]
        dict set cones $name [list $earliest $latest $cells $blocked]
    }
    set late_end [eco_late_end $top_latest]
    set window_start [expr {$late_end - $eco_flat_skew + $eco_early_margin}]

    set candidates {}
    dict for {name cone} $cones {
        lassign $cone earliest latest cells blocked
        if {$blocked || $name in $early_held} continue
        if {$earliest >= $window_start || $latest + $eco_early_step > $late_end} continue
        set vt [step_flavour [flavour [sta::sta_to_db_inst [get_cells $name]]] -1]
        if {$vt eq ""} continue
        dict set candidates $name [list $vt $cells]
    }
    set chosen {}
    dict for {name candidate} $candidates {
        lassign $candidate vt cells
        set lowest 1
        foreach below $cells {
            if {[dict exists $candidates $below]} {
                set lowest 0
                break
            }
        }
        if {$lowest} {
            lappend chosen $name $vt
        }
    }
    puts [format "8_eco: early round %d, earliest top register %.1f ps, late end %.1f ps, window from %.1f ps, %d clock cells a flavour slower" \
              $round $top_earliest $late_end $window_start [expr {[llength $chosen] / 2}]]
    if {![llength $chosen]} break
    set old_flavours {}
    foreach {name vt} $chosen {
        lappend old_flavours $name [swap [sta::sta_to_db_inst [get_cells $name]] $vt]
    }
    read_parasitics
    set undone 0
    foreach {name old} $old_flavours {
        foreach pin [eco_driven_clock_pins [get_cells $name]] {
            if {[get_property $pin slew_max] > $eco_clock_slew} {
                puts "8_eco: $name a flavour slower drives [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps; taken back"
                swap [sta::sta_to_db_inst [get_cells $name]] $old
                lappend early_held $name
                incr undone
                break
            }
        }
    }
    if {$undone} {
        read_parasitics
    }
    set swapped [expr {[llength $old_flavours] / 2 - $undone}]
    incr early_swaps $swapped
    if {!$swapped} break
}
puts "8_eco: $early_swaps clock cells a flavour slower for the top's early registers"
incr clock_swaps $early_swaps

if {$clock_swaps} {
    for {set round 0} {$round < 4} {incr round} {
        set setup_swaps [repair_round max $setup_margin 1 $hold_margin]
        set hold_swaps  [repair_round min $hold_margin -1 $setup_margin]
        puts "8_eco: after the clock swaps, round $round, $setup_swaps cells faster for setup, $hold_swaps slower for hold"
        if {$setup_swaps + $hold_swaps == 0} break
    }
}

set misses      [hold_endpoints 0]
set partition_hold_misses [partition_hold_endpoints $eco_hold_target]
puts "8_eco: [llength $partition_hold_misses] hold endpoints behind a partition's output under [expr {$eco_hold_target + $partition_hold_extra}] ps"
# Pins within a tenth of the kit's 320 ps slew limit count too: the
# stage reads the route stage's extraction, and its own route changes the
# neighbours of the nets it leaves. On the top of 58e12dc, wire9580/A was
# not over the limit here and read 331.9 ps in the final stage.
set eco_slew_limit  320.0
set eco_slew_margin 0.10
set_max_transition [expr {$eco_slew_limit * (1 - $eco_slew_margin)}] [current_design]
set slew_pins   [limit_violators]
set_max_transition $eco_slew_limit [current_design]
puts "8_eco: [llength $slew_pins] pins within [expr {round($eco_slew_margin * 100)}] % of their slew limit or over their capacitance limit"
# The second pass reads the first pass's detailed route instead of the
# route stage's
set route_report [expr {$eco_pass == 1 ? "$report_dir/8_route_drc.rpt" : "$report_dir/8_eco_drc.rpt"}]
set route_shorts [shorted_nets $route_report]

# A partition's data input with a slow transition on a path into the
# partition under the setup margin plus partition_setup_extra, fed across
# a partition, gets one repeater in the corridor above its driver. The
# partitions' timing views give each input one setup value, whatever its
# transition, while in the flat assembly a slow transition slows the
# partition's input buffer: in release 1.0.3 (a1bb5d9)
# gen_visibility[1].u_station.vis_gain[5] reached u_lane1 from a BUFx12f
# in the west column, about 125 um up that column and 72 um east along
# the corridor, and the wire and the lane's input buffer behind the pin
# took 107.2 ps flat at SS; the path read -24.6 ps flat and +26.8 ps on
# the views with the final stage's parasitics, at a 181.1 ps transition
# at the pin. On that top this is the only input under the margin with a
# transition over the bound. A trial that gave it a corridor pair (the
# slew step's form, with a second repeater above the pin) put 14.5 ps at
# the pin but read 33.1 ps more on the views, -6.3 ps at sign-off's
# corner after the touch: the second repeater only adds its delay. One
# repeater at the corner, where the wire turns from the column into the
# corridor, splits the wire where it is longest on both sides, and the
# path must keep eco_pin_setup_guard on the views for it.
set eco_partition_pin_slew 100.0
set eco_pin_setup_guard    20.0
set slow_partition_pins {}
if {[llength $partition_inputs]} {
    foreach path [find_timing_paths -path_delay max -to $partition_inputs -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max [expr {$setup_margin + $partition_setup_extra}] -sort_by_slack] {
        set pin [get_property $path endpoint]
        if {[get_property $pin slew_max] > $eco_partition_pin_slew} {
            lappend slow_partition_pins [list [get_full_name $pin] [get_property $path slack] [get_property $pin slew_max]]
        }
    }
}
puts "8_eco: [llength $slow_partition_pins] partition inputs over $eco_partition_pin_slew ps at slow on paths under [expr {$setup_margin + $partition_setup_extra}] ps"

# ============================================================================
# Nets drawn across a partition
# ============================================================================

# No top route crosses a partition east-west (the partitions take M1 to
# M6, and M7 runs north-south), so a net between the west column and the
# strip beside the gain table goes up to the corridor and back, up to
# about 50 um each way. The route stage's global route does not always
# find that way: in the release build's top (db3f42e, clean checkout) it
# drew six such nets straight across u_lane0 and u_lane1, through 1,008
# gcells of no capacity on M2 and M4, and every one of the detailed
# route's 436 violations was on those six nets (shorts into the lanes and
# the grid on M6). The second build's top, from the same commit, had
# found the corridor for every net. Taking the wires off does not help,
# since the incremental global route plans only new and changed nets
# (runs/eco.rst).
#
# A net in the route stage's violations whose driver and a load have a
# partition between them, east-west, that spans both their heights gets
# a repeater in the corridor above its driver, which takes every such
# load. The driver's net and the repeater's are then new to the router,
# each with the corridor inside its box, and go with the far repeaters
# below on the two highest signal layers.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_centre {pin} {
    global dbu
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    set box [$inst getBBox]
    lappend partition_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                                 {expr {$value / double($dbu)}}]
}

proc across_partition {from to} {
    global partition_boxes
    lassign $from x0 y0
    lassign $to x1 y1
    foreach box $partition_boxes {
        lassign $box west south east north
        if {$west >= min($x0, $x1) && $east <= max($x0, $x1) &&
            $south <= min($y0, $y1) && $north >= max($y0, $y1)} {
            return 1
        }
    }
    return 0
}

set cross_runs {}
if {[llength $partition_boxes]} {
    set corridor_y [expr {[tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 3}]] + 1.0}]
    foreach name [violation_nets $route_report] {
        set net [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            puts "8_eco: $name in the route stage's violations has [llength $driver] cell drivers; not checked for a partition crossing"
            continue
        }
        set from [pin_centre $driver]
        set loads {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {[across_partition $from [pin_centre $load]]} {
                lappend loads [get_full_name $load]
            }
        }
        if {[llength $loads]} {
            lappend cross_runs [list $name $loads [list [lindex $from 0] $corridor_y]]
        }
    }
}
set cross_nets [lmap entry $cross_runs {lindex $entry 0}]

# ============================================================================
# Detoured cells on the top's paths into and out of a partition
# ============================================================================

# A chain of buffers on a path between the gain strip and a partition can
# stand far from both its ends (why placement put it there was not
# traced). In release 1.0.4 (181de64) the path from
# gen_visibility[1].u_station.vis_gain[5], at (123.4, 57.0) um in the gain
# column, to u_lane1's pin at (82.4, 141.2) um ran through three cells in
# the west column (wire7600, _07823_, wire7596, x about 11 um): about
# 370 um of wire from cell to cell where the way up the gain column and
# along the corridor is 129 um. It read -28.3 ps on the views at the
# eco's input, and after the repair +18.6 ps worst at the top's sign-off
# but -31.2 ps flat. Moving the three cells to the corridor by hand
# (trial E, runs/eco.rst) read +4.2 ps flat at SS.
#
# On each path into a partition's input, or out of a partition's output,
# under eco_detour_slack on the views, the top's buffers and inverters
# that drive only the next pin of the path can move. Between two fixed
# points of the path (the launch register, a partition's pin, a cell
# that does not move), the movable cells go to even spacing along the way
# by the corridor: from the first point north to the corridor, along it,
# and down to the second, when that way is shorter than the present one,
# cell to cell, by more than eco_detour_gain. A place inside a partition
# or a macro, or within eco_detour_halo of one, slides along the way to
# the nearest free point. The moved cells' nets lose their wires and are
# routed again in the incremental route below; the legalizer may move the
# cells on from their places. The plan comes before the slow-input and
# slew steps, which leave the moved cells' nets alone.
set eco_detour_slack 80.0
set eco_detour_gain  100.0
set eco_detour_halo  0.5
set detour_plan {}
set detour_nets {}
set detour_cells [dict create]

set block_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend block_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                             {expr {$value / double($dbu)}}]
}

proc eco_free_point {x y} {
    global block_boxes eco_detour_halo
    foreach box $block_boxes {
        lassign $box west south east north
        if {$x > $west - $eco_detour_halo && $x < $east + $eco_detour_halo &&
            $y > $south - $eco_detour_halo && $y < $north + $eco_detour_halo} {
            return 0
        }
    }
    return 1
}

# The point at distance s along a polyline of corners
proc eco_polyline_point {corners s} {
    lassign [lindex $corners 0] x y
    foreach corner [lrange $corners 1 end] {
        lassign $corner nx ny
        set length [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$s <= $length && $length > 0} {
            set t [expr {$s / $length}]
            return [list [expr {$x + $t * ($nx - $x)}] [expr {$y + $t * ($ny - $y)}]]
        }
        set s [expr {$s - $length}]
        set x $nx
        set y $ny
    }
    return [list $x $y]
}

# A cell on the path that may move: a top buffer or inverter whose output
# drives only the next pin of the path, on a signal net
proc eco_detour_movable {pin} {
    global partitions detour_cells
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $partitions} {
        return 0
    }
    if {![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name]]} {
        return 0
    }
    if {[dict exists $detour_cells [get_full_name $cell]]} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![signal_net $net]} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 1 &&
                  ![llength [get_ports -quiet -of_objects $net]]}]
}

proc eco_detour_path {path} {
    global corridor_y cross_nets eco_detour_gain detour_plan detour_nets detour_cells
    # The path's nodes: each driving pin with its place, and the endpoint.
    # A path from or to a port of the top is left alone.
    set nodes {}
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" && $pin ne $endpoint} continue
        if {[sta::sta_to_db_pin $pin] eq "NULL"} {
            return
        }
        lappend nodes [list $pin [pin_centre $pin] [expr {$pin ne $endpoint && [eco_detour_movable $pin]}]]
    }
    if {[llength $nodes] < 2} {
        return
    }
    # The launch point never moves
    lset nodes 0 2 0
    set anchor 0
    for {set index 1} {$index < [llength $nodes]} {incr index} {
        if {[lindex $nodes $index 2]} continue
        set moving [lrange $nodes [expr {$anchor + 1}] [expr {$index - 1}]]
        set from [lindex $nodes $anchor 1]
        set to [lindex $nodes $index 1]
        set anchor $index
        if {![llength $moving]} continue
        set present 0.0
        set previous $from
        foreach node [concat $moving [list [list {} $to 0]]] {
            lassign [lindex $node 1] x y
            set present [expr {$present + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            set previous [list $x $y]
        }
        lassign $from x0 y0
        lassign $to x1 y1
        set corners [list $from [list $x0 $corridor_y] [list $x1 $corridor_y] $to]
        set way [expr {abs($corridor_y - $y0) + abs($x1 - $x0) + abs($corridor_y - $y1)}]
        if {$present - $way <= $eco_detour_gain} continue
        set names [lmap node $moving {get_full_name [get_cells -of_objects [lindex $node 0]]}]
        # Nets whose wires change: into the first cell, and out of each
        set nets [list [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects [lindex $moving 0 0]] -filter "direction==input"]]]]
        foreach node $moving {
            lappend nets [get_full_name [get_nets -of_objects [lindex $node 0]]]
        }
        set clash {}
        foreach net $nets {
            if {$net in $cross_nets} {
                lappend clash $net
            }
        }
        if {[llength $clash]} {
            puts "8_eco: detour of [join $names {, }] left alone: [join $clash {, }] crosses a partition"
            continue
        }
        set places {}
        set count [llength $moving]
        for {set i 1} {$i <= $count} {incr i} {
            set s [expr {$way * $i / ($count + 1.0)}]
            set place {}
            for {set step 0} {$step <= $way} {incr step} {
                foreach t [list [expr {$s - $step}] [expr {$s + $step}]] {
                    if {$t < 0 || $t > $way} continue
                    set point [eco_polyline_point $corners $t]
                    if {[eco_free_point {*}$point]} {
                        set place $point
                        break
                    }
                }
                if {[llength $place]} break
            }
            if {![llength $place]} break
            lappend places $place
        }
        if {[llength $places] != $count} {
            puts "8_eco: detour of [join $names {, }] left alone: no free place on the way by the corridor"
            continue
        }
        foreach node $moving name $names place $places {
            set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $node 0]]]
            lappend detour_plan [list [$inst getName] {*}$place]
            dict set detour_cells $name 1
        }
        lappend detour_nets {*}$nets
        puts [format "8_eco: %s on the path to %s: %.0f um cell to cell, %.0f um by the corridor; %s to %s" \
                  [join $names {, }] [get_full_name $endpoint] $present $way [join $names {, }] \
                  [join [lmap place $places {format "(%.1f %.1f)" {*}$place}] { }]]
    }
}

# The paths of one search are gone once the next search runs, so each
# search's paths are read before the next
if {[llength $partition_boxes]} {
    if {[llength $partition_inputs]} {
        foreach path [find_timing_paths -path_delay max -to $partition_inputs -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max $eco_detour_slack -sort_by_slack] {
            eco_detour_path $path
        }
    }
    if {[llength $partition_outputs]} {
        foreach path [find_timing_paths -path_delay max -through $partition_outputs -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max $eco_detour_slack -sort_by_slack] {
            eco_detour_path $path
        }
    }
    set detour_nets [lsort -unique $detour_nets]
}
puts "8_eco: [llength $detour_plan] detoured cells on paths into or out of a partition under $eco_detour_slack ps to move by the corridor"

# The plan for the slow partition inputs: net, pin and the corner above
# the driver
set pin_runs {}
foreach entry $slow_partition_pins {
    lassign $entry name slack slew
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set what [format "%s (%.1f ps at slow, path slack %.1f ps)" $name $slew $slack]
    if {[llength $driver] != 1 || [get_full_name $net] in $cross_nets || ![signal_net $net]} {
        puts "8_eco: slow partition input $what left alone: no single cell driver, or on a crossing net"
        continue
    }
    if {[get_full_name $net] in $detour_nets} {
        puts "8_eco: slow partition input $what left alone: its cells move by the corridor"
        continue
    }
    if {$slack < $eco_pin_setup_guard} {
        puts "8_eco: slow partition input $what left alone: path slack under $eco_pin_setup_guard ps"
        continue
    }
    lassign [pin_centre $driver] dx dy
    if {![llength $partition_boxes] || ![across_partition [list $dx $dy] [pin_centre $pin]]} {
        puts "8_eco: slow partition input $what left alone: no partition between it and its driver"
        continue
    }
    lappend pin_runs [list [get_full_name $net] [list $name] [list $dx $corridor_y]]
    puts "8_eco: slow partition input $what gets a repeater at [format %.1f $dx] [format %.1f $corridor_y] um"
}
set route_shorts [lmap name $route_shorts {
    if {$name in $cross_nets} continue
    set name
}]
puts "8_eco: [llength $cross_runs] nets in the route stage's violations cross a partition: [join $cross_nets {, }]"

puts "8_eco: [llength $misses] hold endpoints under 0 ps, [llength $slew_pins] pins over their slew or capacitance limit, [llength $route_shorts] other signal nets in the route stage's shorts"
# ============================================================================
# Clock nets whose far pins stay over the clock-pin slew bound
# ============================================================================

# The flavour step above leaves the wire as routed. In release 1.0.2's top
# (5440090) clkbuf_4_1__f_gen_visibility[2].u_station.data_clk, a BUFx12
# taken to SL there, still drove six of its nine registers at 62.7-65.1 ps
# at slow (61.4 ps at typical, over sign-off's 60 ps): those six lay 50 to
# 60 um west of it (x 198-210 um) and the other three within 16 um, on a
# net of 16.4 fF and 3.3 kohm. A repeater at the far group would add a
# buffer's delay to registers that are among the top's latest, so the
# clock cell is copied instead: a copy of the same master, on the same
# input net, placed at the far group and driving it. The far registers
# then see a cell's delay on a short wire, and the original keeps its near
# loads. A load within twice slew_group_um of the driver is near; the far
# loads form groups by single linkage within twice slew_group_um, and each
# group with a pin over the bound takes one copy at its centre. A cell
# with no near load and one far group is moved to its loads' centre
# instead of copied. Buffers and inverters only; a clock gate is left
# alone and named.
#
# The step moves clock wires that this session times without parasitics,
# so it takes only pins that the flavour step leaves over eco_copy_slew at
# slow: 62.5 ps, 59 ps at typical by the ratio of release 1.0.2's worst
# pin (61.4 ps at typical to 65.1 ps at slow), 1 ps under sign-off's 60.
# In a trial on that top with the flavour step's 58 ps as the bound, the
# step also moved and copied five leaves of station 1 (pins at 58-62 ps at
# slow, under 60 at typical) and the flat hold at FF fell from -1.0 to
# -6.4 ps between station 1's registers (runs/eco.rst).
set slew_group_um 10.0
set eco_copy_slew 62.5
set clone_plan {}
if {[llength $partitions]} {
    set clock_pins [all_registers -clock_pins]
    foreach master $sram_masters {
        lappend clock_pins {*}[get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name==$master" *] -filter "lib_pin_name==clk"]
    }
    set clone_nets {}
    foreach pin $clock_pins {
        if {[get_property $pin slew_max] <= $eco_copy_slew} continue
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(BUFx|INVx)} [get_property $cell ref_name]]} {
            puts "8_eco: [get_full_name $pin] reads [format %.1f [get_property $pin slew_max]] ps at slow behind [get_full_name $cell] ([get_property $cell ref_name]), not a buffer or inverter; left alone"
            continue
        }
        dict lappend clone_nets [get_full_name $net] $pin
    }
    dict for {name over} $clone_nets {
        set net [get_nets $name]
        set driver [get_pins -of_objects $net -filter "direction==output"]
        set cell [get_full_name [get_cells -of_objects $driver]]
        lassign [pin_centre $driver] dx dy
        set near {}
        set far  {}
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            if {[get_property [get_cells -of_objects $load] ref_name] in $partitions} continue
            lassign [pin_centre $load] x y
            if {abs($x - $dx) + abs($y - $dy) <= 2 * $slew_group_um} {
                lappend near $load
            } else {
                lappend far $load
            }
        }
        if {![llength $far]} {
            puts [format "8_eco: %s has clock pins over %.1f ps at slow, all within %.1f um of its driver; left alone" \
                      $name $eco_copy_slew [expr {2 * $slew_group_um}]]
            continue
        }
        # Far loads form groups by single linkage within twice the group
        # size; a group with no pin over the bound stays with the cell
        set groups {}
        foreach load $far {
            lassign [pin_centre $load] x y
            set joined {}
            set rest {}
            foreach members $groups {
                set near_group 0
                foreach member $members {
                    lassign [pin_centre $member] mx my
                    if {abs($x - $mx) + abs($y - $my) <= 2 * $slew_group_um} {
                        set near_group 1
                        break
                    }
                }
                if {$near_group} {
                    lappend joined {*}$members
                } else {
                    lappend rest $members
                }
            }
            set groups [concat $rest [list [concat $joined [list $load]]]]
        }
        array unset group
        set index 0
        foreach members $groups {
            set hit 0
            foreach load $members {
                if {$load in $over} {
                    set hit 1
                }
            }
            if {$hit} {
                set group($index) $members
            }
            incr index
        }
        set keys [lsort [array names group]]
        foreach key $keys {
            set members $group($key)
            set xs [lmap load $members {lindex [pin_centre $load] 0}]
            set ys [lmap load $members {lindex [pin_centre $load] 1}]
            set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            # With no near load and one group, the cell itself moves
            if {![llength $near] && [llength $groups] == 1} {
                lappend clone_plan [list move $cell {} $cx $cy]
            } else {
                lappend clone_plan [list copy $cell [lmap load $members {get_full_name $load}] $cx $cy]
            }
        }
    }
}
puts "8_eco: [llength $clone_plan] clock cell copies or moves planned for far clock pins over $eco_copy_slew ps at slow"

# Copies a clock cell onto its input net at (x, y) um, driving the pins
# named; returns the nets that change
proc eco_clone_clock {name pins x y} {
    global block dbu
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [sta::sta_to_db_inst [get_cells $name]]
    }
    set input  {}
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" && [$iterm getSigType] ne "CLOCK"} continue
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$input eq "" || $output eq "" || [$input getNet] eq "NULL"} {
        error "8_eco: clock cell $name has no single input and output to copy"
    }
    set in_net [$input getNet]
    set serial 0
    while {[$block findInst eco_clock_copy_$serial] ne "NULL"} {
        incr serial
    }
    set copy [odb::dbInst_create $block [$inst getMaster] eco_clock_copy_$serial]
    set net  [odb::dbNet_create $block eco_clock_copy_net_$serial]
    $net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect $in_net
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        $iterm disconnect
        $iterm connect $net
    }
    $copy setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $copy setPlacementStatus PLACED
    puts "8_eco: [$copy getName] ([[$inst getMaster] getName]) copies $name at [format {%.1f %.1f} $x $y] um for [llength $pins] clock pins"
    return [list [$in_net getName] [[$output getNet] getName] [$net getName]]
}

# ============================================================================
# Larger drivers on the top's paths into a partition
# ============================================================================

# The flavour rounds leave a path's wire as routed, and on the top's
# paths into a partition the weak driver of a long corridor wire takes
# most of the time: in release 1.0.2 (5440090) _07808_, an INVx1 of the SL
# flavour between gen_visibility[1].u_station.vis_gain[20] and u_lane1,
# drove 20.9 fF at a 232.8 ps slew (85.1 ps, and 94.4 ps in the BUFx2
# after it). On a path into a partition under eco_size_slack, each top
# buffer or inverter whose output slew is over eco_size_slew takes the
# size two steps up in its flavour; it is an old cell that the legalizer
# may move, and its nets are routed again in the incremental route below.
#
# The window was the setup margin plus partition_setup_extra (42 ps). In
# trial F on release 1.0.4's top (runs/eco.rst), with the detoured cells
# moved, the flat assembly's worst path was
# gen_visibility[1].u_station.vis_gain[18] into u_lane1 at -2.8 ps at SS,
# which the views read at +49.1 ps: _07810_, an INVx1 of the R flavour,
# drove 11.9 fF to the lane's pin at a 191.8 ps slew (120.0 ps), and the
# lane's input buffer behind the pin took 47.9 ps. The lane was signed
# off with a BUFx4 driving each input, so a slow transition at its pin is
# outside what its view was made for; the window is that of the detour
# step.
set eco_size_slew  100.0
set eco_size_slack $eco_detour_slack
set eco_sizes(INV) {1 2 3 4 5 6 8 11 13}
set eco_sizes(BUF) {2 3 4 5 6f 8 10 12f 16f 24}
set upsized {}
if {[llength $partition_inputs]} {
    foreach path [find_timing_paths -path_delay max -to $partition_inputs -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $eco_size_slack -sort_by_slack] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $upsized $name]} continue
            if {![regexp {^(INV|BUF)x([0-9]+f?)_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> kind size vt]} continue
            if {[get_property $pin slew_max] <= $eco_size_slew} continue
            set index [lsearch $eco_sizes($kind) $size]
            if {$index < 0} continue
            set bigger [lindex $eco_sizes($kind) [expr {min($index + 2, [llength $eco_sizes($kind)] - 1)}]]
            if {$bigger eq $size} continue
            set master ${kind}x${bigger}_ASAP7_75t_$vt
            if {[[ord::get_db] findMaster $master] eq "NULL"} continue
            set banned 0
            foreach pattern $dont_use_cells {
                if {[string match $pattern $master]} {
                    set banned 1
                }
            }
            if {$banned} continue
            dict set upsized $name [list [get_property $cell ref_name] $master [format %.1f [get_property $pin slew_max]]]
        }
    }
}
# Moves a clock cell to (x, y) um; returns the nets that change. The
# legalizer may move it on from there.
proc eco_move_clock {name x y} {
    global block dbu
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    puts "8_eco: [$inst getName] ([[$inst getMaster] getName]) moved to [format {%.1f %.1f} $x $y] um, the centre of its loads"
    return $nets
}

if {![llength $misses] && ![llength $partition_hold_misses] && ![llength $pin_runs] && ![llength $slew_pins] && ![llength $route_shorts] && ![llength $cross_runs] && ![llength $clone_plan] && ![dict size $upsized] && ![llength $detour_plan]} {
    return
}

# ============================================================================
# Incremental route of the changes
# ============================================================================

# The router must see every change, so each incremental global route
# starts before its first edit. There are two: the upper-layer repeaters
# first, with the global route held to the upper layers, then the near
# repeaters, the delay cells and the shorts on every signal layer.
remove_fillers
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc eco_placement_status {} {
    global block
    set statuses [dict create]
    foreach inst [$block getInsts] {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
    }
    return $statuses
}

# Only new cells move; every other cell is locked and then gets its status
# back. At a level with partitions a new cell keeps eco_padding free sites
# on each side. The top's eco of 939bb55 put 146 HB1 delay cells into the
# station register columns; its detailed route stopped once on a
# flip-flop's D pin with no access point (DRT-1231) and ended with 13
# violations, 10 of them on the wires of a new cell or of a cell beside
# one. With the padding the same route ended with 8 (runs/eco.rst, the
# part on release 1.1's top). At a partition the eco's detailed route had
# ended with 0 violations in every recorded build, and the lane's eco
# adds no cell, so the signed-off partitions are placed as before.
set eco_padding [expr {[llength $partitions] ? 2 : 0}]
proc eco_legalize {old_insts} {
    global block eco_padding
    set new_insts {}
    foreach inst [$block getInsts] {
        if {![dict exists $old_insts [$inst getName]]} {
            lappend new_insts [$inst getName]
        }
    }
    dict for {name status} $old_insts {
        [$block findInst $name] setPlacementStatus LOCKED
    }
    if {$eco_padding && [llength $new_insts]} {
        set_placement_padding -instances [get_cells $new_insts] -left $eco_padding -right $eco_padding
    }
    detailed_placement -max_displacement {40 20}
    if {$eco_padding && [llength $new_insts]} {
        set_placement_padding -instances [get_cells $new_insts] -left 0 -right 0
    }
    dict for {name status} $old_insts {
        [$block findInst $name] setPlacementStatus $status
    }
}

# The nets whose pins changed lose their wires: the nets named, and each
# new cell's nets. Returns the nets unrouted.
proc eco_unroute {old_insts names} {
    global block
    foreach inst [$block getInsts] {
        if {[dict exists $old_insts [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend names [$net getName]
            }
        }
    }
    set names [lsort -unique $names]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $names
}

# ============================================================================
# Repeaters on nets over their slew or capacitance limit
# ============================================================================

# The router takes some nets far round their global routes, and the
# partitions' scan outputs run long to the west-edge retiming flops. No top
# route crosses a partition east-west (the partitions take M1 to M6, and
# M7 runs north-south), so those wires go round the partitions, and the
# global route had put their long runs on M2 and M3 in the die's south
# margin: on the routed top of 58e12dc, net9636 ran about 200 um on M2 and
# M3 and read 410 ps at SS. A repeater halfway could not help there: the
# halfway points lie over the partitions, where no row is, and the
# legalizer put those repeaters beside the loads.
#
# A group of loads within twice the group size of the driver gets a
# repeater at the group. A farther group gets a stronger repeater beside
# the driver, whose new net the global router takes on the two highest
# signal layers only, one each way (M6 and M7 at the top, M5 and M6 in a
# partition), which have the least resistance of the signal layers in the
# kit's RC set (M6 11.9 ohm/um, M7 12.5, against 20.3 and 19.3 on M4 and
# M5 and 46.2 on M2). The incremental global route plans only new and
# changed nets, so the repeater is what lets the run be planned again.
# The loads are grouped by position, and a group larger than the cluster
# size is split into runs of that size.
set slew_buffer   BUFx4_ASAP7_75t_SL
set slew_run      20
if {![regexp {^M(\d+)-M(\d+)$} $signal_layers -> lowest highest]} {
    error "8_eco: signal layers $signal_layers are not a range M<n>-M<m>"
}
set upper_layers M[expr {$highest - 1}]-M$highest
set far_buffer   BUFx8_ASAP7_75t_SL

set over_nets [dict create]
foreach name $slew_pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]]} {
        puts "8_eco: port $name within the margin or over its limit is left alone: repeaters go before cell pins only"
        continue
    }
    if {![llength $pin]} {
        error "8_eco: pin $name over its limit is not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        error "8_eco: pin $name over its limit has no net"
    }
    set key [get_full_name $net]
    if {$key in $cross_nets} {
        puts "8_eco: $name is on $key, which crosses a partition; its repeater in the corridor comes first"
        continue
    }
    if {![signal_net $net]} {
        puts "8_eco: $name over its limit is on [get_full_name $net], not a signal net; left alone"
        continue
    }
    if {$key in $detour_nets} {
        puts "8_eco: $name is on $key, whose cells move by the corridor; no repeater"
        continue
    }
    if {[get_property $pin direction] eq "input"} {
        dict lappend over_nets $key $pin
    } else {
        # A driver over its capacitance limit: every load counts
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            dict lappend over_nets $key $load
        }
    }
}

# The plan: each run of loads with its repeater's place, far or near.
# A far run that a partition separates from its driver, east-west over
# both their heights, goes by the corridor with two repeaters, one in the
# corridor above the driver and one above the loads: on the clean build's
# top (db3f42e) the single repeater beside the driver of
# scan_out_retime_86, in the gain strip at y 52.7 um, left about 220 um of
# wire round u_lane0 and u_lane1 to the flop at the west edge, 321.5 ps
# at SS in the final stage.
set far_runs      {}
set near_runs     {}
set corridor_runs {}
dict for {name loads} $over_nets {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
        error "8_eco: net $name over its limit has [llength $driver] drivers"
    }
    lassign [pin_centre $driver] dx dy
    array unset group
    # Loads go by name: a pin handle sorts by its address, which moves from
    # run to run, and the order sets which loads share a repeater
    foreach name_of_load [lsort -unique [lmap load $loads {get_full_name $load}]] {
        lassign [pin_centre [get_pins $name_of_load]] x y
        lappend group([expr {int($x / $slew_group_um)}],[expr {int($y / $slew_group_um)}]) $name_of_load
    }
    foreach key [lsort [array names group]] {
        set members $group($key)
        for {set first 0} {$first < [llength $members]} {incr first $slew_run} {
            set run [lrange $members $first [expr {$first + $slew_run - 1}]]
            set xs [lmap load $run {lindex [pin_centre [get_pins $load]] 0}]
            set ys [lmap load $run {lindex [pin_centre [get_pins $load]] 1}]
            set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            if {[across_partition [list $dx $dy] [list $cx $cy]]} {
                lappend corridor_runs [list $name $run $dx $cx]
            } elseif {abs($cx - $dx) + abs($cy - $dy) > 2 * $slew_group_um} {
                lappend far_runs [list $name $run [list $dx $dy]]
            } else {
                lappend near_runs [list $name $run [list $cx $cy]]
            }
        }
    }
}

proc eco_repeaters {runs buffer {prefix eco_slew}} {
    set nets {}
    foreach entry $runs {
        lassign $entry name run location
        lappend nets $name
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $run] -location $location \
            -buffer_name $prefix -net_name ${prefix}_net
    }
    return $nets
}

# Two repeaters in the corridor: the one above the loads first, then the
# one above the driver in front of it
proc eco_corridor {runs buffer} {
    global corridor_y
    set nets {}
    foreach entry $runs {
        lassign $entry name run dx cx
        lappend nets $name
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $run] -location [list $cx $corridor_y] \
            -buffer_name eco_corridor -net_name eco_corridor_net
        set repeater [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $run 0]]] \
                                                 -filter "direction==output"]]
        insert_buffer -buffer_cell $buffer -load_pins [get_pins -of_objects $repeater -filter "direction==input"] \
            -location [list $dx $corridor_y] -buffer_name eco_corridor -net_name eco_corridor_net
    }
    return $nets
}

set upper_unrouted {}
if {[llength $far_runs] || [llength $cross_runs] || [llength $corridor_runs] || [llength $pin_runs]} {
    global_route -start_incremental -allow_congestion
    set old_insts [eco_placement_status]
    set far_nets [concat [eco_repeaters $cross_runs $far_buffer eco_cross] \
                      [eco_corridor $corridor_runs $far_buffer] [eco_repeaters $far_runs $far_buffer] \
                      [eco_repeaters $pin_runs $far_buffer eco_pin]]
    eco_legalize $old_insts
    set upper_unrouted [eco_unroute $old_insts $far_nets]
    set_routing_layers -signal $upper_layers -clock $clock_layers
    global_route -end_incremental -allow_congestion
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
puts "8_eco: [llength $pin_runs] repeaters in the corridor for slow partition inputs"
puts "8_eco: [llength $cross_runs] repeaters in the corridor for crossing nets, [llength $corridor_runs] pairs in the corridor and [llength $far_runs] beside their drivers on $upper_layers, [llength $near_runs] at their loads, on [dict size $over_nets] nets over their slew or capacitance limit"

global_route -start_incremental -allow_congestion
set old_insts [eco_placement_status]
set touched_nets [concat $route_shorts [eco_repeaters $near_runs $slew_buffer]]

dict for {name entry} $upsized {
    lassign $entry from to slew
    replace_cell [get_cells $name] $to
    set inst [sta::sta_to_db_inst [get_cells $name]]
    dict unset old_insts [$inst getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
    puts "8_eco: $name $from to $to (output slew $slew ps at slow) on a path into a partition"
}
if {[dict size $upsized]} {
    read_parasitics
}
puts "8_eco: [dict size $upsized] drivers larger on the top's paths into a partition"
foreach entry $detour_plan {
    lassign $entry name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "8_eco: detoured cell $name is not found"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched_nets [[$iterm getNet] getName]
        }
    }
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    dict unset old_insts [$inst getName]
}
puts "8_eco: [llength $detour_plan] detoured cells moved by the corridor"
foreach entry $clone_plan {
    lassign $entry action name pins x y
    if {$action eq "move"} {
        lappend touched_nets {*}[eco_move_clock $name $x $y]
        dict unset old_insts [[sta::sta_to_db_inst [get_cells $name]] getName]
    } else {
        lappend touched_nets {*}[eco_clone_clock $name $pins $x $y]
    }
}

# ============================================================================
# Delay cells at hold misses
# ============================================================================

# Each endpoint under its target: the hold margin, or more behind a
# partition's output (partition_hold_endpoints)
set hold_targets [dict create]
foreach entry [hold_endpoints $eco_hold_target] {
    lassign $entry endpoint slack
    dict set hold_targets $endpoint [list $slack $eco_hold_target]
}
foreach entry [partition_hold_endpoints $eco_hold_target] {
    lassign $entry endpoint slack target
    dict set hold_targets $endpoint [list $slack $target]
}
set added 0
set delayed 0
set skipped {}
dict for {endpoint entry} $hold_targets {
    lassign $entry slack target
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
    incr delayed
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    for {set count 0} {$count < $eco_max_cells} {incr count} {
        if {[get_property $pin slack_min] >= $target} break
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
            if {[get_property $pin slack_min] >= $target} break
        }
    }
}
puts "8_eco: $added delay cells for $delayed endpoints under $eco_hold_target ps (or [expr {$eco_hold_target + $partition_hold_extra}] ps behind a partition's output), [llength $skipped] skipped"
foreach item $skipped {
    puts "8_eco: skipped $item"
}

# ============================================================================
# Legal placement of the new cells
# ============================================================================

eco_legalize $old_insts
check_placement -verbose -report_file_name $report_dir/${eco_tag}_check.rpt
set unrouted [lsort -unique [concat $upper_unrouted [eco_unroute $old_insts $touched_nets]]]
global_route -end_incremental -allow_congestion
puts "8_eco: [llength $unrouted] nets to route again"

# ============================================================================
# Detailed route of the changed nets
# ============================================================================

# The clock tree's non-default rules ask for twice the LEF spacing on
# every layer. Read back into this session, the routed clock nets' wires
# at the cells' pins break them: a detailed route of the packetizer of
# release 1.0 with no change at all read 1,500 spacing markers on M1 and
# M2, every one on a clock net, and its passes did not clear them, while
# the route stage's own run had ended with 0 and sign-off, which holds
# every net to the LEF's rules, passes the same layout (runs/eco.rst).
# No clock net is routed here, so the rules are set aside for this route.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "8_eco: non-default rules set aside on $ndr_nets nets for the detailed route"

set eco_drc $report_dir/${eco_tag}_drc.rpt

# One detailed route of the nets without wires, with its retries; returns
# the violations that it left
proc eco_detailed_route {} {
    global block eco_drc eco_max_shorts eco_max_short_nets eco_max_retries eco_drt_restarts
    set short_retries 0
    for {set attempt 0} {1} {incr attempt} {
        file delete -force $eco_drc
        # The router's own lines name the pin; the error carries only its code
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $eco_drc -droute_end_iter 20 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            # A short on a signal net: its wires are taken off and the router
            # runs again, up to eco_max_shorts times
            set shorts [shorted_nets $eco_drc]
            if {![llength $shorts] || $short_retries >= $eco_max_shorts} break
            if {[llength $shorts] > $eco_max_short_nets} {
                puts "8_eco: detailed route left shorts on [llength $shorts] signal nets, more than $eco_max_short_nets to route again"
                break
            }
            incr short_retries
            puts "8_eco: detailed route left shorts on [llength $shorts] signal nets ([join $shorts {, }]), unrouted and routed again"
            foreach name $shorts {
                set net [$block findNet $name]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            continue
        }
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
        incr eco_drt_restarts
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
    return $violations
}

set violations [eco_detailed_route]
puts "8_eco: detailed route of the changed nets left $violations violations"

if {$violations > 0 && !$eco_drt_restarts} {
    puts "8_eco: MISS detailed route left $violations violations (see $eco_drc)"
}

set fillers {}
foreach vt $vt_flavors {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_supply_pins
