==================================
Release 1.0, 1.0.1 and 1.0.2 runs
==================================

This record covers the builds of releases 1.0, 1.0.1 and 1.0.2 and the
whole sign-off of their results. The block is not signed off. Release
1.0.2 is commit 5440090, built by one ``make -j2 signoff`` from a clean
checkout with an empty ``build/`` (the first part). Two builds were
made in steps on one build folder (at ab4a752, then at 4c1b961 on the
same partitions' routed databases, with the fixes that the first build's
misses called for; the last two parts of this record). Release 1.0 is
commit db3f42e, built by one ``make signoff`` from a clean checkout with
an empty ``build/`` (the fourth part); its top failed on its route.
Release 1.0.1 is commit b26b306, whose ``make signoff`` ran on that
clean build's folder and made the top's eco stage and what follows it
again (the third part). A build of 24efdc2, in steps on a copy of that
folder, follows release 1.0.1 (the second part).

Release 1.0.2: 5440090, one make signoff from a clean checkout
==============================================================

How the run was made
--------------------

A clean clone of 5440090 with an empty ``build/`` (a link to a new
folder under ``/var/cache``), then one ``make -j2 signoff`` at six
threads, started at 00:30 and ended at 06:21 (5 h 51 min); it exited with an error, as its top run failed. 5440090 adds the eco
stage's step for the top's early registers (``runs/eco.rst``) and lets
``make signoff`` run each partition's sign-off as soon as its views are
made, beside the builds still going. Every stage ran once, from
synthesis on, in this one command; every sign-off run was made with
``--record`` (``runs/signoff.csv``), and every own check ran in the same
command. Beside it ran, in its first 70 minutes, the final stage, the
target checks and a sign-off run with ``--only`` of the eco trial at
three threads, and one CI run of cb80eb4 (15 minutes).

Stage times (s) at six threads:

==================  =====  =========  ===  ============  =====  ====  ====  =====  =====  =====  ========  =====
Level               synth  floorplan  pdn  global_place  place  scan  cts   route  eco    final  abstract  views
==================  =====  =========  ===  ============  =====  ====  ====  =====  =====  =====  ========  =====
``vcp_lane``        19     13         20   65            111    32    125   3426   109    42     70        103
``vcp_packetizer``  18     15         24   85            37     37    67    9923   934    55     65        126
``vcp_top``         5      13         46   122           28     26    77    3173   1686   83     92        748
==================  =====  =========  ===  ============  =====  ====  ====  =====  =====  =====  ========  =====

The packetizer's eco stage put 24 repeaters beside their drivers and 4
at their loads on 14 nets, and 2 delay cells; its detailed route of 48
nets read 762, 38, 25, 3, 3 and 0 violations. The top's global route
left 1,176 congested cells (overflow 1,008 on M2 and 340 on M4), on
four nets from the west column to the gain strip across the lanes
(``net1667``, ``net1668``, ``net1681``, ``net1682``), and its detailed
route ended with 120 violations. The top's eco stage put a corridor
repeater on each of the four, 28 corridor pairs and 5 repeaters beside
their drivers on far slew runs, and 71 delay cells; it took 5 clock
cells a flavour faster for late registers and 10 for clock-pin slew,
and none slower: the earliest top register already read 382.7 ps
against a window from 380.0 ps. Its detailed route of 312 nets read
1,452, 119, 64 and 0 violations; its own reading after the route was
setup -4.2 ps at SS on one endpoint, hold +6.0 ps at FF, hold buffers
8.01 %; sign-off's slack check, one corner at a time, read +11.8 ps at
SS, and the difference was not traced.

Results
-------

==========================  ===============  ===============  ==================
Figure                      vcp_lane         vcp_packetizer   vcp_top
==========================  ===============  ===============  ==================
verdict                     SIGNOFF PASS     SIGNOFF OPEN     SIGNOFF FAIL
open or failed checks       none             goals            clocks; levels
setup, SS                   +9.4 ps          +25.2 ps         +11.8 ps
hold, FF                    +8.0 ps          +5.4 ps          +5.2 ps
slew misses                 0                0                0
clock-pin slew, TT          37.6 ps          44.0 ps          61.4 ps (4 pins)
port-register skew          29.5 ps          24.2 ps          38.9 ps
IR drop                     0.35 %           0.51 %           1.44 %
power                       17.74 mW         31.91 mW         116.89 mW
synthesized cells           18,148           18,631           9,113
placed cells (sign-off)     23,298           23,913           14,465
==========================  ===============  ===============  ==================

