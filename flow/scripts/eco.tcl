# ============================================================================
# eco.tcl : threshold-voltage swaps on the routed database
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/reports.tcl
set ::clock_tree_built 1

# The stage runs in four sessions. extract and repair work on the routed
# database: the repair swaps threshold flavours, then adds repeaters, clock
# cell copies and delay cells and routes them (eco_buffer.tcl).
# touch_extract and touch work on the repair's database: the repair timed
# its new cells and wires on estimates, so the touch extracts the routed
# result again and runs the swap rounds once more. A swap changes a cell
# only to another threshold flavour of the same layout, so no wire moves,
# and the touch saves the database only when it swapped a cell.
#
# In release 1.0.3 (a1bb5d9) the repair's corridor repeaters on
# u_lane3/scan_out[8] came after its setup rounds: the top's sign-off read
# -2.1 ps at SS there, with three L cells left on the path, and its hold
# at FF was +0.1 ps after clock cell copies that the repair had timed
# without wires.
#
# At a level with partitions a second pass follows (repair2,
# touch_extract2, touch2): the repair once more, on the first pass's
# result and its extraction. The first repair judges its clock steps
# before its clock cell copies, and the incremental route draws each
# copy's input net anew, without the tree's non-default rules. In release
# 1.0.5 (0850667) station 1's net clknet_2_0_0 went from 6.95 to 12.57 fF
# of wire and its sibling leaf clkbuf_4_2_0 from 24.2 to 37.2 ps at FF
# (wire included), so the capture clock of a beat register's path came
# 13.7 ps later and the top's sign-off hold read -5.4 ps at FF, on a path
# whose two cells had no slower flavour for the touch. Station 2's
# sibling leaf went from 36.5 to 49.8 ps and put seven vis_gain registers
# at 483.2 ps, 15.3 ps past the late end, and the flat skew at 110.0 ps
# (runs/release.rst). The second pass reads those wires extracted: its
# clock steps act on them, and its delay cells mend what no flavour can.
set step $::env(ECO_STEP)
switch -- $step {
    extract - repair {
        set source_stage 8_route
        set spef $build_dir/8_eco_input.spef
        set eco_pass 1
    }
    reroute {
        set source_stage 8_eco
        set eco_pass 1
    }
    reroute2 {
        set source_stage 8_eco
        set eco_pass 2
    }
    touch_extract - touch {
        set source_stage 8_eco
        set spef $build_dir/8_eco_touch.spef
        set eco_pass 1
    }
    repair2 {
        set source_stage 8_eco
        set spef $build_dir/8_eco_touch.spef
        set eco_pass 2
    }
    touch_extract2 - touch2 {
        set source_stage 8_eco
        set spef $build_dir/8_eco_touch2.spef
        set eco_pass 2
    }
    default {
        error "eco.tcl: unknown ECO_STEP '$step'"
    }
}
# Report names of the pass: 8_eco, 8_eco_touch; 8_eco2, 8_eco2_touch
set eco_tag [expr {$eco_pass == 1 ? "8_eco" : "8_eco2"}]
if {$eco_pass == 2 && ![llength $partitions]} {
    puts "8_eco: $step: no second pass at a level without partitions"
    exit
}

