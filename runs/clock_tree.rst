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

Delay buffers of the tree builder's latency balancer
=====================================================

Release 1.1 (the RTL with the patches of ``eco/``) gave the packetizer a
tree 20 to 40 ps later and wider than the frozen RTL's with the same tree
settings. This part traces the cause and records the trials of the mend
that ``flow/scripts/cts_trim.tcl`` now makes at each partition.

Method
------

Every figure in this part is the clock arrival at each register and SRAM
clock pin under ``core_clk``, read as ``scripts/partition_clock.tcl`` reads
it (the SDC's driver left off ``core_clk``, 20 ps of transition at the
pin), but with the parasitics estimated from the placement as the clock
tree stage does (``setRC.tcl``, ``set_wire_rc -clock -layer M5``,
``estimate_parasitics -placement``) in place of a routed SPEF. The script
that read them also listed each sink's clock path with the arrival at each
stage; it was a scratch copy and is not part of the project. The stage's
own figures (``7_cts_trim.rpt``) keep the SDC's driver on ``core_clk`` and
read 31 to 37 ps later.

The databases are the scan databases (``6_scan.odb``) of two builds made
at commit 43e290b's stage inputs, each from a clean clone at six threads:
one with the patches of ``eco/`` (the patched RTL, as in the release) and
one with ``ECO_PATCHES=`` (the frozen RTL). The lane is the patched RTL's.
Each trial ran the clock tree stage (``flow/scripts/cts.tcl``, changed as
the trial says) at four threads on a copy of the scan database.

Cause
-----

The tree builder splits the root's sinks into a tree for the clock gates
(279 on the packetizer, clustered in fours, four levels deep) and one for
the 102 ungated registers, builds a tree below each gate, and then runs its
latency balancer (``CTS-0033``). That balancer takes the mean arrival of
every gated branch, finds the latest, and inserts BUFx12 delay buffers,
sized from its own delay tables, to bring every other branch up to it,
allowing each to pass it by up to one buffer delay. On the patched
packetizer it inserted 53 (42 on the frozen RTL).

The branches behind no delay buffer set the target: the queues' prefetch
gates and queue 0's input gate, 256 to 268 registers each, whose latest
registers read 310 to 318 ps on the patched RTL and 296 to 307 ps on the
frozen RTL. The balanced branches came out past them: the ungated registers
at 347.1 ps behind ten delay buffers in series at the root (304.6 ps behind
eight on the frozen RTL), and queue 0's side gates up to 355.2 ps behind
four. So the latest register of the partition lay 37 ps past the latest
branch that the balancer balanced to, and which branches it overshot, and
by how much, changed with the netlist.

Neither placement nor legalization moved the tree builder's tree: read
straight after the builder, and after legalizing it, the patched packetizer
gave 298.2 to 351.4 ps and 298.1 to 355.2 ps, and the finished stage 298.1
to 355.7 ps; the lane 239.6 to 275.2, 239.4 to 276.1 and 239.4 to 276.1 ps.

Trials
------

The following table gives each trial's figures at SS on the finished
clock tree stage, as insertion range and skew in ps. The baseline is the
stage as built; the trials are described below it.

========  =========================  =========================  =========================
Trial     Packetizer, patched RTL    Packetizer, frozen RTL     Lane
========  =========================  =========================  =========================
baseline  298.1 to 355.7 (57.6)      285.4 to 323.6 (38.2)      239.4 to 276.1 (36.7)
1         139.0 to 335.3 (196.3)     not run                    not run
2         342.9 to 383.2 (40.3)      not run                    265.1 to 300.7 (35.6)
4         322.0 to 369.3 (47.3)      301.6 to 353.6 (52.0)      285.4 to 315.8 (30.4)
12        298.1 to 327.7 (29.6)      284.5 to 312.2 (27.7)      229.3 to 268.5 (39.2)
14        298.1 to 327.7 (29.6)      not run                    229.3 to 265.6 (36.3)
========  =========================  =========================  =========================

What each trial showed:

* Trial 1: the balancer off (``-no_insertion_delay``). The builder then
  makes one tree for gates and registers alike; the ungated registers
  read 139.0 to 254.5 ps and the gated branches 226.8 to 335.3 ps, and the
  prefetch branches came out later (326.7 to 331.1 ps mean) than behind
  the gate tree.
* Trials 2 and 3: every delay buffer out, then early branches lifted by
  timed BUFx4 buffers to the latest register. The delay buffers also serve
  as repeaters: with all of them out (trial 3, read before lifting) the
  builder's upper buffers drive their wires directly and queue 0's input
  branch reads 340.8 ps (mean), so the ceiling rose. The lifting buffers
  were placed on top of the cells they drive and moved by the stage's
  final legalization, which shifted branches by up to 50 ps after they
  were timed.
* Trial 4: late delay buffers out from the root down, then early branches
  lifted. One shared buffer took whole groups of branches with it, and the
  lifting buffers moved as in trial 2.
* Trials 6 and 7: as trial 4, with each pass's new buffers legalized
  before a second pass (trial 7 with every other cell locked while they
  were). At the stage's own reading the lane's registers still ended at
  269.5 to 353.6 ps (trial 6) and 269.4 to 353.8 ps (trial 7): at 75 %
  utilization the new buffers found free sites far from their loads.
  Trial 7 also stopped in the final legalization (``DPL-0033``, 9 cells
  off their sites) with the tree's cells locked through the repair.
* Trials 9 and 10: late delay buffers out, without lifting, root first
  (9) and nearest the registers first (10). At the stage's own reading
  trial 9 gave the packetizer 297.4 to 360.7 ps and trial 10 329.0 to
  358.6 ps, against 329.0 to 386.6 ps before; the lane went from 268.7 to
  305.5 ps to 257.7 to 299.9 ps (9) and 241.2 to 308.7 ps (10), since
  removing a delay buffer slows its driver's other branches.
* Trial 11: as trial 10, each removal undone if it took a register below
  the tree's earliest. The lane kept all its delay buffers (12 removals
  undone).
* Trial 12: as trial 10, each removal undone if it made the latest
  register later or left its own branch farther outside the window from
  the tree's earliest register to the ceiling.
* Trial 13: trial 12 with the gate tree's cluster diameter set to 40 um
  (``-macro_clustering_max_diameter``). It gave 71 gate clusters against
  70 and the same ceiling to 0.2 ps on the frozen RTL; the setting was not
  kept.
* Trial 14, the flow's form (commit 3e4d24b): trial 12, each removal also
  undone if it widened the spread of all registers. The patched
  packetizer lost 16 of its 53 delay buffers and had no removal undone,
  as in trial 12; the lane lost 2 of 16 with 9 removals undone (trial 12:
  4 lost, 7 undone).

At FF trial 14 gave the patched packetizer 177.3 to 198.0 ps (20.7 ps) and
the lane 136.9 to 160.3 ps (23.4 ps); trial 12 gave the frozen packetizer
169.1 to 190.6 ps (21.5 ps).

The stage's setup slack after its repair at SS read +11.4 ps on the
patched packetizer in trial 14 (+7.1 ps as built) with 1,491 hold buffers
(1,808), and -10.9 ps on the lane (-2.0 ps as built; TNS -34.5 ps against
-5.1 ps) with 1,657 hold buffers (1,620).

Not done here: the trials were not routed. The routed figures are those of
the build recorded in ``runs/release.rst``. The top's tree is balanced to
its partitions by ``flow/scripts/cts_balance.tcl``, which reads every
branch against a window below the partitions' latest arrival, hangs a late
one higher and lifts an early one; the builder's delay buffers stay in
its tree and no trim runs there.
