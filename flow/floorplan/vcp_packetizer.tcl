# ============================================================================
# vcp_packetizer.tcl : queue SRAMs, keep-out strips and north pins
# ============================================================================

source flow/floorplan/pins.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_west  [expr {[$core xMin] / double($dbu)}]
set core_east  [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set die_east   [expr {[$die xMax] / double($dbu)}]

# ============================================================================
# Queue SRAMs
# ============================================================================

# Queues 0 and 1 stand on the west edge and queues 2 and 3 on the east
# edge, each pair stacked from the south corner, with their pin edges
# facing the channel between the columns. The kit's pins are on the west
# edge in R0, so the west column is mirrored.
set queues {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend queues [$inst getName]
    }
}
set queues [lsort -dictionary $queues]
if {[llength $queues] != 4} {
    error "expected four queue SRAMs, found [llength $queues]"
}

set queue_master [[ord::get_db] findMaster fakeram7_64x256]
set queue_width  [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set stack_gap    1.080
set upper_south  [expr {$core_south + $queue_height + $stack_gap}]
set east_column  [expr {$core_east - $queue_width}]

place_macro -macro_name [lindex $queues 0] -location [list $core_west $core_south] -orientation MY
place_macro -macro_name [lindex $queues 1] -location [list $core_west $upper_south] -orientation MY
place_macro -macro_name [lindex $queues 2] -location [list $east_column $core_south] -orientation R0
place_macro -macro_name [lindex $queues 3] -location [list $east_column $upper_south] -orientation R0

# ============================================================================
# Keep-out strips
# ============================================================================

# The strip beside each column's pin edges stays free of logic for the hold
# buffers of the SRAM inputs. It is soft, so repair can still place buffers
# there.
set lower_box [[$block findInst [lindex $queues 0]] getBBox]
set upper_box [[$block findInst [lindex $queues 1]] getBBox]
set east_box  [[$block findInst [lindex $queues 2]] getBBox]
set strip_south [expr {[$lower_box yMin] / double($dbu)}]
set strip_north [expr {[$upper_box yMax] / double($dbu) + $macro_row_halo}]

set west_pin_edge [expr {[$lower_box xMax] / double($dbu)}]
create_blockage -soft -region [list \
    $west_pin_edge $strip_south \
    [expr {$west_pin_edge + $macro_row_halo + $keepout_width}] $strip_north]

set east_pin_edge [expr {[$east_box xMin] / double($dbu)}]
create_blockage -soft -region [list \
    [expr {$east_pin_edge - $macro_row_halo - $keepout_width}] $strip_south \
    $east_pin_edge $strip_north]

# ============================================================================
# North pins
# ============================================================================

# Block beats of lanes 0 and 1 enter on the west part and those of lanes 2
# and 3 on the east part, in the order of the lanes' own pins, which lanes
# 2 and 3 show mirrored. The egress link and the clock sit in the middle.
set edge_margin 0.500
set group_gap   0.300

set lane_groups {}
foreach lane {0 1 2 3} {
    set names [list blk${lane}_data blk${lane}_exp]
    if {$lane == 0} {
        lappend names blk0_tile blk0_pair
    }
    lappend names blk${lane}_valid blk${lane}_credit
    set ports [port_group $names]
    if {$lane >= 2} {
        set ports [lreverse $ports]
    }
    lappend lane_groups $ports
}
lassign $lane_groups lane0_ports lane1_ports lane2_ports lane3_ports

set egress_ports [port_group {
    eg_data eg_valid eg_sop eg_eop eg_active eg_credit
}]
set middle_ports [port_group {
    core_rst_n cfg_source_id sts_packet scan_en scan_in
    core_clk
    scan_out
}]

# One pitch for the whole edge, with a gap on each side of the middle
set pin_count [expr {[llength [concat $lane0_ports $lane1_ports $lane2_ports $lane3_ports]] +
                     [llength $egress_ports] + [llength $middle_ports]}]
set pin_pitch [expr {($die_east - 2 * $edge_margin - 2 * $group_gap) / $pin_count}]

set west_start $edge_margin
set west_split [expr {$west_start + [llength $lane0_ports] * $pin_pitch}]
set west_end   [expr {$west_split + [llength $lane1_ports] * $pin_pitch}]
place_pin_row $lane0_ports north $west_start $west_split $pin_layers
place_pin_row $lane1_ports north $west_split $west_end $pin_layers

set egress_start [expr {$west_end + $group_gap}]
set egress_end   [expr {$egress_start + [llength $egress_ports] * $pin_pitch}]
set middle_end   [expr {$egress_end + [llength $middle_ports] * $pin_pitch}]
place_pin_row $egress_ports north $egress_start $egress_end $pin_layers
place_pin_row $middle_ports north $egress_end $middle_end $pin_layers

set east_start [expr {$middle_end + $group_gap}]
set east_split [expr {$east_start + [llength $lane2_ports] * $pin_pitch}]
place_pin_row $lane2_ports north $east_start $east_split $pin_layers
place_pin_row $lane3_ports north $east_split [expr {$die_east - $edge_margin}] $pin_layers
