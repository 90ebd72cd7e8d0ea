# ============================================================================
# cts_balance.tcl : top clock tree balanced to the partitions' flops
# ============================================================================

source flow/scripts/clock_tree.tcl

# ============================================================================
# Partition clock branches
# ============================================================================

# The partitions' clock leaves the port through a trunk buffer of its own,
# and each partition gets a chain from there, with a repeater every 120 um
# and the last buffer at its pin. Hung on the root buffer's output, the
# five long wires had slowed the top's own tree by about 55 ps and reached
# the pins with 300 to 420 ps of slew, which the partitions' views, written
# with an ideal clock edge, do not cover. Without the trunk, a delay buffer
# at one branch's root moved the others by up to 20 ps through the port's
# weak driver.
set branch_buffer  BUFx16f_ASAP7_75t_$primary_vt
set branch_spacing 120.0

set port_net_name [lindex $partition_clocks 1]
set root_net      [$block findNet $port_net_name]
lassign [object_centre [lindex [$root_net getBTerms] 0]] root_x root_y

set branch_pins {}
foreach {partition net_name} $partition_clocks {
    [$partition findITerm core_clk] connect $root_net
    lappend branch_pins [get_pins [$partition getName]/core_clk]
}
insert_buffer -buffer_cell $branch_buffer -load_pins $branch_pins -location [list $root_x $root_y] \
    -buffer_name partition_clock_buffer -net_name partition_clock_net

