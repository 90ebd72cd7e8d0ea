=======================
Post-route ECO stage
=======================

The routed packetizer and top missed hold at FF and slew at SS by small
amounts that the detailed route had made after the repair at global
route. Two earlier ECO attempts (runs/routed_signoff.rst) broke the
routing. This record covers the next two designs of the stage. The
second is now the flow's ``eco`` stage between ``route`` and ``final``
at every level.

Why the first two attempts broke
================================

Both attempts extracted the routed layout inside the same session that
then repaired and rerouted. OpenROAD's extraction drops the router's
patch wires from the database it works on (``final.tcl`` writes its
database before it extracts for that reason). The first attempt also
kept the old wires of nets whose pins had moved, so the router stopped
on broken connectivity. The second destroyed those wires but still
started from the extracted database, and read 623,205 violations at
30 % of its first pass.

Third design: buffers and an incremental detailed route
=======================================================

Extraction moved to a session of its own, which saves nothing. The
repair session read that SPEF for each corner, ran ``repair_design`` and
``repair_timing`` for setup and hold, legalized only new and resized
cells with every other cell locked, took the wires off the nets of those
cells and of the cells abutting them in their row, routed them globally
and saved the database for a route session.

==================  =================  ==================================
Level               Repair             Detailed route
==================  =================  ==================================
``vcp_packetizer``  30 slew buffers,   first trial (no neighbour nets):
                    56 hold buffers,   2,619, 1,535 and 1,512 violations
                    169 nets rerouted  after passes 0 to 2, about 20
                                       minutes a pass at 13 GB, stopped
``vcp_packetizer``  125 cells, 229     5,109 violations after pass 0,
                    nets and 344       stopped
                    beside them
``vcp_lane``        26 hold buffers,   951 and 506 violations after
                    52 nets and 123    passes 0 and 1, then in pass 2
                    beside them        ``[ERROR DRT-1231] Pin
                                       u_peak.g_entry\[4\].stored\[7\]$_DFF_P_/D
                                       does not have access point``; run
                                       again with that net's wires off,
                                       it stopped in pass 2 on
                                       ``u_tail.entry\[279\]$_DFF_P_/D``
==================  =================  ==================================

Neither failing pin was on a touched net or beside a new cell. In both
lane runs the error came in the second repair pass, which rips up every
net in a worker and so needs an access point for every pin in it. At
about 20 minutes a pass for the lane and 40 for the packetizer before
the pass that fails, a route retried once per failing pin could not
finish in the time a build has, so the design was set aside.

Fourth design: threshold-voltage swaps
======================================

The kit's three flavours of each cell (R, L and SL) share one layout
apart from the implant layers, so a cell can change flavour on the
routed database with no move and no new wire. The stage now runs two
sessions:

=======  ==================================================================
Step     Work
=======  ==================================================================
extract  reads ``8_route.odb``, extracts it and writes
         ``8_eco_input.spef``; the session saves nothing
repair   reads ``8_route.odb`` and that SPEF for each corner; each driver
         of a pin over its slew or capacitance limit takes SL; then, in
         up to four rounds, each path under the setup margin (2 ps, SS)
         gets one cell a flavour faster and each path under the hold
         margin (the flow's 8 ps, FF) one cell a flavour slower, where
         the other check through that cell keeps 10 ps over its margin;
         clock cells keep their flavour; writes ``8_eco.odb``
=======  ==================================================================

The timer drops the parasitics of a swapped cell's nets and falls back
on wire-load models, which in the first trial took setup to -1,021 ps.
The SPEF is therefore read again after every round of swaps, and a swap
that leaves the other check under its margin is undone.

The flow's extraction reads the same figures as sign-off's own on the
packetizer (hold -6.5 ps at FF and setup +24.3 ps at SS both ways), and
4.6 ps better setup on the lane (+8.3 against +3.7 ps).

Results
=======

Trial runs of the repair step on the routed databases of 946a170
(``8_eco_input`` is the extraction, ``8_eco`` the result, both read by
the flow):

==================  ================  ===========  ===========  ==========
Level               Figure            8_eco_input  8_eco        Cells
==================  ================  ===========  ===========  ==========
``vcp_packetizer``  hold, FF          -6.5 ps      +6.6 ps      86 slower
``vcp_packetizer``  setup, SS         +24.3 ps     +24.3 ps
``vcp_packetizer``  slew/cap misses   29 nets (1)  25 pins      27 to SL
``vcp_lane``        hold, FF          +5.3 ps      +8.0 ps      26 slower
``vcp_lane``        setup, SS         +8.3 ps      +8.3 ps
==================  ================  ===========  ===========  ==========

(1) as ``repair_design`` counted them in the third design; the repair
step counts pins, and did not count them before its swaps.

What the swaps can not do: the packetizer's worst slews (534 ps against
320 at ``_22961_/A``) need a buffer, and the top's hold misses of 20 ps
and more need delay that no flavour of a two-cell path gives. Both need
the buffered design above and a detailed route that keeps pin access,
which is open.

