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

# From the first full synthesis: 2,638 um2 of cells with scan flops and taps
# at 54% need 4,886 um2 of free core, plus 1,405 um2 for the two banks. The
# width is set by the 481 north pins at two M5 tracks each (46.2 um plus
# margins). The height is shared with the packetizer and puts both near 54%:
# at 139.32 um the lane starts at 52.5%.
set die_width       49.032
set die_height      139.320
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

# ============================================================================
# Clock tree
# ============================================================================

# The bank SRAM clock pins go to the middle of the flip-flops' arrival
# range. At a fixed lead before their read registers bank 0 reached
# 218.6 ps against a latest flip-flop at 282.5 ps at SS, which set the
# lane's 64.0 ps of skew against its 50 ps budget. A pin goes earlier only
# for a read path that would keep less than 47 ps (5 % of the period) of
# setup.
set sram_clock_centred 1
set sram_read_margin 47