foreach {partition net_name} $partition_clocks {
    set name [$partition getName]
    set pin  [get_pins $name/core_clk]
    lassign [object_centre [$partition findITerm core_clk]] pin_x pin_y
    set stages [expr {max(1, int(ceil([distance [list $root_x $root_y] [list $pin_x $pin_y]] / $branch_spacing)))}]
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set x [expr {$root_x + ($pin_x - $root_x) * $stage / double($stages)}]
        set y [expr {$root_y + ($pin_y - $root_y) * $stage / double($stages)}]
        insert_buffer -buffer_cell $branch_buffer -load_pins [list $pin] -location [list $x $y] \
            -buffer_name partition_clock_buffer -net_name partition_clock_net
        if {$stage == 0} {
            set branch_root($name) [get_full_name [get_cells -of_objects \
                [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
        }
    }
}

# ============================================================================
# SRAM first buffers
# ============================================================================

# Each SRAM takes its first clock buffer before any arrival is read, as at
# a partition that centres its SRAM clock pins (flow/scripts/cts.tcl): the
# SRAM's 25 fF clock pin on a leaf's input net slows the branches beside
# it, and the buffers that the SRAM clock offset adds after the balance
# took that load off again, which made the bridge's command registers
# 20 ps earlier than they had been balanced. The offset step then counts
# only the buffers that it adds itself.
set sram_first_buffers 0
if {!([info exists sram_clock_centred] && $sram_clock_centred)} {
    foreach {sram net_name} $sram_clocks {
        buffer_sram_clock $sram
        incr sram_first_buffers
    }
}

# ============================================================================
# Far registers on a near leaf
# ============================================================================

# The tree builder's clusters leave some registers of the widely spread
# groups (the dump input's entries above all) on a leaf 100 um or more away,
# behind repeaters, which made them the top's latest sinks by up to 70 ps.
# Each register more than one cluster diameter from its leaf moves to the
# nearest leaf of the same gated clock, and clock cells left without loads
# are removed. A leaf's gated clock is the gate above it, or the leaf
# itself where it is a clock gate.
set port_net [get_nets $port_net_name]
walk_tree $port_net

proc output_gate {name} {
    global tree_family
    return [expr {[string match ICG* [get_property [get_cells $name] ref_name]] ? $name : $tree_family($name)}]
}

# A leaf takes moved registers only up to the tree builder's cluster
# size. Without that bound, the first routed top had 95 registers of one
# dump station on a single leaf, which the long-net split below then gave
# one BUFx4 (170.8 ps of clock-pin slew at TT, and the station's clock up to
# 90 ps after the beat registers that feed it, which was its hold miss).
set leaves {}
foreach name $tree_cells {
    if {[llength $tree_sinks($name)] && ![is_repeater $name]} {
        lappend leaves $name [cell_centre [get_cells $name]]
        set leaf_load($name) [llength $tree_sinks($name)]
    }
}

set moved 0
foreach name $tree_cells {
    if {![llength $tree_sinks($name)]} continue
    set leaf $name
    while {[is_repeater $leaf] && $tree_parent($leaf) ne ""} {
        set leaf $tree_parent($leaf)
    }
    set centre [cell_centre [get_cells $leaf]]
    foreach sink $tree_sinks($name) {
        set sink_centre [cell_centre [get_cells -of_objects $sink]]
        if {[distance $sink_centre $centre] <= $clock_cluster_diameter} continue
        set nearest ""
        set best    $clock_cluster_diameter
        foreach {other other_centre} $leaves {
            if {$other eq $leaf || [output_gate $other] ne [output_gate $name]} continue
            if {$leaf_load($other) >= $clock_cluster_size} continue
            set gap [distance $sink_centre $other_centre]
            if {$gap <= $best} {
                set nearest $other
                set best    $gap
            }
        }
        if {$nearest eq ""} continue
        set terminal [sta::sta_to_db_pin $sink]
        $terminal disconnect
        $terminal connect [sta::sta_to_db_net [get_nets -of_objects [clock_output [get_cells $nearest]]]]
        incr leaf_load($nearest)
        if {[info exists leaf_load($name)]} {
            incr leaf_load($name) -1
        }
        incr moved
    }
}

set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach name [lreverse $tree_cells] {
        set cell [get_cells -quiet $name]
        if {![llength $cell]} continue
        set loads [output_loads $cell]
        set live  0
        foreach pin $loads {
            if {[get_property $pin is_register_clock] || [llength [output_loads [get_cells -of_objects $pin]]]} {
                set live 1
            }
        }
        if {$live} continue
        set output_net [sta::sta_to_db_net [get_nets -of_objects [clock_output $cell]]]
        foreach pin $loads {
            odb::dbInst_destroy [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            incr removed
        }
        odb::dbInst_destroy [sta::sta_to_db_inst $cell]
        odb::dbNet_destroy $output_net
        incr removed
        set changed 1
    }
}

# ============================================================================
# Long clock nets split
# ============================================================================

# The tree builder's upper levels drive some registers directly. Where those
# lie far apart (the bridge's command registers, across 115 um) the wire
# alone gave 134 ps of clock-pin slew at the typical corner, against 60,
# where the estimate here read 128 ps at the slow corner. The registers of
# each net over 60 ps are grouped in 30 um squares, each square in runs of
# at most the cluster size from west to east, and each run gets a buffer of
# its own at its centre, of the tree's leaf size. A run below the corridor
# in another column than the net's driver gets its buffer in the corridor
# above it instead (flow/scripts/corridor.tcl), so that the net runs along
# the corridor and each buffer's own net down its column.
source flow/scripts/corridor.tcl
set clock_slew_limit 60.0
set split_pitch      30.0
set split_buffer     BUFx8_ASAP7_75t_$primary_vt
set split            0
set split_lifted     0

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each clock is named after its port, and the port's net after the port
foreach clock [all_clocks] {
    set clock_net [get_nets -quiet [get_name $clock]]
    if {![llength $clock_net]} {
        error "clock [get_name $clock] has no port net of its name"
    }
    walk_tree $clock_net
    foreach name $tree_cells {
        set sinks $tree_sinks($name)
        if {![llength $sinks]} continue
        set worst [tcl::mathfunc::max {*}[lmap sink $sinks {get_property $sink slew_max}]]
        if {$worst <= $clock_slew_limit} continue
        set driver_gap [corridor_gap_at [expr {round([lindex [cell_centre [get_cells $name]] 0] * $dbu)}]]
        array unset group
        foreach sink $sinks {
            lassign [cell_centre [get_cells -of_objects $sink]] x y
            lappend group([expr {int($x / $split_pitch)}],[expr {int($y / $split_pitch)}]) $sink
        }
        set runs 0
        foreach key [lsort [array names group]] {
            set ordered [lsort -real -index 1 [lmap sink $group($key) \
                {list $sink [lindex [cell_centre [get_cells -of_objects $sink]] 0]}]]
            set count [expr {int(ceil([llength $ordered] / double($clock_cluster_size)))}]
            set size  [expr {int(ceil([llength $ordered] / double($count)))}]
            for {set first 0} {$first < [llength $ordered]} {incr first $size} {
                set run [lmap item [lrange $ordered $first [expr {$first + $size - 1}]] {lindex $item 0}]
                set xs [lmap sink $run {lindex [cell_centre [get_cells -of_objects $sink]] 0}]
                set ys [lmap sink $run {lindex [cell_centre [get_cells -of_objects $sink]] 1}]
                set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                   [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
                lassign $location run_x run_y
                if {round($run_y * $dbu) < $corridor_floor &&
                    [corridor_gap_at [expr {round($run_x * $dbu)}]] != $driver_gap} {
                    set location [list $run_x [expr {$corridor_y / double($dbu)}]]
                    incr split_lifted
                }
                insert_buffer -buffer_cell $split_buffer -load_pins $run -location $location \
                    -buffer_name clock_split_buffer -net_name clock_split_net
                incr split
                incr runs
            }
        }
        puts [format "clock balance: %s (%d registers) split into %d groups, %.1f ps of slew before" \
            $name [llength $sinks] $runs $worst]
    }
}

# The tree is legalized before it is timed for the balance. Legalized only
# at the stage's end, the tree builder's cells and the split buffers moved
# after the balance had read them, which took the bridge's command
# registers another 44 ps earlier. The balance's own buffers go in beside
# cells that are already legal, and the stage's last legalization moves
# them by a few sites at most.
corridor_legalize 7_cts_tree {*}$legal_options
estimate_parasitics -placement

# ============================================================================
# Target
# ============================================================================

# A partition's tree can not be shortened from the top, so the latest
# arrival at a partition's flops, its pin's arrival plus its own insertion
# from its slow view, is the target. The top's registers go into a window
# below it, which is about the upper half of a partition's own spread.
set top_window 25.0

set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach {partition net_name} $partition_clocks {
    set master [[$partition getMaster] getName]
    set handle [open build/$master/views/${master}_slow.lib]
    set view   [read $handle]
    close $handle
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $view -> insertion]} {
        error "$master: no max_clock_tree_path in its slow view"
    }
    set own_insertion([$partition getName]) $insertion
}

proc partition_arrival {name} {
    global own_insertion
    return [expr {[get_property [get_pins $name/core_clk] arrival_max_rise] + $own_insertion($name)}]
}

set partition_names [lmap {partition net_name} $partition_clocks {$partition getName}]
set target [tcl::mathfunc::max {*}[lmap name $partition_names {partition_arrival $name}]]

set window_low  [expr {$target - $top_window}]
set window_high $target

# How far the latest register of a list lies above the window, and the
# earliest below it
proc window_excess {sinks} {
    global window_low window_high
    set arrivals [lmap sink $sinks {get_property $sink arrival_max_rise}]
    return [list [expr {[tcl::mathfunc::max {*}$arrivals] - $window_high}] \
                 [expr {$window_low - [tcl::mathfunc::min {*}$arrivals]}]]
}

# ============================================================================
# Late branches hung higher
# ============================================================================

# A clock gate, leaf or leaf repeater whose registers come out later than
# the window is hung on an earlier node above it, and then delayed into the
# window like the rest. A deep tree below a gate that sits low in the core
# tree does that, and so does a leaf net that repair_clock_nets repeated.
# The earlier node is one of the same gated clock: a clock gate's own
# output at the highest, never a node above the gate, and the port only
# for what no gate drives. A cell with no such node stays where it is.
set step      20.0
set tolerance 5.0
set rehung    0
set kept_late 0

walk_tree $port_net

foreach name $tree_cells {
    set cell [get_cells $name]
    if {$tree_parent($name) eq ""} continue
    if {![string match ICG* [get_property $cell ref_name]] && ![is_repeater $name] &&
        ![llength $tree_sinks($name)]} continue
    set sinks [subtree_sinks $name]
    if {![llength $sinks]} continue
    set late [lindex [window_excess $sinks] 0]
    if {$late <= $step / 2} continue

    set clock_pin [clock_input $cell]
    set wanted [expr {[get_property $clock_pin arrival_max_rise] - $late - $step}]
    set family $tree_family($name)
    set source ""
    set node   $tree_parent($name)
    while {$node ne ""} {
        if {[output_gate $node] ne $family} break
        set output [clock_output [get_cells $node]]
        if {[get_property $output arrival_max_rise] <= $wanted} {
            set source [get_nets -of_objects $output]
            break
        }
        set node $tree_parent($node)
    }
    if {$source eq "" && $node eq "" && $family eq "port"} {
        set source $port_net
    }
    if {$source eq ""} {
        incr kept_late
        continue
    }
    set tree_parent($name) $node
    set terminal [sta::sta_to_db_pin $clock_pin]
    $terminal disconnect
    $terminal connect [sta::sta_to_db_net $source]
    estimate_parasitics -placement
    incr rehung
}

# ============================================================================
# Partitions to the target
# ============================================================================

# Delay buffers go in at the root of a branch, where they drive the
# branch's first buffer beside them. At the pin end they would also take
# the branch's last wire off its buffer, which made the pin earlier, not
# later. Each delay buffer takes the size that lands nearest the target,
# one that lands farther than none is taken out again, and a second pass
# catches what the others' buffers moved. remove_buffers leaves the merged
# net without parasitics, so they are estimated again after it.
set delay_buffer BUFx4_ASAP7_75t_$primary_vt
set delay_cells  [lmap size {2 3 4 5 6f} {format BUFx%s_ASAP7_75t_%s $size $primary_vt}]

foreach name $partition_names {
    set partition_added($name) 0
}
foreach name [concat $partition_names $partition_names] {
    set root_buffer [get_cells $branch_root($name)]
    while {$target - [partition_arrival $name] > $tolerance && $partition_added($name) < 24} {
        set best_error [expr {$target - [partition_arrival $name]}]
        insert_buffer -buffer_cell $delay_buffer -load_pins [list [clock_input $root_buffer]] \
            -location [cell_centre $root_buffer] -buffer_name partition_clock_buffer -net_name partition_clock_net
        set added [get_cells -of_objects \
            [get_pins -of_objects [get_nets -of_objects [clock_input $root_buffer]] -filter "direction==output"]]
        set best_cell ""
        foreach master $delay_cells {
            replace_cell $added $master
            set error [expr {abs($target - [partition_arrival $name])}]
            if {$error < $best_error} {
                set best_cell  $master
                set best_error $error
            }
        }
        if {$best_cell eq ""} {
            remove_buffers [list [get_full_name $added]]
            estimate_parasitics -placement
            break
        }
        replace_cell $added $best_cell
        incr partition_added($name)
    }
}

# ============================================================================
# Top registers into the window
# ============================================================================

# Delay buffers in front of the given clock pins while the registers below
# them are early and the latest still has room for one more buffer
proc lift_into_window {load_pins sinks location} {
    global delay_buffer step tolerance
    set added 0
    set rise  $step
    lassign [window_excess $sinks] late early
    while {$early > $step / 2 && $late + $rise <= $tolerance} {
        insert_buffer -buffer_cell $delay_buffer -load_pins $load_pins -location $location \
            -buffer_name clock_balance_buffer -net_name clock_balance_net
        incr added
        set before $early
        lassign [window_excess $sinks] late early
        set rise [expr {max($before - $early, $tolerance)}]
    }
    return $added
}

# Top down, so that a buffer serves as many registers as the latest of
# them allows; early registers of a leaf whose late ones leave no room then
# get a buffer of their own.
set lifted 0
walk_tree $port_net

foreach name $tree_cells {
    set cell  [get_cells $name]
    set sinks [subtree_sinks $name]
    if {![llength $sinks]} continue
    incr lifted [lift_into_window [list [clock_input $cell]] $sinks [cell_centre $cell]]

    set early_sinks {}
    foreach sink $tree_sinks($name) {
        if {[lindex [window_excess [list $sink]] 1] > $step / 2} {
            lappend early_sinks $sink
        }
    }
    if {[llength $early_sinks]} {
        incr lifted [lift_into_window $early_sinks $early_sinks [cell_centre $cell]]
    }
}

# ============================================================================
# Report
# ============================================================================

set top_arrivals {}
foreach name $tree_cells {
    foreach sink $tree_sinks($name) {
        lappend top_arrivals [get_property $sink arrival_max_rise]
    }
}
set top_low  [tcl::mathfunc::min {*}$top_arrivals]
set top_high [tcl::mathfunc::max {*}$top_arrivals]
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]

