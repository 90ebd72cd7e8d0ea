# ============================================================================
# cts.tcl : clock tree, SRAM clock pins and post-tree repair
# ============================================================================

source flow/scripts/open.tcl
source flow/scripts/reports.tcl
open_stage 6_scan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Each clock pin's gate before the tree, compared when the stage ends
# (flow/scripts/clock_gates.tcl)
source flow/scripts/clock_gates.tcl
set clock_gate_ports  [clock_gate_ports $level]
set clock_gates_before [clock_gate_map $block $clock_gate_ports]

# The platform's clock wire estimate (51 ohm/um) is for thin layers; the
# tree is routed on M4 to M6 and costed as M5.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder gives macros a tree of their own, balanced apart from the
# flops, which clocked SRAMs far from their neighbouring registers. Their
# clock pins are taken off here and hung on the register tree below.
set sram_clocks {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        error "SRAM [$inst getName] has no clock net"
    }
    lappend sram_clocks $inst [$net getName]
    $iterm disconnect
}

# ============================================================================
# Partition clock pins off the tree
# ============================================================================

# The tree builder also balances a hardened partition as a macro, against
# the insertion delay in its timing view, which delayed the top's flops by
# nanoseconds. The partitions' clock pins are taken off here, and the top's
# tree is balanced to their flops once it is built.
set partition_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} continue
    set iterm [$inst findITerm core_clk]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        error "partition [$inst getName] has no clock net"
    }
    lappend partition_clocks $inst [$net getName]
    $iterm disconnect
}

# ============================================================================
# Clock tree
# ============================================================================

set clock_buffers [lmap drive $clock_buffer_drives {format BUFx%s_ASAP7_75t_%s $drive $primary_vt}]

clock_tree_synthesis \
    -root_buf [lindex $clock_buffers end] \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets

# ============================================================================
# SRAM clock pins on the register tree
# ============================================================================

# Each SRAM takes the input net of the nearest leaf buffer of its own clock
# net, one buffer stage ahead of the flops that this buffer drives. That
# clocks the macro about one buffer delay early, which the read paths use.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
    }
}

set handle [open $report_dir/7_cts_macro_clocks.rpt w]
foreach {sram net_name} $sram_clocks {
    set pin_box [[$sram findITerm clk] getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set suffix  _$net_name
    set nearest ""
    set best    0
    foreach leaf $leaves {
        set name [$leaf getName]
        if {[string range $name end-[expr {[string length $suffix] - 1}] end] ne $suffix} continue
        set box [$leaf getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best    $distance
        }
    }
    if {$nearest eq ""} {
        set net [$block findNet $net_name]
        set source "$net_name (no leaf buffer)"
    } else {
        set net [[$nearest findITerm A] getNet]
        set source "[$net getName] ahead of [$nearest getName]"
    }
    [$sram findITerm clk] connect $net
    puts $handle [format "%-40s %s" [$sram getName] $source]
}
close $handle

# Hold buffers crowd the packetizer's north corners, where the lanes' beats
# enter above the queue columns, past the legalizer's default reach of
# about 27 um; it may move a cell 100 um across and 50 um up or down.
set legal_options [list -max_displacement [expr {[info exists legal_displacement] ? $legal_displacement : {100 50}}]]

# ============================================================================
# SRAM clock buffers
# ============================================================================

set sram_clock_lead   30
set sram_clock_step   10
set sram_clock_buffer BUFx4_ASAP7_75t_$primary_vt
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc buffer_sram_clock {sram} {
    global sram_clock_buffer dbu
    set box [[$sram findITerm clk] getBBox]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [get_pins [$sram getName]/clk]] \
        -buffer_name sram_clock_buffer -net_name sram_clock_net \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# A level that sets sram_clock_centred gives every SRAM its first buffer
# here, before the tree is balanced: the SRAM clock pin takes 25 fF, which
# on a leaf's input net slowed that leaf and its neighbours by up to 60 ps.
if {[info exists sram_clock_centred] && $sram_clock_centred} {
    foreach {sram net_name} $sram_clocks {
        buffer_sram_clock $sram
    }
}

# ============================================================================
# Branches balanced
# ============================================================================

# The top balances its tree to the partitions' flops; a partition takes
# out the tree builder's delay buffers that overshoot its latest branch.
if {$level_kind eq "top"} {
    source flow/scripts/cts_balance.tcl
} else {
    source flow/scripts/cts_trim.tcl
}

# ============================================================================
# Post-tree repair
# ============================================================================

# The SDC is read again with the tree in place, so that clocks propagate and
# the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
estimate_parasitics -placement

# ============================================================================
# SRAM clock offset
# ============================================================================

# The flops around an SRAM sit behind clock gates, a few stages below the
# leaf that the SRAM hangs on. Buffers in front of the SRAM's clock pin
# bring it to about 30 ps before the mean of those flops.

# Flip-flop range
# A level that sets sram_clock_centred puts each SRAM clock pin in the
# middle of its flip-flops' arrival range, so that the SRAMs do not widen
# the partition's skew.
set flop_range {}
if {[info exists sram_clock_centred] && $sram_clock_centred} {
    estimate_parasitics -placement
    set flop_arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} continue
        lappend flop_arrivals [get_property $pin arrival_max_rise]
    }
    set flop_range [list [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals]]
}