# The repair session reads the routed parasitics before the SDC, as
# sign-off does: the SDC's port budgets count from the register nearest
# the mean clock arrival (at_mean_arrival), and with the SDC read first
# that register was chosen on clock nets without wire delay. At the routed
# top of ab4a752 it then stood about 20 ps later at SS than sign-off's,
# and hold at scan_in[88] read +5.5 ps here and -16.2 ps at sign-off. The
# SDC's set_load asks for the parasitics to be read once more after it.
# A repair session whose detailed route stopped on a pin without an access
# point (DRT-1231) and was run again can count violations that are not in
# the database it writes. On release 1.1's top (939bb55) the repair
# session's route, run again after DRT-1231, stood at 8 markers through
# every later pass and through two more repairs in the same session, and
# a detailed route in a fresh session on the database that it had saved
# read 0 violations at its first pass (runs/eco.rst). Such a route is
# therefore finished in a session of its own (ECO_STEP=reroute, reroute2),
# which fails the stage on any violation it leaves.
set reroute_flag $build_dir/${eco_tag}_reroute
if {$step in {reroute reroute2}} {
    if {![file exists $reroute_flag]} {
        puts "8_eco: $step: the repair session's detailed route was not run again after DRT-1231"
        exit
    }
    read_db $build_dir/8_eco.odb
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set block [ord::get_db_block]
    set eco_drc $report_dir/${eco_tag}_drc.rpt
    file delete -force $eco_drc
    detailed_route -output_drc $eco_drc -droute_end_iter 20 -verbose 1
    set violations 0
    if {[file exists $eco_drc]} {
        set handle [open $eco_drc]
        set violations [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    puts "8_eco: $step: detailed route in a fresh session left $violations violations"
    if {$violations > 0} {
        save_stage ${eco_tag}_failed
        error "$eco_tag: detailed route left $violations violations (see $eco_drc)"
    }
    save_stage 8_eco
    file delete $reroute_flag
    exit
}

if {$step in {extract touch_extract touch_extract2}} {
    open_stage $source_stage
} else {
    read_db $build_dir/$source_stage.odb
    set_dont_use $dont_use_cells
    foreach corner $session_corners {
        read_spef -corner $corner $spef
    }
    read_constraints constraints/$level.func.sdc
    source $::platform_dir/setRC.tcl
}
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ============================================================================
# Routed parasitics
# ============================================================================

# Extraction drops the router's patch wires from the database in memory, so
# its session saves nothing
if {$step in {extract touch_extract touch_extract2}} {
    file delete -force $spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    exit
}

foreach corner $session_corners {
    read_spef -corner $corner $spef
}
report_corner_timing [expr {$step in {touch touch2} ? "${eco_tag}_touch_input" : "${eco_tag}_input"}]

# ============================================================================
# Flavours
# ============================================================================

# Slowest first. Clock cells keep their flavour, so the tree stays as built.
set flavours {R L SL}

proc flavour {inst} {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        return ""
    }
    return $vt
}

proc swappable {inst} {
    if {[flavour $inst] eq "" || [$inst isDoNotTouch]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Moves an instance to the given flavour; returns the flavour it had
proc swap {inst vt} {
    set old  [flavour $inst]
    set name [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$vt"]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    $inst swapMaster $master
    return $old
}

proc step_flavour {vt direction} {
    global flavours
    set index [expr {[lsearch $flavours $vt] + $direction}]
    if {$index < 0 || $index >= [llength $flavours]} {
        return ""
    }
    return [lindex $flavours $index]
}

# Cells that drive the data pins of a path, launch register included
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ni $cells} {
            lappend cells $inst
        }
    }
    return $cells
}

proc output_slack {inst kind} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "direction==output"] {
        set worst [expr {min($worst, [get_property $pin slack_$kind])}]
    }
    return $worst
}

# A swapped cell loses the parasitics of its nets in the timer, which then
# falls back on wire-load models, so the SPEF is read again after each
# round of swaps
proc read_parasitics {} {
    global session_corners spef
    foreach corner $session_corners {
        read_spef -corner $corner $spef
    }
}

# ============================================================================
# Slew and capacitance
# ============================================================================

# Each driver of a pin over its slew or capacitance limit takes the
# strongest flavour
proc limit_violators {} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set report [utl::teeStringEnd]
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

set strengthened 0
foreach pin [limit_violators] {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] -filter "direction==output"]
    if {![llength $driver]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![swappable $inst] || [flavour $inst] eq "SL"} continue
    swap $inst SL
    incr strengthened
}
read_parasitics
set left [llength [limit_violators]]
puts "8_eco: $strengthened drivers to SL for slew and capacitance, $left pins still over"

# ============================================================================
# Setup at SS and hold at FF
# ============================================================================

# The repair reads the same extraction as sign-off, so the setup margin
# covers only what a neighbour's flavour changes. Each round gives every
# failing path one cell of the next flavour, faster for setup and slower
# for hold, where the other check through that cell keeps 10 ps over its
# margin; a swap that leaves the other check under its margin once the
# parasitics are read again is undone.
set setup_margin 2.0
set guard        10.0

# Paths that end at a partition's data input keep a larger setup margin at
# the top. The partitions' timing views carry no derates and give each
# input one scalar setup value, whatever the transition at the pin, and
# the flat assembly with extracted parasitics of both levels reads these
# paths worse than the top does on the views: in release 1.0.2 (5440090)
# gen_visibility[1].u_station.vis_gain[20] into u_lane1's multiplier read
# -28.2 ps flat at SS, where the top's own sign-off read no path under
# +11.8 ps (40 ps apart); in a trial of this margin on that top,
# vis_gain[5] into u_lane1 read +20.5 ps on the views and -29.1 ps flat
# (49.6 ps apart; 169 ps transition at the lane's pin, and 90.5 ps in the
# lane's input buffer behind it). The margin covers the first gap; the
# second is open (runs/eco.rst). Paths that start at a partition's
# output keep the same larger margin: in release 1.0.3 (a1bb5d9)
# u_lane3/scan_out[8] into scan_out_retime_56 read -2.1 ps at the top's
# sign-off and -24.8 ps flat (22.7 ps apart).
set partition_setup_extra 40.0
# Hold on paths that start at a partition's output: release 1.0.2 read
# -1.8 ps flat at SS (and -1.0 at FF) on the lanes' blk_data into the
# top's queue_data registers, where the top's own sign-off read no hold
# under +5.2 ps: at least 7 ps apart.
set partition_hold_extra 8.0
set partition_inputs  {}
set partition_outputs {}
foreach master $partitions {
    foreach inst [get_cells -quiet -filter "ref_name==$master" *] {
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
            if {[get_property $pin lib_pin_name] ne "core_clk"} {
                lappend partition_inputs $pin
            }
        }
        lappend partition_outputs {*}[get_pins -quiet -of_objects $inst -filter "direction==output"]
    }
}

