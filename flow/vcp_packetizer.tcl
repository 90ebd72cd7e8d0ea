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

# The queues stand in two columns whose pin edges face a 43.7 um channel,
# which holds most of the logic, so that no queue pin wire has to pass the
# other queues. Above the columns a 26.6 um strip takes the 1,378 north pins
# at 80 nm and turns the lanes' beats east into the channel. The core of
# 110.16 x 121.23 um starts at 45.5% of its free core, below the 54% of the
# other partitions: three floorplans at 54% overflowed or, after the clock
# tree, lost 42% of their wire length to legalization
# (runs/packetizer_floorplan.rst).
set die_width       112.320
set die_height      123.390
set core_margin     1.080
set target_util     0.54

# The keep-out strip along each queue column's pin edge is 2 um here. At
# 5 um the strips and the macro halos left the placer 4,433 um2 for
# 3,383 um2 of cells (76 %), the post-tree legalizer moved cells 3.3 um on
# average and grew the wire length by 34 %, and the hold buffers that the
# strips are kept for took only 122 um2.
set keepout_width   2.0

# At the first placement of this floorplan the channel between the queue
# columns overflowed vertically by 1,367 tracks (M3 and M5, 40 to 70 um
# from the south edge), so placement also spreads by routability there.
set routability_driven 1

# Each step of a scan chain onto another clock net costs 20 um of wire in
# the ordering, so that a chain runs through one clock gate's flops before
# the next. See runs/packetizer_floorplan.rst for the hold buffers this
# saves.
set scan_clock_step_um 20
set scan_chains     24
set unscanned_flops {}
set unstitched_endpoints {}

# ============================================================================
# Clock tree
# ============================================================================

# The queue SRAM clock pins go to the middle of the flip-flops' arrival
# range. At a fixed lead before their read registers they reached 268.2
# and 361.0 ps against flip-flops from 288.2 to 345.5 ps at SS, which set
# the partition's skew (runs/packetizer_clock.rst). A pin goes earlier only
# for a read path that would keep less than 47 ps (5 % of the period) of
# setup.
set sram_clock_centred 1
set sram_read_margin 47

# ============================================================================
# Routing
# ============================================================================

set signal_layers   M2-M6
set clock_layers    M4-M6
set pin_layers      {M3 M5}
