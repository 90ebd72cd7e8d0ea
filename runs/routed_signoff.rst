===========================
Routed sign-off, all levels
===========================

Every level was routed in detail in this milestone and run through its
whole ``signoff run`` (both modes, SS, TT and FF) with ``--record``
(runs/signoff.csv).

Builds
======

The lane and the packetizer were built by ``make`` from the committed
flow, on six threads. The packetizer's detailed route took 7,906 s for
the route stage::

    [INFO DRT-0199]   Number of violations = 16619.
    [INFO DRT-0199]   Number of violations = 3433.
    [INFO DRT-0199]   Number of violations = 2706.
    [INFO DRT-0199]   Number of violations = 136.
    [INFO DRT-0199]   Number of violations = 0.

Since the packetizer's route ran past the time left for the top, the top
was built from floorplan to detailed route in a scratch copy of the same
committed scripts (route.tcl with the overflow limit that the top now
sets), on the lane's first routed views and on views of the packetizer
written from its clock-tree database, and its final stage (GDS merge,
extraction) was then run in the build folder on the partitions' final GDS.
Global routing left 1,176 congested cells on M2 over u_lane0 and u_lane1
(runs/top_congestion.rst); the detailed route ended with none::

    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Results
=======

==================  ==========  ==========  =========  ==========  =========  ===============
Level               Verdict     Setup, SS   Hold, FF   IR drop     Power      Routing, DRC
==================  ==========  ==========  =========  ==========  =========  ===============
``vcp_lane``        PASS        +3.7 ps     +5.7 ps    0.35 % (1)  17.7 mW    0, 0
``vcp_packetizer``  FAIL        +24.3 ps    -6.5 ps    0.59 % (1)  31.9 mW    0, 0
``vcp_top``         FAIL        +10.3 ps    -23.3 ps   2.55 % (2)  see below  0, see below
==================  ==========  ==========  =========  ==========  =========  ===============

The packetizer's misses are hold at FF on 13 SRAM write-data pins
(-6.5 ps, -45.5 ps in all) and slew over 320 ps on 74 pins at SS, both on
nets that the detailed route lengthened after the repair at global route.
The top's misses are hold on 213 endpoints at FF (-23.3 ps, corridor
stations of the dump data), slew on 104 pins (the long wires from the
partitions' scan outputs to the retiming flops), clock-pin slew of 134 ps
at TT on 68 fabric-domain registers, IR drop of 2.19 % on VDD and 2.55 %
on VSS at the packetizer, one short of ``gain_data[66]`` into the
packetizer's obstruction, and the LEF comparison of both partitions,
since the top was built on earlier views. The project's own target scripts
on this assembly: flat skew 104.2 ps at SS against 100 (insertion
473.4 ps), hold buffers 9.15 % of the top's cell area, SLVT 14.96 % of the
assembly's cells.

An ECO stage was tried twice on the routed databases (extraction in the
session, repair_design and hold repair, incremental global route,
detailed route, fill). The first added 86 cells in the packetizer and 505
at the top, and its detailed route stopped at the top on broken
connectivity of the touched nets. The second destroyed the wires of every
net with a new, moved or resized cell (1,152 nets in the packetizer) and
still read 623,205 violations at 30 % of its first pass. The likely cause
is the in-session extraction, which drops the router's patches (the final
stage writes its database before extracting for that reason), so the
stage must read the final stage's SPEF instead. Neither attempt is part of
the flow, and no level has had an ECO.

Not run: the scan flush and the four-state test on these netlists (both
ran earlier in the milestone on the stitched netlists before the clock
tree), the hand-off views of the top (``make views``), and a ``make`` of
the top from the committed scripts.