The lane passes its whole sign-off, and the packetizer is open only on
its die-area goal, which may stay listed. The top passes routing, DRC (0 violations),
LVS, electrical, slack, IR and the rest, fails on ``clocks`` and is
open on ``levels`` (the packetizer's run).

Its clocks check fails on clock-pin slew at TT: 61.4 ps against 60 on 4
of 3,846 pins, worst ``gen_visibility[2].u_station.vis_gain[23]``. Read
on the final database at slow (scratch script, not committed): the four
pins behind ``clkbuf_4_1__f_gen_visibility[2].u_station.data_clk``
(BUFx12, 9 loads) read 62.7 to 65.1 ps. That cell was of the L flavour
after the route stage (read from ``8_route.odb``), the eco stage's slew
step took it to SL, and the step does not read the pins again after a
swap: SL was its fastest flavour and not enough. Release 1.0 missed on
the same station's ``vis_gain`` pins (61.1 ps).

Own checks of ``make signoff``:

==============================  =================================================
Check                           Result
==============================  =================================================
vcp_lane-check, vcp_top-check   pass
vcp_packetizer-check            fails on the listed utilization (45.5 % against
                                54 %)
clock-report                    fails: flat skew 101.5 ps at SS in both modes
                                (70.9 ps at FF); insertion 470.7 ps; every
                                partition within its budget
hold-buffers                    pass: top 8.17 %, lane 4.67 %, packetizer
                                4.56 %, assembly 5.09 %
slvt-share                      pass: assembly 15.04 %
flat-timing                     fails: setup -28.2 ps at SS (func, 7
                                endpoints), hold -1.8 ps at SS and -1.0 ps at FF
scan-flush                      pass: 16, 24 and 108 chains, longest 202 flops,
                                chain k from scan_in[k] to scan_out[k]
four-state, four-state-routed   pass
lane16                          pass on content; latency 22 cycles, the known
                                miss against 18 (review R1)
freeze-check, views-check       pass
==============================  =================================================

Clock report excerpt (``build/targets/clock_report/func_slow.rpt``)::

    instance      flops srams     pin   slew ins_min ins_max   skew   budget    skew   first    last  verdict
    u_lane0        2994    2   165.0   15.4   217.3   281.5   64.1    210-290    65   382.3   446.4  ok
    u_lane1        2994    2   182.5   14.9   217.2   281.3   64.1    210-290    65   399.7   463.8  ok
    u_lane2        2994    2   189.0   15.4   217.5   281.7   64.1    210-290    65   406.5   470.7  ok
    u_lane3        2994    2   177.8   15.4   217.5   281.6   64.1    210-290    65   395.3   459.4  ok
    u_packetizer   4822    4   100.2   16.8   269.0   363.6   94.7    260-370    95   369.2   463.9  ok

    group         flops srams   first    last spread
    top            3757    1   382.6   467.9   85.3

    earliest sink              369.2
    insertion                  470.7   595.0  ok
    skew                       101.5   100.0  MISS

The flat skew now lies between the partitions, not at the top's own
registers: the packetizer's earliest flop (369.2 ps, its pin at
100.2 ps) against ``u_lane2``'s latest (470.7 ps, its pin at 189.0 ps).
The eco stage's clock steps move only the top's own registers, and its
early step found none before its window, so it made no change here.

The flat setup miss runs from the top's
``gen_visibility[1].u_station.vis_gain[20]`` (clock at 453.3 ps at SS,
one of the late top registers that the late step left: the top's latest
register read 468.0 ps against its target of 455.9 ps) into
``u_lane1``'s multipliers (``u_scaler.g_part[2].u_multiplier.product_sum[17]``,
capture clock 363.4 ps): -28.2 ps. The top's own run times the lanes by
their views and passes. The flat hold misses are on the lanes'
``blk_data`` into the top's ``queue_data``, as in release 1.0.1 (-1.6 ps
there).

Not run on this build: a second ``make signoff``, a fix of the three
misses above (each needs a change to the eco stage and a new top build).

Build of 24efdc2 (after release 1.0.1)
======================================

How the run was made
--------------------

A copy of release 1.0.1's build folder in a clone of 24efdc2, whose eco
stage runs its repeaters at every level with the clock tree's
non-default rules set aside for its detailed route (``runs/eco.rst``).
``make -j2 views`` at six threads kept every partition stage up to
``route`` (their inputs unchanged), made the partitions' eco, final and
view stages again and, since their views changed, the whole top from
its floorplan. The whole sign-off of each level then ran without
``--record`` (``signoff run``, lane and packetizer at four threads side
by side, the top at six), and ``make targets`` beside the top's run.
This is a build in steps on a copied folder, not a ``make signoff``; its
figures are not in ``runs/signoff.csv``. For these runs the clone's
pending list had the packetizer's slew row taken off.

Stage times (s): lane eco 98; packetizer eco 928 (its detailed route
597, 30, 10, 2, 2, 0 violations after passes 0 to 5); top floorplan 13,
pdn 49, global_place 111, place 28, scan 26, cts 74, route 2,475, eco
1,025, final 59, abstract 67, views 436.

The top's global route left 1,344 congested cells, all on four nets
from the west column to the gain strip across ``u_lane0`` and
``u_lane1`` (``net1635``, ``net1640``, ``net1651``, ``net2327``), and
its detailed route 155 violations on them, as in release 1.0. The eco
stage put a corridor repeater on each of the four, 28 corridor pairs on
far slew runs, 38 delay cells, and took 25 clock cells a flavour faster
(14 for late registers, 11 for clock-pin slew); its detailed route of
204 nets read 1,165, 93, 28 and 0 violations. Its own reading: setup
+6.8 ps (SS), hold +6.0 ps (FF), hold buffers 9.11 %.

