# ============================================================================
# vcp_lane.tcl : lane partition settings
# ============================================================================

set design_top      vcp_lane
set level_kind      partition
set clock_period    941
set partitions      {}
set sram_masters    fakeram_256x64

# ============================================================================
# Floorplan
# ============================================================================

set die_width       55.080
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

# Lanes 2 and 3 are this abstract mirrored. M3 and M5 tracks (offsets 9 and
# 12 nm, pitches 36 and 48 nm) can not both stay on the top's grid in R0 and
# MY, so the lane's pins use M5 alone, two tracks apart.
set pin_layers      M5