Fifth design: routed parasitics first, repeaters and shorts at the top
=======================================================================

Three faults of the release build of ab4a752 (``runs/release.rst``)
were traced to the stage and the views it reads:

- **Port reference.** The repair session read the SDC before the SPEF.
  The SDC's port budgets count from the register nearest the mean clock
  arrival (``at_mean_arrival``), which was then chosen on clock nets
  without wire delay. Sign-off reads the SPEF first. On the routed top of
  ab4a752, ``scan_in[88]`` to ``queue_data[632]`` read hold +5.5 ps in the
  stage and -16.2 ps at sign-off; with the SPEF read first the stage
  reads -17.0 ps (SS) and -0.8 ps (FF), as sign-off does. The session
  now reads the SPEF, then the SDC, then the SPEF again (the SDC's
  ``set_load``).
- **Partition inputs.** The partitions' timing views had no slew limit on
  their inputs, so no stage of the top repaired the wires into them: 54
  partition inputs read over 320 ps at SS on that top (``u_lane2/scan_in[15]``
  609 ps from a BUFx3), and the lanes' HB4xp67 delay cells at their scan
  inputs slowed to 431 ps, which the views' scalar setup checks do not
  show (flat setup -42.0 ps). ``abstract.tcl`` now gives every data input
  of a view the kit's 320 ps limit, and the hand-off models get the same
  (``flow/scripts/liberty_input_slew.tcl``).
- **Shorts under the M7 straps.** The top's M2-to-M7 via stacks had seven
  cuts a layer and a 0.5 um pad on M3 to M6 at every rail crossing, so a
  cell under an M7 strap had no M3 track across its rails. The route
  stage left two shorts of VSS on M3 at x 121.7 to 122.0 um, one of which
  reached sign-off (``_05345_``). The stacks now take two cuts a layer
  (``flow/pdn/top.tcl``), as the partitions' stacks under their 120 nm M5
  straps do.

The top's ``eco_buffer.tcl`` also gained a repeater step for pins over
their slew or capacitance limit after the SL swaps (a repeater halfway
between the driver and each group of far loads, groups of at most 20),
unroutes the signal nets in the route stage's shorts, and routes again
while the router leaves shorts on at most 40 signal nets (three times at
most).

Trials on the routed top of ab4a752 (old grid and views), six threads:

===========================  ===================================  ==========================================
Trial                        Changes                              Detailed route of the changed nets
===========================  ===================================  ==========================================
repeaters also on partition  162 repeaters on 159 nets (28 slew   6,101 violations after pass 0, then held
inputs over 80 ps            pins, 148 partition inputs),         at 1,247 (845 shorts on M2 to M6); stopped
                             31 delay cells, 411 nets
slew pins only               14 repeaters, 31 delay cells,        one DRT-1231 retry (``queue_data[225]/SE``),
                             118 nets                             then held at 192 (54 shorts on M2 to M4,
                                                                  among them ``_05345_`` and ``net2107``);
                                                                  the 26 shorted nets routed again: 191;
                                                                  stopped
===========================  ===================================  ==========================================

The first trial's partition-input step was dropped; the second showed
that routing the shorted nets again does not clear the shorts under the
seven-cut stacks, which led to the grid change above.

Run on the top of 4cf3449 (release build, ``runs/release.rst``): the
route stage's detailed route ended with 0 violations. The eco stage took
22 drivers to SL and 261 cells a flavour slower, put 19 repeaters on 19
nets and 89 delay cells at 89 endpoints under the 6 ps margin, took the
wires off 300 nets, and its detailed route ended with 0 violations after
about 20 minutes, with no DRT-1231 stop. The stage's own figures: setup
+6.0 ps (SS), hold +11.3 ps (SS) and +6.0 ps (FF).

Late clocks of the top: the preview of the top of 4cf3449 (sign-off
``--only`` and ``make targets``) found station 1's registers, the gain
table's words and ``response_data`` at up to 496.8 ps at SS against the
partitions' latest flop at 464.5 ps. The flat skew read 127.1 ps, the
port-register skew 76.9 ps at ``gen_visibility[1].u_station.vis_gain[14]``,
and the flat setup -40.3 ps from those registers into ``u_lane1``. The
clock tree stage had put them into its window on estimated wires (416.9
to 466.9 ps); routed, the top's registers spread from 374.2 to 496.8 ps.
At 58e12dc the stage takes each clock cell whose registers all come out
later than the partitions' latest flop, and that drives no partition, a
flavour faster (the flavours share one layout, so no wire moves), and
runs the swap rounds again. On the same routed top it moved 60 clock
cells in one round (latest top register 496.1 to 447.4 ps in the stage),
no setup swap was needed after it, and it put 77 delay cells at 77
endpoints (89 before) and 19 repeaters, took the wires off 264 nets and
routed them with 0 violations. Sign-off at 4c1b961: clocks pass (port
skew 38.5 ps, clock-pin slew 55.3 ps at TT), slack passes (setup +5.8 ps,
hold +5.7 ps), flat skew 94.8 ps and flat timing passes
(``runs/release.rst``).