proc repair_round {kind margin direction other_margin} {
    global guard partition_inputs partition_setup_extra partition_outputs partition_hold_extra
    set other [expr {$kind eq "max" ? "min" : "max"}]
    set chosen [dict create]
    foreach path [find_timing_paths -path_delay $kind -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
        lappend work [path_cells $path]
    }
    if {$kind eq "max" && [llength $partition_inputs]} {
        foreach path [find_timing_paths -path_delay max -to $partition_inputs -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max [expr {$margin + $partition_setup_extra}] -sort_by_slack] {
            lappend work [path_cells $path]
        }
    }
    if {$kind eq "max" && [llength $partition_outputs]} {
        foreach path [find_timing_paths -path_delay max -through $partition_outputs -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max [expr {$margin + $partition_setup_extra}] -sort_by_slack] {
            lappend work [path_cells $path]
        }
    }
    if {$kind eq "min" && [llength $partition_outputs]} {
        foreach path [find_timing_paths -path_delay min -through $partition_outputs -group_path_count 2000 \
                          -endpoint_path_count 1 -slack_max [expr {$margin + $partition_hold_extra}] -sort_by_slack] {
            lappend work [path_cells $path]
        }
    }
    if {![info exists work]} {
        return 0
    }
    foreach cells $work {
        foreach inst [lreverse $cells] {
            if {[dict exists $chosen [$inst getName]] || ![swappable $inst]} continue
            set vt [step_flavour [flavour $inst] $direction]
            if {$vt eq "" || [output_slack $inst $other] < $other_margin + $guard} continue
            dict set chosen [$inst getName] [list $inst [flavour $inst]]
            break
        }
    }
    foreach {name entry} $chosen {
        lassign $entry inst old
        swap $inst [step_flavour $old $direction]
    }
    read_parasitics

    set undone 0
    foreach {name entry} $chosen {
        lassign $entry inst old
        if {[output_slack $inst $other] < $other_margin} {
            swap $inst $old
            incr undone
        }
    }
    if {$undone} {
        read_parasitics
    }
    return [expr {[dict size $chosen] - $undone}]
}

set faster 0
set slower 0
for {set round 0} {$round < 4} {incr round} {
    set setup_swaps [repair_round max $setup_margin 1 $hold_margin]
    set hold_swaps  [repair_round min $hold_margin -1 $setup_margin]
    incr faster $setup_swaps
    incr slower $hold_swaps
    puts "8_eco: round $round, $setup_swaps cells faster for setup, $hold_swaps slower for hold"
    if {$setup_swaps + $hold_swaps == 0} break
}
puts "8_eco: $faster cells faster for setup, $slower cells slower for hold"

# The touch ends here: it adds no cell and moves no wire
if {$step in {touch touch2}} {
    report_corner_timing ${eco_tag}_touch
    if {$strengthened + $faster + $slower > 0} {
        report_hold_buffers ${eco_tag}_touch
        report_check_types -max_slew -max_capacitance -violators > $report_dir/${eco_tag}_drv.rpt
        save_stage 8_eco
        puts "8_eco: touch saved [expr {$strengthened + $faster + $slower}] swaps to 8_eco.odb"
    } else {
        puts "8_eco: touch swapped no cell; 8_eco.odb stays as the repair saved it"
    }
    exit
}

# Repeaters and delay cells where the swaps left slew, capacitance and
# hold misses, at every level (eco_buffer.tcl). Until the packetizer's
# read-back markers were traced to the clock nets' non-default rules, this
# ran at the top only (runs/eco.rst).
# A detailed route report of an earlier run of the stage must not stand
# for this one's (the second pass reads the first's)
file delete -force $report_dir/${eco_tag}_drc.rpt $build_dir/${eco_tag}_failed.odb $reroute_flag
set eco_drt_restarts 0
source flow/scripts/eco_buffer.tcl

# A detailed route that ends with violations fails the stage, and its
# database is kept aside so that no later session starts from it. After a
# DRT-1231 restart the route is finished in a fresh session instead (see
# reroute above), which fails the stage if the violations are real.
set eco_drc $report_dir/${eco_tag}_drc.rpt
if {[file exists $eco_drc]} {
    set handle [open $eco_drc]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    if {$violations > 0 && $eco_drt_restarts > 0} {
        set handle [open $reroute_flag w]
        puts $handle "$violations violations after $eco_drt_restarts DRT-1231 restarts"
        close $handle
        puts "8_eco: $violations violations counted after $eco_drt_restarts DRT-1231 restarts; the detailed route is finished in a fresh session"
    } elseif {$violations > 0} {
        save_stage ${eco_tag}_failed
        error "$eco_tag: detailed route left $violations violations (see $eco_drc)"
    }
}

# ============================================================================
# Reports
# ============================================================================

report_corner_timing $eco_tag
report_hold_buffers $eco_tag
report_check_types -max_slew -max_capacitance -violators > $report_dir/${eco_tag}_drv.rpt

save_stage 8_eco
