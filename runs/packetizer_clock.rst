============================
Packetizer queue clock pins
============================

1. Cause
========

The packetizer's own skew is set by its four queue SRAM clock pins. Each
pin hangs on the input net of the nearest leaf buffer, and the clock tree
stage then adds BUFx4 buffers until the pin sits 30 ps before the mean
clock arrival of the registers behind its read data. Releases 1.0.5 and
1.0.6 read 92.8 to 94.7 ps of skew at SS, with the queue 3 and queue 2
pins at 268.2 and 361.0 ps against flip-flops from 288.2 to 345.5 ps.

Two faults were found on the clock tree database of commit 7e11bd2. The
SRAM clock pin takes 25 fF, and while it still sat on the leaf's input
net it slowed that leaf and every leaf beside it, so the stage read the
read registers of queue 2 at 382.9 to 392.7 ps where the finished tree
has them near 335 ps (both with the SDC's input driver)::

    PROBE u_queue2.u_sram.u_ram neighbours min 382.919739 max 392.690765
      99.9  239.2 ^ clkbuf_leaf_67_core_clk/Y (BUFx8_ASAP7_75t_L)

Queue 2 then took seven buffers and ended 40 ps after its read
registers. The fixed lead of 30 ps also put queues 1 and 3 below the
earliest flip-flop whenever their read registers sat near the early end
of the range. The lead was kept for the read paths, but they do not need
it: the read paths of the four queues kept 471.7 to 579.4 ps of setup at
SS on that database, against 234.7 to 267.9 ps on the write paths.

2. Fix
======

A level that sets ``sram_clock_centred`` (the packetizer) gives every
SRAM its first buffer before anything is measured, reads its flip-flops'
arrival range, and buffers each SRAM clock pin to the middle of that
range, stopping at the buffer count nearest it. A pin stays earlier only
as far as a read path needs to keep ``sram_read_margin`` (47 ps, 5 % of
the period) of setup, which no queue needed. The lane sets neither, so
its stage is unchanged.

Trial A (commit 2ae949e) held the pins 10 ps inside the range and
stopped at the first count over the floor. A BUFx4 step of 20 to 25 ps
overshot that guard (queues 2 and 3 at 320.3 and 320.0 ps against
flip-flops to 323.6 ps), so trial B (commit 1174501) aims at the middle
instead.

3. Results
==========

Every figure below is ``scripts/partition_clock.tcl`` (20 ps at the clock
pin, no input driver) in the functional mode. The shift mode gave the
same arrival at every sink to 0.1 ps in each run. The baseline is the
clock tree database of the build of commit 7e11bd2; both trials start
from the scan database of that same build (``6_scan.odb``) and were run
at four threads. At the clock tree stage the parasitics are the stage's
own placement estimate. After global route they are the route stage's
estimate from the global routes, after its repair (scratch run of the
route stage without its detailed route).

The clock arrivals are given in the following table, in ps.

===================  =====  ===============  =====  =======  =======  =======  =======
Run                  Corner Flip-flops       Skew   Queue 0  Queue 1  Queue 2  Queue 3
===================  =====  ===============  =====  =======  =======  =======  =======
7e11bd2, tree        SS     285.4 to 323.6   81.8   311.8    271.0    346.2    264.4
7e11bd2, tree        FF     169.1 to 191.8   49.9   185.0    160.5    205.3    155.4
trial A, tree        SS     285.4 to 323.6   38.2   311.8    298.3    320.3    320.0
trial A, tree        FF     169.1 to 191.8   22.7   185.0    176.2    190.3    187.4
trial B, tree        SS     285.4 to 323.6   38.2   311.8    298.3    294.1    320.0
trial B, tree        FF     169.1 to 191.8   22.7   185.0    176.2    175.1    187.4
trial B, global rt.  SS     293.3 to 337.4   44.1   329.5    306.9    315.0    330.1
trial B, global rt.  FF     175.3 to 207.7   32.3   197.2    181.3    192.2    194.0
946a170, routed      SS     288.2 to 345.5   92.8   --       --       361.0    268.2
===================  =====  ===============  =====  =======  =======  =======  =======

Trial B after global route is within the budget of 260 to 370 ps and
95 ps at SS and 150 to 225 ps and 65 ps at FF. The 946a170 row is the
routed measurement behind the clock budgets in the budgets document.

Setup and hold of the same runs are given in the following table. The
baseline's global-route figures come from its own route stage.

=============================  ==========  ==========  ==========  ============
Run                            Setup SS    Hold SS     Hold FF     Hold buffers
=============================  ==========  ==========  ==========  ============
7e11bd2, tree, repaired        +26.4 ps    +9.3 ps     +6.8 ps     1,696
trial A, tree, repaired        +26.4 ps    +8.7 ps     +5.3 ps     1,645
trial B, tree, repaired        +26.4 ps    +8.7 ps     +5.3 ps     1,585
7e11bd2, global route, repair  +54.1 ps    +24.0 ps    +2.2 ps     1,760
trial B, global route, repair  +60.0 ps    +25.8 ps    +1.3 ps     1,669
=============================  ==========  ==========  ==========  ============

Trial B's global route left 13 congested cells (the baseline 3), under
the stage's limit of 50.

4. Routed
=========

The clean build of 620c5a3 (``make -j2 signoff-vcp_lane
signoff-vcp_packetizer`` from a clean clone with an empty build folder,
six threads) built the packetizer with this tree through routing, the
eco stage and the views (route stage 9,822 s, eco 1,243 s). ``make
partition-clock`` on its final databases read, in ps:

===================  =====  ===============  =====  =======  =======  =======  =======
Run                  Corner Flip-flops       Skew   Queue 0  Queue 1  Queue 2  Queue 3
===================  =====  ===============  =====  =======  =======  =======  =======
620c5a3, routed      SS     286.0 to 335.1   49.1   319.4    301.6    309.7    323.8
620c5a3, routed      FF     170.6 to 204.7   34.1   190.8    178.2    188.8    187.8
===================  =====  ===============  =====  =======  =======  =======  =======

The shift mode read the same figures in both corners. Every queue clock
pin lies inside the flip-flops' range, and the window (286.0 to
335.1 ps at SS, 170.6 to 204.7 ps at FF) is inside the budget of 260 to
370 ps and 95 ps at SS and 150 to 225 ps and 65 ps at FF. The 946a170
build behind the budget read 92.8 ps at SS. The final stage read setup
+21.3 ps and hold +23.1 ps at SS, hold +5.4 ps at FF, with 23,848 cells
and 1,690 hold buffers (4.42 % of cell area).

5. Not checked
==============

No top was built on the routed packetizer of 620c5a3, so the flat skew
of the assembly and the top eco stage's clock steps with it were not
read. The packetizer of 620c5a3 was built once; its repeatability is
open (``runs/repeatability.rst``).