Not reached: the halfway points of the scan-out nets lie over the
partitions, where no row is, and the legalizer put those repeaters beside
the retiming flops at the west edge (x 11.5 um). The 110 um of wire from
the corridor's BUFx16f to each of them still reads up to 410 ps at SS
(15 pins over 320 ps in the final stage). They need their wires on the
upper layers or rows on their way.

Packetizer trial (the same step at every level, on the routed packetizer
of this build): 7 repeaters on 5 nets and 3 delay cells, 19 nets
rerouted. The detailed route read 1,662 violations after pass 0 and
1,473 after pass 1 (572 spacing on M1 and 897 on M2), about 22 minutes a
pass, and was stopped; the step stays at the top only. The cause of the
spacing violations was not traced.

Upper-layer repeaters (after release 1.0)
=========================================

The release top's 15 slew misses are the first parts of the scan-out
wires from the corridor's buffers to the west-edge retiming flops. Read
on the routed top of 58e12dc (the release build's ``9_final.def``):
``net9636`` runs from ``wire9637`` (BUFx16f) at x 122.7 um, y 50.8 um
down the gap east of ``u_lane1`` to the die's south margin, west along
it on M2 at y 1.67 um from x 118.5 to 12.3 um, and up the west column to
``eco_slew9890`` at x 11.5 um: about 200 um of M2 and M3, which the
kit's RC set gives 46.2 and 36.3 ohm/um (M4 20.3, M5 19.3, M6 11.9, M7
12.5). No top route crosses a partition east-west, since the partitions
take M1 to M6 and M7 runs north-south, so the margin and the corridor are
the only ways west; the global route had taken M2 in the margin.

Probes on the release top's eco database (``8_eco.odb``, three threads,
each in a session of its own; the probe scripts were not committed):

