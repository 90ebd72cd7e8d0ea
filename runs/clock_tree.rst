==========================
Partition clock trees
==========================

The clock tree stage was first run on the scan-stitched packetizer with the
tree builder's level balancing, the SRAM clock pins hung one stage above the
nearest leaf buffer, a hold margin of 12 ps and the resizer's default cap of
10% of the instances for hold buffers. Hold repair stopped::

    [INFO RSZ-0046] Found 3289 endpoints with hold violations.
        final |     117 |    2132 |            0 |    +2.2% | -29.590 | -1120.290 | u_queue2.input_data[254]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
=========

The worst hold path ran from ``blk2_data[248]`` into the queue's input
register, which the tree clocked at 439 ps against a mean register arrival
of 349 ps, so the 0 ps minimum input delay left -104 ps. The same report
showed the queue SRAM clocked at 188 ps, 251 ps ahead of the flops that
write it, because the registers around each SRAM sit below clock gates
while the SRAM hangs on the ungated tree.

Two trees were then built without repair, both without level balancing,
and compared at the slow corner:

=============================  ==========  ==========  ===============
Tree                           Setup WNS   Hold WNS    Hold violations
=============================  ==========  ==========  ===============
level balancing (first run)    3.5 ps      -104.1 ps   3,289
sink clustering 20, 40 um      -8.5 ps     -85.3 ps    1,624
no sink clustering             -60.3 ps    -71.5 ps    1,621
=============================  ==========  ==========  ===============

Fix
===

The tree is built with sink clustering and without level balancing. After
the tree, buffers are put in front of each SRAM clock pin until it sits
about 30 ps before the mean arrival of the registers behind its read data
(5 to 7 buffers a queue, 3 to 4 a lane bank). The cap on the count of hold
buffers was raised to 40% of the instances, since the target limits their
area, which the stage reports after every repair. At a 12 ps margin the
packetizer then met hold with 4,611 buffers, 11.73% of its cell area, so
the margin was set to 8 ps, which still covers the 4 to 6 ps by which a
block's hold reads worse in the flat assembly.

=====================================  ============  ============  ============
Packetizer after the tree              First run     12 ps margin  8 ps margin
=====================================  ============  ============  ============
setup WNS, slow                        stopped       4.2 ps        6.7 ps
hold WNS, slow / fast                  stopped       14.9 / --     5.5 / 0.2 ps
hold buffers                           2,132         4,611         3,760
share of cell area                     2.2%          11.73%        9.78%
=====================================  ============  ============  ============

The lane needed 1,544 hold buffers (5.28% of its cell area) at the 12 ps
margin, with setup at -5.7 ps after the tree and +0.1 ps after repair on
global-route parasitics.

Not checked here: the insertion delay and spread against the plan's 220 ps
and 50 ps, which the final reports and sign-off give.
