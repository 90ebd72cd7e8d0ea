# ============================================================================
# vcp_top.tcl : top level settings
# ============================================================================

set design_top      vcp_top
set level_kind      top
set clock_period    941
set sram_masters    fakeram_256x128
set partitions      {vcp_lane vcp_packetizer}

set partition_rtl(vcp_lane)       rtl/lane/*.sv
set partition_rtl(vcp_packetizer) rtl/packetizer/*.sv

# ============================================================================
# Floorplan
# ============================================================================

# The row under the corridor, west to east: west column, u_lane0, channel,
# u_lane1, gain column (its spacing included), u_packetizer, channel,
# u_lane2, channel, u_lane3. The partitions' outlines come from their own
# settings, so the die follows them. The gain column holds the 16.72 um
# table, 1 um to the packetizer, and 13 um along its pin edge for the row
# halo, the hold-buffer strip and the turn of its wires to the corridor.
# With 7 um there and a 28 um corridor, global routing overflowed on M4 and
# M6 in the gain column and the corridor above it (runs/top_congestion.rst).
set die_margin      2.000
set west_column     12.000
set gain_column     31.000
set channel_width   6.000
set corridor_height 34.000

foreach partition $partitions {
    set settings [interp create]
    $settings eval [list source flow/$partition.tcl]
    set partition_width($partition)  [$settings eval {set die_width}]
    set partition_height($partition) [$settings eval {set die_height}]
    interp delete $settings
}

# One micron more in width covers the snapping of the core and the
# partitions to the site and track grids.
set die_width [expr {2 * $die_margin + $west_column + 4 * $partition_width(vcp_lane) +
                     $gain_column + $partition_width(vcp_packetizer) + 3 * $channel_width + 1.0}]
set die_height [expr {2 * $die_margin + $partition_height(vcp_lane) + $corridor_height}]
set core_margin $die_margin
set target_util 0.54

# The first top overflowed in the gain column and the corridor above it,
# so placement also spreads by routability
set routability_driven 1

# Scan chains keep to one clock gate's flops where they can, as in the
# packetizer; 1,328 of the first top's hold buffers sat on SI pins
set scan_clock_step_um 20

# Repair buffers placed over a partition are legalized up to its full
# height away, into the corridor or a column
set legal_displacement {150 150}

# Nets from the west column to the gain table's strip took 840 to 1,176
# congested cells on M2 over u_lane0 and u_lane1 in earlier global routes.
# The corridor split (flow/scripts/corridor.tcl) keeps every top net off
# the lanes below the corridor, and on the 7e11bd2 partitions' views both
# of the route stage's global routes ended with no overflow
# (runs/top_congestion.rst), so any overflow stops the route stage.
set overflow_allowed 0

# At the flow's 8 ps the repair at global route took the top's hold
# buffers to 10.18 % of its cell area, over the 10 % target, most of them
# on the dump input's data and scan inputs. The top's own paths read the
# same flat as alone, and the partitions' views read hold out of them
# 5.9 ps better than flat timing (runs/views.rst), which 6 ps covers.
set hold_margin 6
set scan_chains 20
set unscanned_flops {u_reset.u_reset_sync.* u_reset.reset_sync_n*}

# Until the chains are stitched, the partitions' scan outputs have no arc in
# their timing views, so the top's scan outputs fed by them are unconstrained.
set unstitched_endpoints {scan_out*}

# ============================================================================
# Routing
# ============================================================================

set signal_layers   M2-M7
set clock_layers    M4-M7
set pin_layers      {M5 M7}
set west_pin_layers {M4 M6}