===================================  ==================================  =====================================
Probe                                Detailed route                      Slew of the 14 nets' loads, SS
===================================  ==================================  =====================================
wires taken off the 14 nets, global  the incremental global route        unchanged, worst 410.4 ps: the same
route on M4 to M7                    planned none of them ("Routed       M2 path was drawn again from the old
                                     nets: 0"), only new and changed     guides
                                     nets
a BUFx4 repeater beside each         971, 153, 153, 0 violations after   230 to 395 ps, 3 over 320 ps: the
driver, its new net planned on M4    passes 0 to 3                       runs went to M4 and M5 (about 210 um,
to M7                                                                    4.2 kohm and 51 fF at worst)
a BUFx8 repeater beside each         535, 152, 151, 0                    205 to 363 ps, 1 over: 9 of the 14
driver, its new net planned on M6                                        runs kept M6 and M7; the router took
and M7                                                                   5 off their guides onto M2 to M4
===================================  ==================================  =====================================

The eco stage now does the last: a group of loads farther than twice the
group size from its driver gets a BUFx8 (SL) beside the driver, and the
incremental global route of those repeaters runs first, on the two
highest signal layers only (M6 and M7 at the top); the near repeaters,
the delay cells and the shorts follow in a second incremental global
route on every signal layer. Pins within a tenth of the 320 ps limit
count too, since ``wire9580/A`` passed the stage's check and read
331.9 ps in the final stage after its neighbours were routed again.
Output ports within that margin are left alone (repeaters go before cell
pins only).

Trials of the eco stage on the release top's routed database
(``8_route.odb`` of the release build, ``make vcp_top-final`` at six
threads, the final stage's extraction):

================================  ===========================  ================================
Eco stage                         Detailed route               Slew misses, final stage
================================  ===========================  ================================
release (repeaters halfway)       0 violations                 15 pins, worst 410.4 ps
BUFx4 beside the driver, M4-M7    0 violations, 1,407 s        13 pins on 7 nets, worst 352.1 ps
BUFx8 beside the driver, M6-M7    0 violations, 1,596 s        1 pin, ``wire9580/A`` 331.9 ps
                                                               (not over the limit in the stage)
the same, with the 10 % margin    0 violations, 1,369 s        1 pin, ``place2366/A`` 325.0 ps
(the committed stage)                                          (-5.0 ps)
================================  ===========================  ================================

With the margin the stage put 34 repeaters beside their drivers (19
before), left 16 output ports within the margin alone, and gave setup
+5.9 ps (SS) and hold +11.3 ps (SS) and +6.0 ps (FF) in its own reading,
as before. The one pin left, ``place2366/A``, is a BUFx3 (L) two hundred
microns from its BUFx3 driver ``place2367`` in the corridor; it was under
the margin when the stage read it and was not repaired, so its wire was
most likely lengthened by the stage's own detailed route, which rips up
other nets around its repairs. A swap of the drivers within the margin
to SL, a wider margin, or a second extraction and repair after the
route would reach it; none was tried.

The whole sign-off of that trial's top (``signoff run
signoff/vcp_top.toml``, without ``--record``, on the second build's
partitions) read SIGNOFF OPEN with 28 checks passed: electrical open on
that one pin at SS (``place2366/A`` 0.325 ns against 0.32; TT and FF
pass, where the release top had 13 pins each), and levels (the
packetizer's run); setup +5.8 ps, hold +5.2 ps, clocks, routing, DRC,
LVS, IR and the rest pass. This trial is not the release: release 1.0
was built before the change (``runs/release.rst``).

Packetizer: the same stage on the release packetizer (6 repeaters
beside their drivers on M5 and M6, 1 at its loads, 3 delay cells)
read 1,594 and 1,478 violations after passes 0 and 1 of its detailed
route (about 22 minutes a pass), 572 metal spacing on M1 and 897 on M2
among them in both, and was stopped. A detailed route of the release
packetizer's routed database with no change at all (``8_route.odb``,
fillers removed, the level's routing layers, one pass) read the same
1,471 violations: 572 metal spacing on M1, 897 on M2 and 2 on M3. They
are in the routed packetizer as the router reads it back in a new
session, not in the repair, and the router does not clear them in the
passes seen; the route stage's own detailed route had ended with 0, and
sign-off's DRC passes on the same layout. The marker report of that
probe was not written, since the run was stopped in its second pass; a
later probe wrote it (next section).

The final stage still reads the SDC before the SPEF for its corner
report, so its hold figure differs from the eco stage's and sign-off's:
-0.4 ps at FF on the top of 4cf3449, where a session that reads the SPEF
first reads +5.7 ps. It changes no database; it was left for the next
change of ``final.tcl``, which rebuilds every level's views.


Nets across the partitions, corridor pairs and clock-pin slew (after release 1.0)
===================================================================================

Release 1.0 (db3f42e, the clean build of ``runs/release.rst``) failed at
the top on six signal nets that its global route drew straight across
``u_lane0`` and ``u_lane1``. Read on that build's routed top
(``7_cts.odb`` and ``8_route.odb``, with a scratch script that was not
committed): each of the six runs from the west column (x 6.9 to 10.3 um)
to the strip beside the gain table (x 120.6 to 122.9 um), both ends at
y 91 to 104 um, halfway down the lanes. Five are driven by a BUFx3 that
the placement's repair put in the west column, four of them into a BUFx2
in the strip and ``net2259`` into four gates there; ``net1587`` runs the
other way, from a BUFx2 in the strip to ``response_data[18]``. No top route
crosses a partition east-west (the partitions take M1 to M6, and M7 runs
north-south), so each has to go up to the corridor and back, about
50 um each way. The global route's congestion report gives all 1,008 of
its cells on those six nets (capacity 0, usage 1, on M2 and M4), and
every one of the detailed route's 436 violations was on them (373
shorts, into the lanes' obstructions and the grid on M6 and M7).

Probes of the global route alone on the same ``7_cts.odb`` (six threads,
the route stage's settings, in sessions of their own): with 30 and with
100 congestion rounds instead of the stage's 10, the overflow stayed;
the 100-round probe took a non-default rule off a clock net and started
its rounds again after round 51, which the router does only while
overflow is left (GRT-0273). The probes were stopped after 32 and
42 minutes. More rounds are therefore no fix, and the route stage was
not changed (it is shared with the partitions, whose routes it would
have made again).

The eco stage now mends such nets at the top. A net in the route
stage's violations whose driver and a load have a partition between
them, east-west, that spans both their heights gets a BUFx8 (SL) in the
corridor above its driver, which takes every such load. The driver's net
and the repeater's net are then new to the incremental global route,
with the corridor inside each one's box, and are planned with the far
repeaters on M6 and M7. The same test moves a far slew run: where a
partition separates the loads from their driver, the run goes by the
corridor with two repeaters, one above the driver and one above the
loads, instead of one beside the driver. And a clock cell that drives a
register or SRAM clock pin over 58 ps at slow takes the next faster
flavour (sign-off holds clock-pin slew to 60 ps at typical, which the
stage does not load; ``vis_gain[2]`` of station 2 read 64.6 ps at slow
and 61.1 ps at typical in release 1.0), unless it drives a partition.

Runs on release 1.0's routed top (``8_route.odb`` of the clean build,
six threads):

=====================================  ===========================  ==============================  =======
Eco stage                              Detailed route, passes 0-4   Final stage                     Time
=====================================  ===========================  ==============================  =======
release 1.0 (db3f42e), with three      434, then 858, 1,282, 1,706  shorts on the six nets          7,660 s
retries of the shorts                  after the retries
corridor repeaters and clock-pin       1,043, 320, 314, 6, 0        2 slew pins at SS:              1,384 s
slew (ebed2db, ``make vcp_top-eco``)                                ``scan_out_retime_86`` D and
                                                                    SI 321.5 ps
the same and corridor pairs for far    1,565, 373, 351, 2, 0        no slew miss at the kit's
runs (b26b306, scratch copy)                                        320 ps                          1,483 s
=====================================  ===========================  ==============================  =======

The second run put 6 repeaters in the corridor for the six nets, 24
beside their drivers and 4 at their loads, 114 delay cells, and
swapped 7 clock cells for clock-pin slew; the third put 22 of the far
runs into corridor pairs (2 stayed beside their drivers). Both read
setup +5.6 ps (SS), hold +7.1 ps (SS) and +6.0 ps (FF) in the stage.
A whole sign-off of the second (``signoff run`` without ``--record``,
stopped before its routing and DRC checks when the third was committed)
read LVS, slack, electrical but for ``scan_out_retime_86`` (321.5 ps),
and the clock-pin slew passing; its clocks check failed only on the
port-register skew of ``u_block_station3.lane_credit``, as in release
1.0 (``runs/release.rst``).

``scan_out_retime_86`` had been driven by one repeater beside its driver
in the gain strip (x 122.7 um, y 52.7 um), with about 220 um of wire
round the lanes to the flop at the west edge (x 2.2 um, y 51.0 um).

Noticed on the way: the stage's clock cone reads about 1,000
``STA-0101 object 'NULL' not found`` warnings. They come from the clock
tree's dummy loads, whose outputs are unconnected: ``get_nets -quiet``
returns ``NULL`` for such a pin and the next ``get_pins`` warns and
returns nothing, so those cells add no sinks, which is the right
outcome. The guard was left as it is, since any edit of the stage's
script makes the top's eco stage run again.

Packetizer: cause of the read-back markers
==========================================

A detailed route of release 1.0's routed packetizer (``8_route.odb``,
fillers removed, the level's routing layers, six threads, passes 0 and
1, with the marker report written) read 1,500 violations after each
pass, all of them metal spacing on M1 and M2, and every one names a
clock net (1,398 between two nets, 92 between a net and a cell, 10 one
net), for example ``u_queue0.g_side[16].even_clk`` against VSS on M1.
The clock tree's non-default rules (``CTS_NDR_0`` and the like) ask for
twice the LEF spacing on every layer (36 nm on M1 to M3 against 18).
Read back into a new session, the clock nets' wires are checked against
those rules at the cells' pins, where the route stage's own run had
passed them; sign-off holds every net to the LEF's rules and passes the
same layout. So the markers are the non-default rule, not the repairs,
and an eco route at the packetizer needs that rule set aside for the
clock nets that it does not touch.

Since 24efdc2 the eco stage sources ``eco_buffer.tcl`` at every level
and sets the non-default rules aside before its detailed route (no
clock net is routed there). The same commit finds a net in a bus through
the timer's own object: the timer names ``u_queue0.input_data[37]``
without the database's escapes, so the earlier lookup had left that net
out as "not a signal net". Trials of that commit's stage on release 1.0's
routed partitions (``8_route.odb``, four threads, scratch copies, then
the final stage):

==================  ============================  ==========================  ===============================
Level               Repair                        Detailed route, passes      Result
==================  ============================  ==========================  ===============================
``vcp_packetizer``  17 repeaters beside their     597, 30, 2, 0 violations    final stage: no slew or
                    drivers (M5, M6) and 1 at                                 capacitance miss; ``signoff
                    its loads on 12 nets, 5                                   run --only electrical``: passes
                    delay cells, 42 nets                                      (the pending row then fails as
                    rerouted, rules set aside                                 "nothing fails under it");
                    on 573 nets                                               setup +25.5 ps, hold +7.6 ps (FF)
``vcp_lane``        none needed (no pin within    not run                     as before: setup +4.2 ps, hold
                    the margin, no hold miss)                                 +8.0 ps (FF)
==================  ============================  ==========================  ===============================

A first packetizer trial without the bus lookup (11 nets, 16 + 1
repeaters) read 1, 1, 0 violations. The change alters every level's eco
stage, so the top is built again from its floorplan. A build of 24efdc2
in steps on a copy of release 1.0.1's build folder (``runs/release.rst``,
second part) routed the packetizer's eco stage with 0 violations after
six passes (597, 30, 10, 2, 2, 0 at six threads) and passed its
electrical check; its top's eco stage mended four crossing nets and 28
far runs with 0 violations.


