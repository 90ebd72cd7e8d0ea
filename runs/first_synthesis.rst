====================================
First full synthesis and the sizes
====================================

Each level was synthesized flat at 941 ps against the SS Liberty (LVT, RVT
and SLVT, flops in LVT, no adder map), with ``abc -D 941``. The floorplan
stage then swapped every plain flop for its scan twin and placed the taps,
which gives the cell area that the partitions are sized by.

The results are given in the following table.

===============  ======  =====  ==========  ================  ============
Level            Cells   Flops  Clock       Synthesis area    Cells, scan
                                gates       (macros in), um2  and taps, um2
===============  ======  =====  ==========  ================  ============
vcp_lane         17,826  2,994  73          3,761             2,638
vcp_packetizer   18,647  4,822  279         8,944             3,262
vcp_top          9,113   3,758  18          2,830             1,794
===============  ======  =====  ==========  ================  ============

The lane is 29% under the planned 25,000 cells, the packetizer near its
19,000 and the top near its 10,000. SLVT is 9.8%, 5.4% and 2.7% of the
netlists' cells.

Sizes
=====

At 54% the lane needs 4,886 um2 of free core, plus 1,405 um2 for its two
banks. Its width is set by its 481 north pins, which sit on M5 alone two
tracks apart (46.2 um plus margins). Both partitions meet the corridor
along one line and share one height, which was chosen to put both near
54%. The packetizer's width then follows from 6,040 um2 of free core plus
6,224 um2 for its four queues, and also holds the two SRAM columns
(66.5 um) with their keep-out strips.

The results are given in the following table, against the plan.

===============  ==================  ==================  ============
Level            Plan                Chosen              Utilization
===============  ==================  ==================  ============
vcp_lane         55 x 157 um         49.03 x 139.32 um   52.5%
vcp_packetizer   103 x 157 um        91.91 x 139.32 um   53.6%
vcp_top          about 378 x 189 um  348.04 x 171.32 um  --
===============  ==================  ==================  ============

The top follows from the partitions: a 12 um west column, a 25 um gain
column (the 16.72 um table, 1 um to the packetizer and 7 um of halo and
keep-out strip), three 6 um channels, a 28 um corridor, 2 um margins and
1 um of snapping allowance, which is 2.03 to 1.

The floorplan check then found that the packetizer's 4,822 and the top's
3,758 scan flops needed 20 and 16 chains at 250 flops, against 16 and 12
scan ports. The RTL now has 24 and 20 chains, and the flow follows.
