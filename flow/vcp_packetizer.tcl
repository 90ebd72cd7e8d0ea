# ============================================================================
# vcp_packetizer.tcl : packetizer partition settings
# ============================================================================

set design_top      vcp_packetizer
set level_kind      partition
set clock_period    941
set partitions      {}
set sram_masters    fakeram7_64x256

# ============================================================================
# Floorplan
# ============================================================================

# From the first full synthesis: 3,262 um2 of cells with scan flops and taps
# at 54% need 6,040 um2 of free core, plus 6,224 um2 for the four queues.
# At the lanes' height of 139.32 um that gives 89.7 um of core width (53.6%),
# which also holds the two SRAM columns (66.5 um) with their keep-out strips
# and 1,378 north pins at 65 nm over M3 and M5.
set die_width       91.908
set die_height      139.320
set core_margin     1.080
set target_util     0.54
set scan_chains     24
set unscanned_flops {}
set unstitched_endpoints {}

# ============================================================================
# Routing
# ============================================================================

set signal_layers   M2-M6
set clock_layers    M4-M6
set pin_layers      {M3 M5}