Results
-------

==========================  ===============  ===============  ==================
Figure                      vcp_lane         vcp_packetizer   vcp_top
==========================  ===============  ===============  ==================
verdict                     SIGNOFF PASS     SIGNOFF OPEN     SIGNOFF FAIL (1)
open checks                 none             goals            levels
setup, SS                   +4.2 ps          +25.5 ps         +5.5 ps
hold, worst corner          +8.0 ps          +7.6 ps          +5.3 ps (FF)
slew misses                 0                0                0
clock-pin slew, TT          39.3 ps          46.0 ps          56.5 ps
IR drop                     0.35 %           0.59 %           1.44 %
placed cells (sign-off)     23,296           23,888           14,731
==========================  ===============  ===============  ==================

The packetizer's electrical check passes: its slew misses are gone, and
it is open only on its die-area goal, which may stay listed. The top
passes routing, DRC (0 violations), LVS, electrical, slack, IR, clocks
(port-register skew 43.2 ps against 47.05, clock-pin slew 56.5 ps at TT
against 60) and the rest, and is open on ``levels`` (the packetizer's
run).

(1) The top's run read SIGNOFF FAIL on two checks that judge the
records, not the layout: ``clocks`` failed only on its pending row,
since nothing fails under it any more ("remove the row"), and
``record`` on the wire length, 3.2837e+05 um against the 321,098 um that
the clone's ``runs/signoff.csv`` held from release 1.0 (beyond the
check's 2 %). With the row taken off and the figures recorded, the top
would read SIGNOFF OPEN on ``levels`` alone; that run was not made.

Own checks on this build (``make targets``): flat timing passes in both
modes at SS and FF (setup +4.3 ps, hold +3.0 ps at SS and +3.3 ps at
FF); the clock report fails on the flat skew, 109.0 ps at SS against
100 (83.3 ps at FF; insertion 463.7 ps), every partition within its
budget. The top's own registers spread from 354.7 to 461.5 ps at SS
(106.8 ps), so its earliest register, not a partition, sets the flat
skew; the eco stage speeds up late top registers but does not slow early
ones. Hold buffers: top 9.18 %, lane 4.67 %, packetizer 4.62 %,
assembly 5.23 %; SLVT share 14.97 % of the assembly. The scan flush and
the routed four-state test
pass on this build (``make scan-flush``, ``make four-state-routed``:
16, 24 and 108 chains, longest 202 flops).

Release 1.0.1: b26b306 on the clean build
=========================================

How the run was made
--------------------

Release 1.0's top failed on its route (next part). The eco stage was
changed at the top only (``flow/scripts/eco_buffer.tcl``, runs in
``runs/eco.rst``): a net of the route stage's violations that a
partition separates from its driver gets a repeater in the corridor,
far slew runs across a partition go by the corridor with two repeaters,
and clock cells driving a clock pin over 58 ps at slow take a faster
flavour. The clone of the clean build was moved to b26b306 with a
fast-forward pull (its working tree clean), and one command, ``make -j2
signoff``, started at 20:03 on that clone's build folder. The stage
stamps are content hashes of each stage's inputs, and no input of the
partitions' stages or of the top's stages up to ``route`` differs
between db3f42e and b26b306, so ``make`` kept those outputs of the
clean build (their stamps still carry the dates of the clean run, 11:08
to 13:34). It ran the top's ``eco``, ``final``, ``abstract`` and
``views`` stages again, every level's hand-off views, the three whole
sign-off runs with ``--record`` (lane, packetizer, then the top) and,
beside the top's run, every own check. This is therefore not a build
from an empty ``build/``: the partitions and the top up to its route are
release 1.0's clean build, and the top's later stages were made at
b26b306.

Stage times (s) at six threads: top ``eco`` 1,395, ``final`` 45,
``abstract`` 45, ``views`` 371; the partitions' ``views`` 92 (lane) and
121 (packetizer).

The top's eco stage put 6 repeaters in the corridor for the six crossing
nets, 22 corridor pairs and 2 repeaters beside their drivers for far
slew runs and 4 at their loads (25 nets), 114 delay cells at 114 hold
endpoints, and took 15 clock cells a flavour faster (8 for late
registers, 7 for clock-pin slew); its detailed route of 428 nets read
1,565, 373, 351, 2 and 0 violations after passes 0 to 4, as in the
scratch trial of the same commit. Its own reading: setup +5.6 ps (SS),
hold +7.1 ps (SS) and +6.0 ps (FF), 14,591 cells, hold buffers 8.89 %.
The final stage reads setup +7.1 ps at SS and no slew or capacitance
miss.

Sign-off of this run
--------------------

The run ended at 21:45 (about 1 h 42 min), and ``make signoff`` exited
with an error, since two own checks fail. Whole sign-off runs
(``--record``; ``runs/signoff.csv`` now holds these figures):