Early registers of the top's clock tree (after the build of 24efdc2)
====================================================================

The build of 24efdc2 (``runs/release.rst``) missed the flat skew of
``make clock-report``: 109.0 ps at SS against 100 ps, with every
partition within its budget. The latest sink was the packetizer's at
463.7 ps and the earliest the top's own ``command_address[8]`` at
354.7 ps; the top's registers spread from 354.7 to 461.5 ps. The eco
stage's clock step only ever makes registers earlier (late cells a
flavour faster), so nothing moved the early end.

Read on that build's final top (``9_final.odb`` and its SPEF, slow
corner alone, a scratch script that was not committed): 132 top clock
pins lie before 372 ps, all but 21 of them in ``fab_clk``'s domain,
which the flat figure does not count. The 21 ``core_clk`` registers are
``command_address`` and ``command_write_data`` of the core side of the
bridge, behind five ``clock_split_buffer`` cells (BUFx8, L) under
``clkbuf_2_2_0_u_bridge_core.command_clk`` (BUFx12, L); only
``clock_split_buffer7811``'s four registers (354.7 to 354.8 ps) lay
before 363.7 ps, the earliest that a 100 ps window from 463.7 ps allows.
With ``clock_split_buffer7811`` a flavour slower (R) its registers read
362.7 ps (+8.0 ps); with its parent a flavour slower as well, 374.7 ps,
and the parent's other registers 10 to 12 ps later.