set handle [open $report_dir/7_cts_macro_clocks.rpt a]
if {[llength $flop_range]} {
    puts $handle [format "flip-flops %.1f to %.1f ps" {*}$flop_range]
}
foreach {sram net_name} $sram_clocks {
    set sram_name [$sram getName]
    set clock_pin [get_pins $sram_name/clk]
    set neighbours {}
    foreach pin [get_fanout -from [get_pins $sram_name/rd_out*] -endpoints_only -flat] {
        set flop [get_cells -quiet -of_objects $pin]
        if {![llength $flop]} continue
        set flop_clock [get_pins -quiet -of_objects $flop -filter "is_register_clock==1"]
        if {[llength $flop_clock]} {
            lappend neighbours [get_property $flop_clock arrival_max_rise]
        }
    }
    if {![llength $neighbours]} {
        error "SRAM $sram_name: no register behind its read data"
    }
    set target [expr {[tcl::mathop::+ {*}$neighbours] / [llength $neighbours] - $sram_clock_lead}]
    set added  0

    # A centred pin stops at the buffer count nearest the middle of the
    # range. It stays earlier only as far as a read path needs, since each
    # ps later costs the read paths a ps of setup.
    if {[llength $flop_range]} {
        set added  1
        set middle [expr {([lindex $flop_range 0] + [lindex $flop_range 1]) / 2}]
        set slack  [get_property [find_timing_paths -from $clock_pin -path_delay max] slack]
        set target [expr {min($middle, [get_property $clock_pin arrival_max_rise] + $slack - $sram_read_margin)}]
    }
    set stop [expr {$target - $sram_clock_step}]
    while {[get_property $clock_pin arrival_max_rise] < $stop && $added < 24} {
        set before [get_property $clock_pin arrival_max_rise]
        buffer_sram_clock $sram
        incr added
        if {[llength $flop_range]} {
            set stop [expr {$target - ([get_property $clock_pin arrival_max_rise] - $before) / 2}]
        }
    }
    puts $handle [format "%-40s %2d buffers, clock %.1f ps, neighbours %.1f ps (%d flops)" $sram_name $added \
        [get_property $clock_pin arrival_max_rise] [expr {[tcl::mathop::+ {*}$neighbours] / [llength $neighbours]}] [llength $neighbours]]
}

close $handle

report_stage_timing 7_cts_unrepaired
report_clock_skew -digits 1 > $report_dir/7_cts_skew.rpt

repair_design
repair_timing -setup -setup_margin 0 -max_passes 200

# Hold is fixed with the kit's delay cells too; the synthesis list bars
# every *xp* cell, which takes them out with the weak drives.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells

global_connect
check_supply_pins

# ============================================================================
# Legal placement
# ============================================================================

# The reach of the legalizer is set above. At the top, nets that the repair took across a partition below the
# corridor are split again, and the corridor's cells stay in it
# (flow/scripts/corridor.tcl).
if {$level_kind eq "top"} {
    source flow/scripts/corridor.tcl
    corridor_step 7_cts after_repair
    corridor_legalize 7_cts {*}$legal_options
} else {
    detailed_placement {*}$legal_options
}
check_placement -verbose -report_file_name $report_dir/7_cts_check.rpt
check_macros

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_stage_timing 7_cts
report_corner_timing 7_cts
report_clock_skew -digits 1 >> $report_dir/7_cts_skew.rpt
report_hold_buffers 7_cts
report_design_area

# The tree, its balance and its repair add and move buffers only: every
# clock pin keeps the gate it had before
set clock_gate_changes [clock_gate_differences $clock_gates_before [clock_gate_map $block $clock_gate_ports]]
if {[llength $clock_gate_changes]} {
    save_stage 7_cts_failed
    error "7_cts: [llength $clock_gate_changes] clock pins changed gate, first: [lindex $clock_gate_changes 0]"
}
puts "7_cts: [dict size $clock_gates_before] clock pins keep their gates"

save_stage 7_cts
