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

set die_width       103.080
set die_height      157.140
set core_margin     1.080
set target_util     0.54
set scan_chains     16
set unscanned_flops {}
set unstitched_endpoints {}

# ============================================================================
# Routing
# ============================================================================

set signal_layers   M2-M6
set clock_layers    M4-M6
set pin_layers      {M3 M5}
