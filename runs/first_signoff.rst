===========================
First whole sign-off runs
===========================

Each level was taken to GDS and run through ``signoff run`` whole, with
``--record``, on layouts that hold placement, clock tree, power grid and
fill, with signal nets as global routes only (runs/detailed_route.rst).
Every miss was then listed in signoff/pending and the runs were repeated.

The verdicts of the first runs and the checks that did not pass are given
in the following table.

=================  ==============  ============================================
Level              Verdict         Checks not passed
=================  ==============  ============================================
vcp_lane           SIGNOFF FAIL    routing, lvs, parasitics, corners, slack,
                                   clocks, electrical, sdc, constrained,
                                   exceptions, power, ir
vcp_packetizer     SIGNOFF FAIL    the same twelve
vcp_top            SIGNOFF FAIL    the same twelve, crossings, drc, levels
=================  ==============  ============================================

Every timing check and power stopped on the same line, since sign-off
extracts its own parasitics from the wires::

    error run: extraction found no routed net; see .../parasitics/SS.log

Routing and LVS found every signal net open (20,425 in the lane, 25,884 in
the packetizer). DRC passed on both partitions. At the top it found 9,170
``M4.W.3`` and 6,358 ``V6.S.1-2-3`` markers in the top's grid, and the
partitions' cells differing from their GDS. Crossings at the top lists 81
fabric-to-core bits of the AHB bridge's command bus without a
``[[crossing]]`` entry.

Design, bench, coverage, mutants, gatesim on both netlists, equivalence,
RTL, structure, size, placement, grid and macros passed at every level,
and the top's goals passed (8.00 visibilities per cycle, 15.92 cycles per
packet, 62.8% egress load, 14 cycles of tile latency).

With the misses listed, the repeated runs of all three levels gave SIGNOFF
OPEN.

Not run or not judged: timing, clocks, power and IR drop on extracted
wires at any level, and flat timing of the assembly. The slack figures in
runs/runs.csv for these layouts are the flow's own, from placement
estimates.