The stage now has a step for early registers (``eco_buffer.tcl``), the
last of its clock steps: a clock cell that drives no partition, whose
earliest register lies before the window's start and whose latest stays
15 ps clear of the late end, takes the next slower flavour, the lowest
such cell of a branch first and its parent only once the cell has no
slower flavour left; a swap that leaves a clock pin of the cell over
58 ps at slow is taken back. The late end is the later of the top's
latest register and each partition's pin arrival plus its slow view's
insertion under the SDC's late cell derate (1.05); the window starts
100 ps before it, plus a margin of 12 ps, since that estimate read
457.9 ps where the flat report reads 463.7 ps.

Trial on the build of 24efdc2: its ``8_route.odb`` and
``8_eco_input.spef`` copied to a scratch folder, the partitions' final
views of the same build, the repair session of the eco stage at six
threads (the step then stood between the late step and the clock-pin
slew step; it was moved after the slew step before commit 5440090, so
that no later swap moves the registers it placed), then the final
stage and the target checks at three threads:

===============================  ====================  ====================
Figure                           build of 24efdc2      trial
===============================  ====================  ====================
early step, in the stage         none                  round 0: earliest
                                                       354.2 ps, window from
                                                       373.6 ps, 5 cells;
                                                       round 1: 362.2 ps,
                                                       1 cell; round 2:
                                                       374.1 ps, none
eco detailed route               1,165, 93, 28, 0      1,184, 93, 28, 0
stage's timing, SS / FF          +6.8 / +6.0 ps        +6.8 / +6.0 ps
top registers, SS (flat)         354.7 to 461.5 ps     374.6 to 461.5 ps
flat skew, SS func and shift     109.0 ps (miss)       89.1 ps
flat skew, FF                    83.3 ps               76.4 ps
flat insertion, SS               463.7 ps              463.7 ps
flat timing (func SS)            setup +4.3, hold      setup +4.3, hold
                                 +3.0 ps               +3.0 ps
hold buffers, top                9.18 %                9.18 %
sign-off clocks: port skew       43.2 ps, pass         42.5 ps, pass
sign-off clocks: clock-pin slew  56.5 ps, pass         56.5 ps, pass
sign-off slack, electrical       pass                  pass
===============================  ====================  ====================

The late end in the stage was the top's own latest register (461.6 ps),
so the window started at 373.6 ps. The trial's sign-off rows come from
``signoff run signoff/vcp_top.toml --only clocks,slack,electrical`` on
the scratch folder (SIGNOFF PARTIAL, as any run with ``--only``); the
build's from its whole run without ``--record``.

In release 1.0.2 (5440090, one ``make -j2 signoff`` from a clean
checkout; ``runs/release.rst``) the step found no register to move: the
top's earliest register read 382.7 ps against a window from 380.0 ps.
The flat skew there, 101.5 ps, lies between the partitions (the
packetizer's earliest flop and ``u_lane2``'s latest), which no clock
step of this stage moves. The same build showed that the clock-pin
slew step does not read a pin again after its swap: station 2's leaf
``clkbuf_4_1__f_gen_visibility[2].u_station.data_clk`` went from L to SL
and its pins still read 62.7 to 65.1 ps at slow (61.4 ps at TT in
sign-off).

Clock-pin slew, partition clock pins and paths into the partitions (after release 1.0.2)
=========================================================================================

