======================
Top floorplan trials
======================

The first top (348.04 x 171.32 um) overflowed in 754 global-route cells
after one extra iteration, on M4 and M6 in the gain column and in the
corridor above it (runs/detailed_route.rst). The gain column then held
the 16.72 um table and a 7 um strip along its pin edge, and the corridor
was 28 um high.

Changes
=======

The gain column is 31 um wide (13 um along the table's pin edge) and the
corridor 34 um high. The packetizer, now 112.32 x 123.39 um, stands with
its north edge on the corridor. Placement runs in its timing-driven and
routability modes.

Trials
======

The top was built in a scratch copy of the flow on the lane's routed
views and the packetizer's clock-tree views, through the clock tree, and
routed globally with two and then ten congestion iterations.

The first trial left rows under the packetizer and in the whole gain
column. The placer and repair put cells there, whose only routes to the
west column crossed a partition, and a partition leaves no horizontal
layer to the top (it takes M1 to M6, and M7 runs north-south)::

    M2              691540        164295           23.76%             3 /  0 / 15466
    PROBE overflow cells 10019

With rows below the corridor only in the west column and beside the gain
table, ten iterations left 840 congested cells, all on M2 over u_lane0
and u_lane1, on a handful of nets from repair buffers in the west column to
the gain table's write logic::

    M2              707148        144297           20.41%             1 /  0 / 840

Without rows beside the table, the tree's buffers there were legalized up
to 107 um away, the top's registers were clocked up to 165 ps apart, and
hold repair stopped at -97 ps. With rows only in the upper 40 um beside
it, hold repair stopped at -32 ps. The floorplan keeps the rows beside
the whole table, and the top's detailed route is run with those 840 cells
left to it.

=====================================  ==========  ==========  =========  ===========
Trial (clock-tree stage)               Setup, SS   Hold, FF    Hold       Overflow,
                                                               buffers    10 iter.
=====================================  ==========  ==========  =========  ===========
rows in the whole gain column           +1.3 ps     -7.9 ps     8.05 %     --
rows beside the table                   -3.1 ps     -3.4 ps     7.91 %     840
no rows beside the table                -25.4 ps    -97.2 ps    7.65 %     --
rows in the upper 40 um                 -13.5 ps    -31.8 ps    8.34 %     --
=====================================  ==========  ==========  =========  ===========

Not run in these trials: detailed routing, and flat timing.

Nets across a partition below the corridor
==========================================

The corridor is the only place where a top net can run east-west, since
a partition takes M1 to M6 and the top's M7 runs north-south. Placement
and repair nevertheless join the west column and the gain strip
directly, and the scan stage drove a scan_out port of the top's own
chains from beside its last flop, so the route stage drew such nets
straight over ``u_lane0`` and ``u_lane1`` (scan_out[88] near y = 68 um in
the clean build of 7e11bd2).

Check
-----

``scripts/check_crossing.tcl`` fails on a top net with pins west and east
of a partition, both level with it and below the corridor, and names
each net. A partition's own pins count as corridor pins. It reads
``build/vcp_top/$CHECK_STAGE.odb`` (5_place by default) and fails on a
missing database. On the bad input of ``tests/cases/crossing_moved_cell.tcl``,
which moves one cell of the west column 60 um east of ``u_lane0``, it
failed as expected::

    check_crossing: build/tests/crossing_moved_cell.odb, 14241 nets, 2 cross a partition below the corridor
    FAIL _00054_ crosses u_lane0: ahb_hreadyout$_SDFFE_PN1P_/QN (6.5 113.3) to _06034_/A (123.2 113.0)

Fix
---

At the top the place stage splits every such net after its repair: a
repeater in the corridor above the driver takes every load outside the
driver's gap, and one more above each far gap takes that gap's loads.
Each net then runs straight up a column or along the corridor. A second
repair and setup round (without buffer removal) follows, and a second
pass takes any crossing it adds. The scan stage puts each scan_out
retiming flop in the corridor above its pin and the port buffer at the
pin. A port buffer of the top's own chains goes back to its pin, and a
wire from a last flop across a partition gets a repeater pair in the
corridor. Every output port carries a 320 ps transition limit in both
SDC files, which read without STA warnings.

Trials
------

Trials ran in a scratch worktree of 7e11bd2 at four threads, on early
views of the partitions written from their 6_scan databases of a build
of 7e11bd2 (estimates). The top's synthesis, floorplan, power grid and
global placement are shared. The following table gives the check and
the placed timing at SS.

=========================  ==============  ==============  ==================
Trial                      Crossing nets,  Crossing nets,  Setup WNS / TNS,
                           5_place         6_scan          6_scan
=========================  ==============  ==============  ==================
7e11bd2 as it stands       96              98              -50.2 / -157.2 ps
corridor repeaters         0               12              -14.9 / -104.1 ps
=========================  ==============  ==============  ==================

The place stage split 139 nets with 278 repeaters, and setup at 5_place
moved from -176.2 to -190.4 ps (TNS -552.0 to -932.2 ps). At 6_scan 12
crossings remain: ten nets of repeaters that the scan stage's own repair
put on scan wires, one corridor repeater that the legalizer moved below
the corridor floor in the west column (3.4, 137.0 um), and ``core_clk``
before the tree, whose gain table clock pin lies 0.2 um below the floor.

Not run: the clock tree, global route and detailed route of either
trial, so there are no overflow, congested-cell, hold or hold-buffer
figures, and the check has not been run on a 7_cts database.

Split after every repair, and the corridor kept in legalization
---------------------------------------------------------------

The split moved to ``flow/scripts/corridor.tcl``, which only the top's
stages read (the Makefile puts it in the top's place, scan, clock tree
and route stage hashes only), and it now runs at four points: after the
place stage's repair, as before; in the scan stage before its repair, on
the stitched chains, ``scan_en`` and the port wires, and again after it;
after the clock tree stage's repair and hold buffers; and after the
route stage's repair on global-route parasitics. A second change widens
the split: a net whose driver stands below the corridor is split when a
load stands in the corridor above another column, not only when a load
stands below it in another gap. On early views the scan stage's repair
had drawn the wire from a last flop in the corridor to a west-edge port
as an L bent below the corridor, and its repeaters, legalized into the
columns, crossed both lanes (-193.4 ps on ``scan_out[94]`` through three
corridor pairs added after repair).

Each of those stages now legalizes with ``corridor_legalize``: a
standard cell that stood at or above the corridor floor before the
legalizer ran and that the legalizer moved below it goes back to the
nearest free site in a corridor row, in name order. A row at one height
may be one of several segments (the first rows above the floor exist
only over the west column and beside the gain table), and a free site is
taken inside one segment only; the first version of the search let a
free interval run past its segment's end and failed
``check_placement`` with five overlaps and four cells outside rows.

On the same early views of 7e11bd2 (four threads):

==========================  ==============  ==============  ==================
Trial                       Crossing nets,  Crossing nets,  Setup WNS / TNS,
                            5_place         6_scan          6_scan
==========================  ==============  ==============  ==================
split after place only      0               12              -14.9 / -104.1 ps
split at every stage        0               0               -33.7 / -177.2 ps
==========================  ==============  ==============  ==================

The place stage split 284 nets with 423 repeaters and put back 73 cells;
the scan stage split 45 nets before its repair and none after it, and put
back 80 cells. Setup at 5_place read -203.8 ps (its worst paths run from a
lane's ``scan_out`` pin to the top's port before the scan stage puts the
retiming flop on them), and 6_scan -33.7 ps before the clock tree
stage's repair.

Clock nets before the tree
--------------------------

Before the clock tree a clock net joins its sinks directly, and the
tree stage replaces it with its buffers' nets. The check now lists such
a net at ``5_place`` and ``6_scan`` as left to the tree and does not count
it; from ``7_cts`` on, a clock net counts as any other. On the real views
below, ``u_bridge_core.command_clk`` (sinks at 5.4, 95.4 um and 120.4,
126.5 um) is listed at both stages, and the same 6_scan database read
as a 7_cts database failed the check::

    check_crossing: build/vcp_top/6_scan.odb, 11008 nets, 1 cross a partition below the corridor
    FAIL u_bridge_core.command_clk crosses u_lane0: command_write_data\[9\]$_DFF_P_/CLK (5.4 95.4) to command_address\[3\]$_DFF_P_/CLK (120.4 126.5)


Route on the partitions' routed views
-------------------------------------

The top was then built from synthesis through the route stage in a
scratch worktree at 5a638d4 (the flow of the split at every stage; the
route stage's judging of its repaired global route, 68ab980, came
after), at four threads, on the routed views (abstract, Liberty, GDS and
chains) of the partitions from the clean build of 7e11bd2. The crossing
check ran on each stage's database:

=================  ========  ==========================  ================  ================
Stage              Crossing  Split / put back            Setup WNS, SS     Hold WNS, FF
=================  ========  ==========================  ================  ================
5_place            0 (1)     283 nets / 67 cells         -196.0 ps         --
6_scan             0 (1)     38 before repair / 84       -94.7 ps          --
7_cts              0         11 after repair / 12        -5.2 ps           -17.7 ps
8_route (global)   --        --                          -33.3 ps          -21.1 ps
8_route repaired   --        3 after repair / 3          -7.5 ps           +5.8 ps
8_route            0         --                          --                --
=================  ========  ==========================  ================  ================

(1): ``u_bridge_core.command_clk`` before the tree, listed and not counted.

Both global routes of the route stage ended with no overflow: the first
(ten congestion iterations, during which the router took the
non-default rule off five of the top's partition clock-pin nets,
``partition_clock_net7804`` to ``7815``) and the incremental route after
the repair, which wrote no congestion report. Usage was 19.2 % on M2,
17.4 % on M3, 23.1 % on M4, 13.2 % on M5, 16.9 % on M6 and 0.7 % on M7.
The detailed route ended with 0 violations in 42 min 43 s (stage 3,486 s),
with 14,740 cells and 1,936 hold buffers (8.22 % of cell area) after the
repair. The earlier builds of one flow had left 0 to 1,344 congested
cells in the first global route.

The eco and final stages followed on the same worktree (eco 3,731 s,
final 88 s). The eco's crossing-net step acted on nothing::

    8_eco: 0 nets in the route stage's violations cross a partition:
    8_eco: 0 repeaters in the corridor for crossing nets, 0 pairs in the corridor and 10 beside their drivers on M6-M7, 0 at their loads, on 9 nets over their slew or capacitance limit

Its detour step moved 84 cells, all on the wires from a partition's
``scan_out`` pin to its retiming flop (11 wires, 594 to 880 um cell to
cell against 289 to 460 um by the corridor): the place stage had
buffered those wires while they still ran to the west-edge ports, bent
below the corridor, and the split had joined the buffers by corridor
pairs. Both detailed routes of the eco left 0 violations. The final
stage read setup +10.4 ps and hold +9.5 ps at SS, hold +6.0 ps at FF,
with 14,926 cells and 1,936 hold buffers (8.18 % of cell area).

With this run the top's ``overflow_allowed`` went from 2000 to 0.

Not run here: the same top on partitions of the present flow, and a
second run of it, so zero overflow is shown on one build only.

Scan outputs stripped before retiming
-------------------------------------

The detour step's 84 cells above were the place stage's buffers on
wires that the scan stage gives a new end. The scan stage now takes the
buffers between a partition's ``scan_out`` pin and the top's port
buffer off before the retiming flop takes the wire, so its own repair
buffers the wire along the corridor (faf93dd). From the same placed
database as the run above (flow of 68ab980 with that change, four
threads):

========================  ======================  ======================
Figure                    Run above (5a638d4)     Stripped (faf93dd)
========================  ======================  ======================
buffers taken off         --                      431
crossing nets, 6_scan     0                       0
crossing nets, 7_cts      0                       0
crossing nets, 8_route    0                       0
7_cts setup SS            -5.2 ps                 +29.6 ps
global-route overflow     0 and 0                 0 and 0
route stage               3,486 s, 0 violations   3,180 s, 0 violations
eco input setup SS        -46.9 ps                +11.2 ps
eco detoured cells        84                      0
eco crossing-net step     0 repeaters             0 repeaters (both passes)
eco stage                 3,731 s, 0 violations   3,742 s, 0 violations
final setup SS            +10.4 ps                +4.2 ps
final hold SS / FF        +9.5 / +6.0 ps          +7.3 / +6.0 ps
final cells               14,926                  14,754
hold buffers              8.18 %                  8.53 %
========================  ======================  ======================

The eco stage had nothing to move by the corridor, and its final setup
is lower since its first pass starts from a positive slack and stops
where the hold steps leave it.

Top on the partitions of 620c5a3
--------------------------------

The same top flow (faf93dd) was then built at six threads on the views,
GDS and chains of the partitions from the clean build of 620c5a3, whose
packetizer has the centred clock tree (``runs/packetizer_clock.rst``).
The check found no crossing net at 5_place, 6_scan, 7_cts and 8_route.
The scan stage took 429 buffers off the partitions' scan outputs. At the
clock tree stage setup read +1.0 ps and hold -6.2 ps at SS and -15.4 ps
at FF before the route stage's repair. Both global routes ended with no
overflow, and the detailed route with 0 violations (route stage
2,818 s). After the route stage's repair setup read +9.3 ps and hold
+8.2 ps at SS and +5.2 ps at FF, with 2,547 hold buffers taking
10.68 % of the top's cell area, which the stage reports as a miss of
the 10 % target (7.36 % after the clock tree stage; the global route
had read hold TNS -268.0 ps at SS and -722.4 ps at FF, against -13.7 and
-231.6 ps on the 7e11bd2 views). The cause of the larger hold repair
was not traced.

The eco stage (2,628 s) read setup -16.0 ps and hold -17.0 ps at SS at
its input. Its crossing-net step acted on nothing in both passes, its
detour step moved nothing, and both of its detailed routes left 0
violations. The final stage read setup +3.2 ps and hold +6.7 ps at SS,
hold +6.1 ps at FF, 15,267 cells, and hold buffers at 10.63 % of cell
area, which it reports as a miss; its slew and capacitance report listed
no violator. Not run on this top: sign-off, flat timing, the clock
report and the scan and four-state checks, since it is a scratch build
beside partitions of an earlier commit.
