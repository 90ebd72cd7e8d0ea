==========================
Cochem-VCP Interface
==========================

1. Top-level ports
==================

All ports of ``vcp_top`` are listed in the following table. Timing is
given at the pins against the mean clock arrival at the registers.

=====================  ====  =====  ========  =================================
Port                   Dir   Width  Clock     Function
=====================  ====  =====  ========  =================================
``core_clk``           in    1      --        core clock, 941 ps
``core_rst_n``         in    1      async     core reset, active low
``fab_clk``            in    1      --        fabric clock, 2,000 ps
``fab_rst_n``          in    1      fab_clk   fabric reset, active low
``dump_valid``         in    1      core_clk  beat valid
``dump_ready``         out   1      core_clk  beat accepted when both high
``dump_data``          in    512    core_clk  eight visibilities (2.1)
``dump_last``          in    1      core_clk  last beat of a tile
``dump_tile``          in    4      core_clk  tile number, read at beat 0
``eg_valid``           out   1      core_clk  egress beat valid
``eg_sop``             out   1      core_clk  header beat
``eg_eop``             out   1      core_clk  trailer beat
``eg_data``            out   256    core_clk  egress beat
``eg_active``          out   1      core_clk  high while out of reset
``eg_credit``          in    1      core_clk  one beat credit per cycle high
``ahb_hsel``           in    1      fab_clk   AHB-Lite slave select
``ahb_haddr``          in    13     fab_clk   byte address
``ahb_htrans``         in    2      fab_clk   transfer type
``ahb_hwrite``         in    1      fab_clk   write
``ahb_hsize``          in    3      fab_clk   transfer size, word only
``ahb_hwdata``         in    32     fab_clk   write data
``ahb_hready``         in    1      fab_clk   bus ready
``ahb_hreadyout``      out   1      fab_clk   slave ready
``ahb_hresp``          out   1      fab_clk   1 for ERROR
``ahb_hrdata``         out   32     fab_clk   read data
``scan_en``            in    1      --        scan shift enable
``scan_in``            in    108    --        scan chain inputs
``scan_out``           out   108    --        scan chain outputs
=====================  ====  =====  ========  =================================

``dump_ready``, ``eg_valid`` and ``eg_active`` come from a register
gated only by the registered core reset, and ``eg_sop``, ``eg_eop`` and
``eg_data`` straight from registers. ``eg_sop`` and ``eg_eop`` are low in
every cycle with ``eg_active`` high and ``eg_valid`` low, and ``eg_data``
changes only in cycles with ``eg_valid`` high or ``eg_active`` low.