Release 1.0.2 (5440090, ``runs/release.rst``) left three misses at the
top within the eco stage's reach: sign-off's clock-pin slew (61.4 ps at
TT on four pins of station 2's ``vis_gain``), the flat skew (101.5 ps at
SS) and the flat timing (setup -28.2 ps at SS; hold -1.8 ps at SS and
-1.0 ps at FF). Each was read on the release's routed top first
(``9_final.odb`` and ``9_final.spef`` of that build).

Clock-pin slew. The leaf ``clkbuf_4_1__f_gen_visibility[2].u_station.data_clk``
(BUFx12, SL after the stage's slew step) stood at x 258.1 um and drove
nine registers: three within 16 um and six 50 to 60 um west (x 198 to
210 um), on a net of 16.4 fF and 3.3 kohm in the final SPEF. The six far
pins read 62.7 to 65.1 ps at slow while the leaf's own input read
22.1 ps: the wire, not the driver, sets the slew, so no flavour or size
of the leaf helps. A repeater at the far group would add a buffer's
delay to registers that already stand among the top's latest, so the
stage now copies the leaf: a cell of the same master on the same input
net, at the far group's centre, driving that group; the leaf keeps its
near loads. A leaf with no near load and one far group is moved to its
loads' centre instead.

Flat skew. The packetizer's own spread (94.7 ps) is nearly the whole
100 ps window, so its pin sets where the window lies: the packetizer's
earliest flop (369.2 ps, pin 100.2 ps) against ``u_lane2``'s latest
(470.7 ps, pin 189.0 ps). Its pin is driven by the chain
``partition_clock_buffer7823`` (shared by every partition) ->
``partition_clock_buffer7836`` -> ``partition_clock_buffer7837``
(BUFx16f, L). The stage now estimates each partition's earliest and
latest flop from its pin's arrival and its slow view's clock tree
insertion, scaled by the ratio that the flat report gave over the view
(earliest 1.10, latest 1.075; read on the release's top: 1.096 and 1.107
earliest, 1.068 and 1.073 latest), and moves buffers of the pin chains
one flavour while the estimate is over 90 ps and each move lowers it.

Paths into the partitions. On the top's own timing, where the lanes are
their views, ``gen_visibility[1].u_station.vis_gain[20]`` into
``u_lane1/vis_gain[20]`` read +11.8 ps, the top's worst; flat it read
-28.2 ps. The views carry no derates and give each input one scalar
setup value whatever the pin's transition. The repair rounds now give
paths into a partition's input a setup margin 40 ps larger and paths
through a partition's output a hold margin 8 ps larger
(``partition_setup_extra``, ``partition_hold_extra`` in ``eco.tcl``).
The route block gives a top buffer or inverter on such a path, with an
output slew over 100 ps, a size two steps larger.

Three trials of the repair session, each on a scratch copy of the
release's ``8_route.odb`` and ``8_eco_input.spef`` with the release's
partitions, at six threads, followed by the final stage, ``make
clock-report``, ``make flat-timing``, ``make hold-buffers`` and
``signoff run signoff/vcp_top.toml --only clocks,slack,electrical`` with
its own ``--out`` (six threads). The trials differ in the copy step's
bound and grouping and in the pin step's rules:

1. Copies for every clock pin over 58 ps at slow (the flavour step's
   bound), one copy per 10 um grid cell of far loads; the pin step
   sped up the partition with the latest flop wherever the earliest
   could not be slowed, without checking the estimate. It made 19
   copies and took ``u_lane2``'s and then the packetizer's pin driver
   from L to SL.
2. The same bound, far loads in one group or a 20 um grid, a leaf with
   no near load moved; the pin step kept a move only where the
   estimate dropped, on the pin's driver alone. It made five copies and
   two moves, and took ``partition_clock_buffer7837`` from L to R.
3. The committed step (a1bb5d9): copies only for pins over 62.5 ps at
   slow (59 ps at TT by the ratio of the release's worst pin, 61.4 to
   65.1 ps), far loads grouped by single linkage within 20 um, a group
   with no pin over the bound left with its leaf; the pin step works on
   the chain, its first buffer first, and keeps the pin's transition
   under 19 ps. It made one copy, ``eco_clock_copy_0`` at (203.4,
   144.8) um for the six far pins, and took
   ``partition_clock_buffer7836`` from L to R (estimate 100.4 -> 95.9
   ps); ``partition_clock_buffer7837`` a flavour slower put the pin at
   19.8 ps and was taken back.

==============================  ============  ============  ============  ============
Figure                          release       trial 1       trial 2       trial 3
                                1.0.2                                     (a1bb5d9)
==============================  ============  ============  ============  ============
clock copies and moves          none          19 copies     5 copies,     1 copy
                                                            2 moves
partition pin chain moves       none          2 faster      1 slower      1 slower
eco detailed route              1,452, 119,   1,647, 119,   1,746, 123,   1,490, 116,
                                64, 0         66, 0         67, 0         64, 0
delay cells in the stage        71            97            96            75
sign-off clock-pin slew, TT     61.4 ps       53.7 ps       53.9 ps       58.8 ps
                                (miss)
sign-off port skew              38.9 ps       39.8 ps       39.6 ps       39.0 ps
sign-off setup (SS)             +11.8 ps      +17.1 ps      +17.8 ps      +17.2 ps
sign-off hold (FF)              +5.2 ps       -8.7 ps       -6.4 ps       +5.2 ps
                                              (miss)        (miss)
sign-off electrical             pass          pass          pass          pass
flat skew, SS                   101.5 ps      103.8 ps      94.7 ps       94.7 ps
                                (miss)        (miss)                      
flat skew, FF                   70.9 ps       76.0 ps       67.6 ps       68.8 ps
packetizer pin transition, SS   16.8 ps       14.9 ps       20.1 ps       16.9 ps
                                                            (miss)
flat setup, SS                  -28.2 ps      -31.4 ps      -29.1 ps      -26.6 ps
flat hold, SS / FF              -1.8 /        -3.0 /        -3.5 /        -1.4 /
                                -1.0 ps       -8.7 ps       -6.4 ps       -1.1 ps
hold buffers, top               8.17 %        not kept      8.23 %        8.18 %
==============================  ============  ============  ============  ============

The sign-off rows of the trials come from runs with ``--only`` (SIGNOFF
FAIL there only on the pending row ``vcp_top:clocks``, which then still
stood and which nothing failed under); the release's from its whole run.
Trial 1's hold-buffer report was overwritten by trial 3 in the same
scratch folder.

What the trials showed:

- The copies fix the slew: the far pins of station 2 no longer lead,
  and the worst pin in trial 3 is station 1's ``vis_data[106]`` at
  58.8 ps at TT (62.1 ps at slow in the release, under the copy bound).
- Copies change clock wires that the session times without parasitics
  (the changed nets lose theirs in the timer, and the new ones have
  none), so the hold repair after them is blind to the new wire delay.
  Trials 1 and 2 copied and moved station 1's leaves, whose pins read
  58 to 62 ps at slow and passed sign-off at TT, and sign-off's hold at
  FF fell to -8.7 and -6.4 ps between station 1's registers
  (``beat_data[187]`` into ``vis_data[59]``, and its scan neighbours).
  With the bound at 62.5 ps only station 2's six far pins are copied and
  hold stays at +5.2 ps. A second extraction after the copies, before
  the hold repair, would remove this blind spot; it is not built.
- Speeding up the partition with the latest flop is not safe when the
  packetizer holds both ends of the window (trial 1: 103.8 ps). Slowing
  the pin's own driver breaks the 20 ps pin transition (trial 2); the
  buffer before it does not (trial 3).
- The flat setup miss moves to ``vis_gain[5]`` into ``u_lane1``: every
  top cell on it is already SL (``wire7602``, ``wire9774``,
  ``wire7600``, ``_07823_``, ``wire7596``), 323 ps from the register's
  clock pin to the lane's first buffer with a 98.4 ps stage on a long
  corridor wire and a 169 ps transition at the lane's pin (90.5 ps in
  the lane's input buffer behind it), and the register's clock stands
  at 459 ps. The top's own timing reads +20.5 ps on it (trial 2), the
  flat assembly -29.1 ps: 49.6 ps apart, more than the 40 ps margin
  covers, and no faster flavour is left on the path. The size step
  found no driver (every driver on a path under the margin has an
  output slew under 100 ps). Closing it needs the corridor wire
  buffered nearer the lane's pin, or the station's register clocked
  earlier at the clock tree stage, or views that carry the derates and
  a slew-dependent setup table; none of these is built.
- The flat hold misses (-1.4 ps at SS, -1.1 ps at FF in trial 3) stay on
  ``u_lane0``'s ``blk_data`` registers into the top's ``queue_data``;
  the 8 ps hold margin on paths through a partition's output did not
  remove them, since these paths have no top cell to swap: the lane's
  output pin drives the register's D pin directly (trial 3's final
  database: ``u_lane0/blk_data[71]`` into ``queue_data[839]`` reads
  +5.5 ps at FF on the views and -1.1 ps flat; ``blk_data[26]`` into
  ``queue_data[794]`` +11.3 ps at SS on the views and -1.4 ps flat).
  The margin would have to reach the stage's delay cells, whose target
  counts only the hold margin; that is the next fix.

The stage's output at the partitions is unchanged: the lane's repair
session on release 1.0.2's routed lane printed the same lines as the
release's, with the two new steps reporting nothing.