set handle [open $report_dir/7_cts_balance.rpt w]
puts $handle [format "%-16s %8s %8s %8s %8s" sink pin_ps own_ps flops_ps buffers]
foreach name $partition_names {
    puts $handle [format "%-16s %8.1f %8.1f %8.1f %8d" $name [get_property [get_pins $name/core_clk] arrival_max_rise] \
        $own_insertion($name) [partition_arrival $name] $partition_added($name)]
}
puts $handle [format "%-16s %8s %8s %8.1f %8d" top "" "" $top_mean $lifted]
puts $handle ""
puts $handle [format "target                 %8.1f ps" $target]
puts $handle [format "top window             %8.1f to %.1f ps" $window_low $window_high]
puts $handle [format "top registers          %8d from %.1f to %.1f ps" [llength $top_arrivals] $top_low $top_high]
puts $handle [format "registers moved        %8d" $moved]
puts $handle [format "clock cells removed    %8d" $removed]
puts $handle [format "branches hung higher   %8d" $rehung]
puts $handle [format "late, no earlier node of their gate %d" $kept_late]
puts $handle [format "clock nets split       %8d buffers" $split]
puts $handle [format "split buffers in the corridor %d" $split_lifted]
puts $handle [format "SRAM first buffers     %8d" $sram_first_buffers]
close $handle

puts [format "clock balance: target %.1f ps, top registers %.1f to %.1f ps (mean %.1f ps), %d balance buffers" \
    $target $top_low $top_high $top_mean $lifted]