==========================  ===============  ===============  ==================
Figure                      vcp_lane         vcp_packetizer   vcp_top
==========================  ===============  ===============  ==================
verdict                     SIGNOFF PASS     SIGNOFF OPEN     SIGNOFF OPEN
failed checks               none             none             none
open checks                 none             electrical,      clocks, levels
                                             goals
setup, SS                   +4.2 ps          +25.4 ps         +6.1 ps
hold, worst corner          +8.0 ps          +6.9 ps          +5.7 ps (FF)
slew misses                 0                2 at SS (worst   0
                                             361.6 ps), 1 TT
clock-pin slew, TT          passes           passes           59.99 ps (60)
IR drop                     passes           passes           1.44 %
power                       17.74 mW         31.91 mW         116.79 mW
placed cells (sign-off)     23,296           23,865           14,591
==========================  ===============  ===============  ==================

The partitions' runs read the same figures as release 1.0's, as their
inputs are the same. The top passes routing, DRC (0 violations), LVS,
electrical, slack, IR and the rest. Its clocks check is open on the
port-register skew alone, on the row of ``signoff/pending``: of 1,155
port registers, ``u_block_station3.lane_credit`` stands 47.5 ps from the
mean at SS (against 47.05 ps, 5 % of the period), 55.2 ps at TT and
60.1 ps at FF, as in release 1.0. Its leaf clock buffer
``clkbuf_leaf_15_core_clk_regs`` (x 322.8 um) hangs on 137 um of clock
wire from its parent ``wire7670`` (x 186.3 um), about 104 ps at SS, and
both are of the SL flavour already. The clock-pin slew passes by 0.014
ps at TT, after the eco stage's seven swaps (release 1.0: 61.1 ps on 4
pins). The top's ``levels`` row follows from the packetizer's run.

Own checks of ``make signoff``:

============================  ===========================================================
Check                         Result
============================  ===========================================================
floorplan and scan targets    lane and top pass; packetizer fails on utilization
                              (45.5 % against 54 %), a listed miss
clock-report                  fails: flat skew 113.3 ps at SS (insertion 467.8 ps) and
                              98.9 ps at FF (312.2 ps), both modes, every partition
                              within its budget
hold-buffers                  pass: top 9.15 %, lane 4.67 %, packetizer 4.61 %,
                              assembly 5.22 %
slvt-share                    pass: assembly 14.99 % (top 2.04 %)
flat-timing                   fails: hold -1.6 ps (SS) and -0.2 ps (FF), both modes;
                              setup +3.7 ps (func, SS)
scan-flush                    pass
four-state (RTL, routed)      pass
lane16                        pass (records the known 22-cycle latency of review R1)
freeze-check                  pass
views-check                   pass: every view of the three levels read back
============================  ===========================================================

The flat hold misses are the lanes' ``blk_data`` registers into the
top's ``queue_data`` registers: ``u_lane3/blk_data[82]`` clocked at
344.6 ps and ``queue_data[82]`` at 438.6 ps (SS), -1.6 ps; at FF
``u_lane0/blk_data[86]`` into ``queue_data[854]``, -0.2 ps. The top's
own stages time these paths on the lanes' views, which leave out the
derates and read them as met. The flat skew of 113.3 ps is set by the
same late top registers against the lanes' earliest flops. Both stand in
``signoff/pending`` as rows of the own checks.

Clean build: db3f42e (release 1.0)
==================================

How the run was made
--------------------

A clone of db3f42e beside the project, with ``build/`` a link to an
empty folder, and one command, ``make -j2 signoff`` (six threads a
stage, the default; ``-j2`` lets the two partitions build side by side),
started at 11:08. It builds every stage of every level from synthesis,
the views of every level, then the three whole sign-off runs with
``--record`` (lane, packetizer, then the top) and, beside the top's run,
every own check. No file of the clone changed during the run. Trials of
the next commits ran beside it on other build folders (``runs/eco.rst``).

Stage times (s) at six threads:

==================  =====  =========  ===  ============  =====  ====  ====  =====  =====  =====  ========  =====
Level               synth  floorplan  pdn  global_place  place  scan  cts   route  eco    final  abstract  views
==================  =====  =========  ===  ============  =====  ====  ====  =====  =====  =====  ========  =====
``vcp_lane``        18     14         19   61            116    32    128   2587   119    48     62        103
``vcp_packetizer``  14     15         23   79            38     41    67    7949   168    51     62        121
``vcp_top``         6      14         47   77            24     23    53    3137   7660   61     60        468
==================  =====  =========  ===  ============  =====  ====  ====  =====  =====  =====  ========  =====

The scan stage's database is not byte-identical between runs at the same
thread count (``runs/closure.rst``), so this build differs from the
second build in detail. The partitions' final stages read:

==================  =====================  =====================  ========================
Level               setup SS, final stage  hold FF, final stage   slew misses, final stage
==================  =====================  =====================  ========================
``vcp_lane``        +4.2 ps (second +6.2)  +8.0 ps (+8.0)         0 (0)
``vcp_packetizer``  +25.4 ps (+17.2)       +6.9 ps (+8.1)         2, worst 361.6 ps (29)
==================  =====================  =====================  ========================

