# ============================================================================
# vcp_lane.tcl : lane banks, keep-out strips and north pins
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
# Bank SRAMs
# ============================================================================

# Both banks stand in the south corners with their pin edges facing the
# channel between them. The kit's pins are on the west edge in R0, so the
# west bank is mirrored.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 2} {
    error "expected two bank SRAMs, found [llength $banks]"
}
lassign $banks west_bank east_bank

set bank_master [[ord::get_db] findMaster fakeram_256x64]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

place_macro -macro_name $west_bank -location [list $core_west $core_south] -orientation MY
place_macro -macro_name $east_bank -location [list [expr {$core_east - $bank_width}] $core_south] -orientation R0

set west_box [[$block findInst $west_bank] getBBox]
set east_box [[$block findInst $east_bank] getBBox]

# ============================================================================
# Keep-out strips
# ============================================================================

# The strip beside each pin edge stays free of logic for the hold buffers
# of the SRAM inputs. It is soft, so repair can still place buffers there.
set strip_south [expr {[$west_box yMin] / double($dbu)}]
set strip_north [expr {[$west_box yMax] / double($dbu) + $macro_row_halo}]

set west_pin_edge [expr {[$west_box xMax] / double($dbu)}]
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

# Beat inputs sit over the lane's west part, under the top's dump slots.
# Block outputs sit at the east corner, which faces the packetizer in lanes
# 0 and 1 and, mirrored, in lanes 2 and 3. Clock, reset, settings and scan
# share the gap between them, with the clock in its middle.
set pin_pitch   0.096
set edge_margin 0.500
set group_gap   0.300

set beat_ports [port_group {
    vis_data vis_gain vis_tile vis_valid vis_last vis_abort vis_ready
}]
set middle_ports [port_group {
    core_rst_n cfg_exp_fixed cfg_exp_value sts_sat scan_en scan_in
    core_clk
    scan_out
}]
set block_ports [port_group {
    blk_data blk_exp blk_tile blk_pair blk_valid blk_credit
}]

set beat_start $edge_margin
set beat_end   [expr {$beat_start + [llength $beat_ports] * $pin_pitch}]
place_pin_row $beat_ports north $beat_start $beat_end $pin_layers

set block_end   [expr {$die_east - $edge_margin}]
set block_start [expr {$block_end - [llength $block_ports] * $pin_pitch}]
place_pin_row $block_ports north $block_start $block_end $pin_layers

place_pin_row $middle_ports north [expr {$beat_end + $group_gap}] [expr {$block_start - $group_gap}] $pin_layers