The AHB outputs come straight from fabric-domain registers.
``fab_rst_n`` resets ``ahb_hreadyout`` and ``ahb_hresp`` synchronously,
so they show an idle slave from the first clock edge in reset. Outside
its own data phases the slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` low. ``ahb_hrdata`` has no reset, changes only at the end
of a read that completes with OKAY or at the first ``fab_clk`` edge of a
fabric reset that cuts a read, and holds its value otherwise, also
through ERROR responses.

1.1 Scan ports
--------------

The following table gives the scan chains of every level. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``. Chains are stitched by location
after placement, hold at most 250 flip-flops, never mix clock domains,
and invert along their length, since the scan flip-flop has only an
inverting output. The chain list of each level
(``build/LEVEL/6_scan_chains.txt``) gives each chain's input, output,
length and inversion count.

====================  ======  ===============================================
Level                 Chains  Ports
====================  ======  ===============================================
``vcp_lane``          16      ``scan_in[15:0]``, ``scan_out[15:0]``
``vcp_packetizer``    24      ``scan_in[23:0]``, ``scan_out[23:0]``
``vcp_top``           108     bits [63:0] lanes 0 to 3 (16 each) and [87:64]
                              the packetizer, each with a retiming flip-flop
                              of the top before ``scan_out``, [106:88] the
                              top on ``core_clk``, [107] the top on
                              ``fab_clk``
====================  ======  ===============================================

At the top, the ``scan_out`` pin of every chain through a partition is
driven by a retiming flip-flop of the top beside the pin, so a pattern
takes one more shift cycle on those chains than the partition's own chain
length.

The two stages of the core reset synchronizer (``u_reset.u_reset_sync``)
are plain flip-flops on no chain, so a shift never loads the reset.

2. Partition ports
==================

2.1 Lane
--------

``vcp_lane`` has the parameter ``BASELINES_PER_LANE`` (16 or 32).
``core_rst_n`` of a partition is the top's registered reset, synchronous
and active low.

=====================  ====  ============  ======================================
Port                   Dir   Width         Function
=====================  ====  ============  ======================================
``core_clk``           in    1             core clock
``core_rst_n``         in    1             synchronous reset, active low
``vis_valid``          in    1             beat valid
``vis_data``           in    128           even baseline [63:0], odd [127:64]
``vis_gain``           in    32            even gain [15:0], odd [31:16]
``vis_tile``           in    TILE_BITS     tile number, read at beat 0
``vis_last``           in    1             with the last beat of a good tile
``vis_abort``          in    1             one cycle, no data: drop the tile
``vis_ready``          out   1             eight more beats can be stored
``blk_valid``          out   1             block beat valid
``blk_data``           out   256           16 channels of one baseline
``blk_exp``            out   4             the baseline's exponent
``blk_tile``           out   TILE_BITS     tile number
``blk_pair``           out   PAIR_BITS     pair index *j*
``blk_credit``         in    1             one queue slot freed
``cfg_exp_fixed``      in    1             ``CTRL.EXP_FIXED``
``cfg_exp_value``      in    4             ``CTRL.EXP_VALUE``
``sts_sat``            out   3             saturated parts this cycle, 0 to 4
``scan_en``            in    1             scan shift enable
``scan_in``            in    16            scan chain inputs
``scan_out``           out   16            scan chain outputs
=====================  ====  ============  ======================================

A beat on ``vis_valid`` is a beat of the tile being written. ``vis_last``
and ``vis_abort`` never come together, and ``vis_abort`` never comes with
``vis_valid``. An abort may come while ``vis_ready`` is low, since it
needs no space. The top issues a beat only if ``vis_ready`` was high in the
cycle before, and it reaches ``vis_valid`` two cycles after issue.

2.2 Packetizer
--------------

=====================  ====  ============  ======================================
Port                   Dir   Width         Function
=====================  ====  ============  ======================================
``core_clk``           in    1             core clock
``core_rst_n``         in    1             synchronous reset, active low
``blkK_valid``         in    1             block beat of lane K (0 to 3)
``blkK_data``          in    256           block beat data
``blkK_exp``           in    4             exponent
``blkK_credit``        out   1             one slot of queue K freed
``blk0_tile``          in    TILE_BITS     tile number, from lane 0
``blk0_pair``          in    PAIR_BITS     pair index, from lane 0
``eg_valid``           out   1             egress beat valid
``eg_sop``             out   1             header beat
``eg_eop``             out   1             trailer beat
``eg_data``            out   256           egress beat
``eg_active``          out   1             high while out of reset
``eg_credit``          in    1             one beat credit
``cfg_source_id``      in    8             ``CTRL.SOURCE_ID``
``sts_packet``         out   1             one cycle per packet sent
``scan_en``            in    1             scan shift enable
``scan_in``            in    24            scan chain inputs
``scan_out``           out   24            scan chain outputs
=====================  ====  ============  ======================================

Every lane runs the same control from the same beats, so the four lanes
send the same tiles and pairs in the same order, and the header takes the
tile and pair from lane 0.

2.3 Corridor stations
---------------------

The top places one register station per lane on ``vis_*`` (issue side)
and one on ``blk_*`` with ``blk_credit`` on the way back. ``vis_ready``
and ``sts_sat`` are registered in the lane and read by the top without a
further station.