(The final stage reads the SDC before the SPEF, so its hold figures are
not sign-off's.)

The top did not route as the second build's did. Its global route left
1,008 congested cells (the second build's: 0), over ``u_lane0`` and
``u_lane1`` near y 95 to 101 um, and went on under the top's
``overflow_allowed`` of 2,000. The detailed route ended with 436
violations, 373 of them shorts: six signal nets (``net1587``,
``net2229``, ``net2231``, ``net2255``, ``net2259``, ``net2261``) drawn
on M6 across the two lanes' obstructions and into VSS. The eco stage put
21 repeaters on 18 nets and 116 delay cells, took the wires off 392 nets
and routed them; its detailed route left shorts on the same six nets
(434 violations), and each of its three retries, which take the wires
off those nets and route again, left more: 858, 1,282 and 1,706.
The incremental global route does not plan a net again once its wires
are taken off (``runs/eco.rst``), so each retry drew the same shorted
guides and disturbed the nets around them. The retries are switched off
after this run (``eco_max_shorts``).

The eco stage's own reading after its route: setup +5.6 ps (SS), hold
+7.0 ps (SS) and +6.0 ps (FF), 14,558 cells, hold buffers 8.92 % of the
cell area (2,111).

Sign-off of this build
----------------------

The run ended at 17:59 (about 6 h 50 min, beside the trials of
``runs/eco.rst``), and ``make signoff`` exited with an error. Whole
sign-off runs (``--record``; ``runs/signoff.csv`` now holds these
figures):

==========================  ===============  ===============  ==================
Figure                      vcp_lane         vcp_packetizer   vcp_top
==========================  ===============  ===============  ==================
verdict                     SIGNOFF PASS     SIGNOFF OPEN     SIGNOFF FAIL
failed checks               none             none             routing, DRC, LVS,
                                                              clocks
open checks                 none             electrical,      electrical, levels
                                             goals
setup, SS                   +4.2 ps          +25.4 ps         +6.0 ps
hold, worst corner          +8.0 ps          +6.9 ps          +5.7 ps
slew misses                 0                2 at SS (worst   7 at SS, TT and FF
                                             361.6 ps), 1 TT  (worst 401 ps)
power                       17.74 mW         31.91 mW         116.78 mW
==========================  ===============  ===============  ==================

The top's failures all follow from its route: LVS finds one short of VDD,
VSS, ``net1587`` and ``net2229``; the routing check 47 cut-spacing
violations on V6, 22 end-of-line keep-outs on M6 and 4 spacings on M7,
all between VDD and the six nets over ``u_lane0`` and ``u_lane1``; DRC
7 markers of ``M6.AUX.3`` (M6 may not bend) at x 62.02 um, the lanes'
edge. The clocks check misses the port-register skew by 0.3 ps at SS
(47.36 ps against 47.05, ``u_block_station3.lane_credit``) and 8.1 ps
at TT, and the clock-pin slew at TT on 4 of 3,846 pins (61.1 ps against
60). Its slew misses are the scan-out wires of the second build's row,
whose repeaters the stage still put beside the retiming flops.

Own checks of ``make signoff``:

============================  ===========================================================
Check                         Result
============================  ===========================================================
floorplan and scan targets    lane and top pass; packetizer fails on utilization
                              (45.5 % against 54 %), a listed miss
clock-report                  fails: flat skew 113.4 ps at SS (insertion 467.8 ps) and
                              99.0 ps at FF (312.2 ps), both modes, every partition
                              within its budget
hold-buffers                  pass: top 9.19 %, lane 4.67 %, packetizer 4.61 %,
                              assembly 5.22 %
slvt-share                    pass: assembly 14.96 % (top 1.77 %)
flat-timing                   fails: hold -1.6 ps (SS) and -0.2 ps (FF), both modes;
                              setup +2.4 ps (func, SS)
scan-flush                    pass: 16, 24 and 108 chains, longest 202 flops
four-state (RTL, routed)      pass
lane16                        pass (records the known 22-cycle latency of review R1)
freeze-check                  pass
views-check                   pass: every view of the three levels read back
============================  ===========================================================

The clock and flat-timing misses are not in ``signoff/pending``, which
lists the second build's misses, so they count as failures of this run.
The second build's top, from the same flow, passed its clocks, routing,
DRC and LVS and the flat timing and clock report; the difference starts
at this build's global route of the top.

Second build: 4c1b961
=====================

How the run was made
--------------------

1. A clone of the repository beside the project, with ``build/`` on the
   first build's folder. The partitions' stages up to ``route`` are those
   of the first build (3a9a8d3); no later commit changes their inputs.
2. At a074312 (``eco.tcl`` reads the routed parasitics before the SDC):
   ``make vcp_top-final`` ran the partitions' ``eco``, ``final`` and
   ``abstract`` stages again, and the partitions' whole sign-off runs
   were made with the command that ``make signoff`` uses (``signoff run
   signoff/LEVEL.toml --record``). Their runs read the final databases,
   GDS, netlists, SDC and RTL, which no later commit changes; the views,
   which 86684f3 changed, are not among their inputs.
3. The top was started at a074312 and at 86684f3 and stopped in its route
   stage each time, since the next commit changed its inputs (the
   partitions' views, then the top's grid).
4. At 05bf8ab: ``make vcp_top-final`` from the partitions' ``abstract``
   stage and the top's ``pdn`` stage to ``final``. A sign-off preview of
   the top (``--only slack,clocks,electrical,routing,lvs`` into a folder
   of its own) and ``make targets`` then found the top's late registers
   (clocks and flat skew, below).
5. At 58e12dc: ``make vcp_top-final`` ran the top's ``eco`` and ``final``
   stages again on the same routed database.
6. At 4c1b961 (the pending rows of the top rewritten from a preview of
   its timing checks): ``make signoff SIGNOFF_LEVELS=vcp_top``, that is
   the views of every level, the top's whole sign-off with ``--record``
   and, beside it, every own check.
7. At 7109ac2: ``make hold-buffers`` again, once the count took in the
   eco stage's delay cells.

Stage times (s) at six threads in this build:

==================  ===  ============  =====  ====  ====  =====  =====  =====  ========
Level               pdn  global_place  place  scan  cts   route  eco    final  abstract
==================  ===  ============  =====  ====  ====  =====  =====  =====  ========
``vcp_lane``        -    -             -      -     -     -      85     37     67
``vcp_packetizer``  -    -             -      -     -     -      160    60     64
``vcp_top``         54   83            24     23    65    1979   1371   56     53
==================  ===  ============  =====  ====  ====  =====  =====  =====  ========

What changed in the flow
------------------------

Each change answers a miss of the first build; ``runs/eco.rst`` has the
tool's lines, the trials and the figures.

- **Port reference in the eco stage.** The repair session reads the SPEF
  before the SDC, as sign-off does, so that the ports' reference
  register is chosen on routed clock nets. The first build's hold misses
  at ``scan_in[88]`` and ``scan_in[98]`` (-16.2 ps at SS) had read
  +5.5 ps in the stage.
- **Slew limit on the partitions' inputs.** The partitions' timing views
  and the hand-off models give every data input the kit's 320 ps limit.
  The top's placement and route stages now repair the wires into the
  partitions (160 buffers on 112 nets at the route stage's global route),
  and the flat setup miss of the lanes' scan inputs is gone.
- **Two cuts a layer in the top's M2-to-M7 via stacks.** The seven-cut
  stacks left no M3 track across the rails under an M7 strap. The top's
  detailed route ended with 0 violations (2 shorts of VSS before), and
  the top's IR drop stays at 1.44 %.
- **Top eco: repeaters, shorts and late clocks.** Repeaters on the pins
  that the swaps leave over their limits (19 nets), the signal nets of
  the route stage's shorts routed again, and clock cells whose registers
  are all later than the partitions' latest flop taken a flavour faster
  (60 cells: the latest top register from 496.1 ps to 447.4 ps at SS in
  the stage). The eco stage's detailed route ended with 0 violations.
- **Hold-buffer count.** ``make hold-buffers`` counts the eco stage's
  delay cells (``eco_hold<N>``) too.

Results
-------

Whole sign-off runs (``--record``, ``runs/signoff.csv``); the partitions'
runs at a074312, the top's at 4c1b961:

==========================  ===============  ===============  ==================
Figure                      vcp_lane         vcp_packetizer   vcp_top
==========================  ===============  ===============  ==================
verdict                     SIGNOFF PASS     SIGNOFF OPEN     SIGNOFF OPEN
open checks                 none             electrical,      electrical, levels
                                             goals
setup, SS                   +6.2 ps          +17.2 ps         +5.8 ps
hold, worst corner          +8.0 ps (FF)     +8.1 ps (FF)     +5.7 ps (FF)
slew misses, SS             0                6 (24 at FF)     15 (13 at TT, FF)
clock-pin slew, TT          passes           passes           55.3 ps
port-register skew, worst   30.1 ps          19.4 ps          38.5 ps
routing, DRC, LVS           pass             pass             pass
static IR drop              0.35 %           0.59 %           1.44 %
power                       17.7 mW          31.9 mW          116.9 mW
placed cells, final stage   23,294           23,819           14,208
==========================  ===============  ===============  ==================

The partitions' figures are those of the first build: their ``eco``
stage, run again with the new order of SPEF and SDC, gave the same
databases' figures (lane hold +8.0 ps at FF, setup +6.2 ps; packetizer
unchanged), and the recorded figures did not change.

Own checks of ``make signoff`` at 4c1b961:

============================  ===========================================================
Check                         Result
============================  ===========================================================
floorplan and scan targets    lane and top pass; packetizer fails on utilization
                              (45.5 % against 54 %), a listed miss
clock-report                  pass: flat insertion 464.5 ps (SS) and 283.3 ps (FF),
                              skew 94.8 ps (SS) and 67.9 ps (FF), both modes, every
                              partition within its budget; the top's registers from
                              374.2 to 447.7 ps at SS
hold-buffers                  pass: top 7.61 %, lane 4.67 %, packetizer 4.56 %,
                              assembly 5.01 %; at 7109ac2, with the eco stage's 77
                              delay cells counted, top 7.80 % and assembly 5.04 %
slvt-share                    pass: assembly 15.05 % (top 2.16 %)
flat-timing                   pass: setup +5.8 ps (func, SS), hold +1.7 ps (SS) and
                              +2.4 ps (FF), both modes
scan-flush                    pass: 16, 24 and 108 chains, chain *k* from
                              ``scan_in[k]`` to ``scan_out[k]``
four-state (RTL, routed)      pass
lane16                        pass (records the known 22-cycle latency of review R1)
freeze-check                  pass
views-check                   pass: every view of the three levels read back
============================  ===========================================================

``make signoff`` exits with an error, since the packetizer's floorplan
check fails on its listed utilization.

Open after this run
-------------------

Each stands in ``signoff/pending`` with its figure.

- **Top slew**, 15 pins at SS: the wires from the corridor's buffers to
  the west-edge scan-out retiming flops. The eco stage's repeaters on
  them stand beside the flops, since the halfway points lie over the
  partitions, where no row is, so about 110 um of wire is left before
  each (410 ps at worst). They need the upper metal layers or rows on
  their way.
- **Packetizer slew**, 6 pins at SS and 24 at FF, on nets that the
  detailed router took far round. The top's repeater step, tried on the
  packetizer, left 1,473 spacing violations after two passes of its
  detailed route (``runs/eco.rst``), so the step stays at the top.
- **Packetizer outline** (45.5 %, 13,859 um2) and the top's ``levels``
  row that follows from the packetizer's run.

First build: ab4a752
====================

The figures of this part are those of the first build, superseded by the
second.

How the run was made
--------------------

1. A clean clone of 3a9a8d3 with an empty ``build/``: ``make
   vcp_lane-abstract`` and ``make vcp_packetizer-abstract`` side by side at
   six threads each, from synthesis to the partitions' final views.
2. A clean clone of a7f2434 on the same ``build/``: ``make signoff``. It ran
   the partitions' ``eco``, ``final`` and ``abstract`` stages again
   (``eco.tcl`` had gained the top's delay-cell step), their views, and the
   top from synthesis, and stopped in the top's ``eco`` stage on DRT-1231
   (below).
3. The same clone at ab4a752: ``make vcp_top-views`` (the top's ``eco``,
   ``final``, ``abstract`` and views), and beside it the partitions' whole
   sign-off runs, made with the command that ``make signoff`` uses
   (``signoff run signoff/LEVEL.toml --record``).
4. ``make signoff SIGNOFF_LEVELS=vcp_top`` at ab4a752: the views again, the
   top's whole sign-off and, beside it, every own check of ``make
   signoff``.

Every stage stamp is a hash of its inputs' content, so every database of
the run is the one that the committed files of ab4a752 give; the commits
between 3a9a8d3 and ab4a752 change no input of the partitions' stages up
to ``route``. The whole build took about four hours on 15 cores.

Stage times (s) at six threads:

==================  =====  =========  ===  ============  =====  ====  ====  =====  =====  ========
Level               synth  floorplan  pdn  global_place  place  scan  cts   route  eco    final
==================  =====  =========  ===  ============  =====  ====  ====  =====  =====  ========
``vcp_lane``        21     14         21   60            107    27    127   2512   83     40
``vcp_packetizer``  19     16         26   80            30     38    60    7956   132    57
``vcp_top``         5      12         43   52            21     26    65    3100   2006   54
==================  =====  =========  ===  ============  =====  ====  ====  =====  =====  ========

What changed in the flow for this run
-------------------------------------

**Slew margin at the route stage.** ``repair_design`` at global route now
keeps 20 % of each slew and capacitance limit free (``route.tcl``). It
did not serve: the packetizer ended with 29 pins over 320 ps at SS after
the swaps (25 in the previous build), and the top with 28. The worst are
nets that the detailed router took far round: ``net2883`` of the
packetizer runs 132 um from its BUFx2 (``place2883``, in the pin strip)
to its one load, and was routed over 262 um of wire (469 ps);
``net3017`` 241 um; the flop output ``_06594_`` 177 um to two loads. A
net of one BUFx10 with 99 loads within 10 um reads 303 to 332 ps. These
need repeaters after the detailed route.

**Dump station clocks.** The routed top of the previous build had one
BUFx4 (``clock_split_buffer7122``) driving 95 registers of
``gen_visibility[1].u_station`` at 147.6 to 170.8 ps of clock-pin slew
at TT. ``cts_balance.tcl`` had moved far registers to the nearest leaf
of their gated clock with no bound on its load (184 moves), so one leaf
of station 1 collected them, and the long-net split then gave every
register of its 30 um square one BUFx4. A leaf now takes moved
registers only up to the cluster size (20), and the split cuts each
square into runs of at most 20 on BUFx8. In this build the clock tree
stage moved 9 registers and split 34 nets.

**Delay cells in the top's eco stage.** Where the flavour swaps leave
hold misses, ``eco_buffer.tcl`` puts delay cells in front of each
endpoint under the hold margin (the smallest HB cell that meets it and
keeps the setup guard), legalizes them with every other cell locked,
takes the wires off the nets whose pins changed and routes those again
(incremental global route, then detailed route). A trial on the routed
top of 19358a4 placed 23 cells; its detailed route ended with 0
violations, and the final stage's extraction read hold +5.0 ps at FF
(from -24.1 ps) and setup +5.3 ps at SS. In this run the detailed route
stopped on ``[ERROR DRT-1231] Pin queue_data\[225\]$_DFF_P_/SE does not
have access point``, a scan-enable pin beside a new cell on a net that
the step had not touched. The step now reads the failing pin from the
router's lines, takes the wires off its net as well and routes again
(ab4a752).

**Trial not taken.** The same repeater step for slew at every level
(a repeater halfway between the driver and each far group of loads over
the limit) was tried on the packetizer of 19358a4: 19 repeaters on 14
nets, and the first detailed-route pass read 2,105 violations after about
50 minutes at three threads. It was stopped and is not in the flow.

Results
-------

Whole sign-off runs (``--record``, ``runs/signoff.csv``) and the flow's
own final-stage figures:

==========================  ===============  ===============  ==================
Figure                      vcp_lane         vcp_packetizer   vcp_top
==========================  ===============  ===============  ==================
verdict                     SIGNOFF PASS     SIGNOFF OPEN     SIGNOFF FAIL (1)
setup, SS                   +6.2 ps          +17.2 ps         +14.8 ps
hold, worst corner          +8.0 ps (FF)     +8.1 ps (FF)     -16.2 ps (SS)
slew misses, SS             0                6 (24 at FF)     28
routing, shorts             0                0                1 (VSS)
static IR drop              0.35 %           0.59 %           1.44 %
power                       17.7 mW          31.9 mW          116.7 mW
placed cells, final stage   23,294           23,819           13,764
hold buffers                4.67 %           4.56 %           7.61 %
eco stage                   32 slower        56 slower, 8 SL  197 slower, 20 SL,
                                                              29 delay cells
==========================  ===============  ===============  ==================

(1) The top's run failed on routing and LVS (the short, not yet listed)
and on its clock check, whose only failure was the pending row
``vcp_top:clocks`` of the earlier build, which nothing failed under any
more: clock-pin slew 51.9 ps at TT, port skew 37.5 ps. DRC passed.
Its open checks were slack, electrical and levels. The pending file was
rewritten after the run.

Own checks of ``make signoff`` at ab4a752:

============================  ===========================================================
Check                         Result
============================  ===========================================================
floorplan and scan targets    lane and top pass; packetizer fails on utilization
                              (45.5 % against 54 %), a listed miss
clock-report                  pass: flat insertion 467.0 ps (SS) and 284.9 ps (FF),
                              skew 97.0 ps (SS) and 68.4 ps (FF), both modes, every
                              partition within its budget
hold-buffers                  pass: top 7.61 %, lane 4.67 %, packetizer 4.56 %
slvt-share                    pass: assembly 15.01 %
flat-timing                   fail: setup -42.0 ps (func, SS), hold -15.2 ps (SS)
scan-flush                    pass: 16, 24 and 108 chains, chain *k* from
                              ``scan_in[k]`` to ``scan_out[k]``, longest 202 flops
four-state (RTL, routed)      pass
lane16                        pass (records the known 22-cycle latency of review R1)
freeze-check                  pass
views-check                   pass: every view of the three levels read back
============================  ===========================================================

Open after this run
-------------------

Each stands in ``signoff/pending`` with its figure.

- **Top short.** The top's detailed route ended with two shorts to VSS on
  M3 near (121.8, 155.8) um after 20 iterations; the eco stage's route of
  the changed nets left one, of VSS to ``_05345_``, and with it the top's
  routing and LVS checks fail. The eco stage's router had itself ended
  with 136 violations, 130 of them spacing on clock nets whose
  non-default rule asks for double spacing, which sign-off holds to the
  LEF's spacing.
- **Top hold at the scan inputs.** ``scan_in[88]`` and ``scan_in[98]``
  reach the first flops of their chains (``queue_data[632]``,
  ``queue_data[625]``) 62 ps after the register that sets the ports'
  reference arrival; -16.2 ps at SS, -1.1 ps at FF. The flow's own
  timing read every hold path 5.5 ps or more over zero, so no stage saw
  them.
- **Slew** on the top's scan-out wires (28 pins) and on the packetizer's
  detoured nets (6 at SS, 24 at FF): repeaters after the detailed route.
- **Flat setup** -42.0 ps at SS on ``scan_in[49]`` into ``u_lane3``: the
  top's wire from the west edge and the lane's own HB4xp67 hold cell on
  its scan input (431 ps at SS behind a 185 ps slew). The top's run,
  on the lane's derate-free timing view, reads it as met.
- **Packetizer outline** and the top's ``levels`` row.
