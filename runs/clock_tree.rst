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

The top's clock tree stage: clock gates, columns and the balance's window
==========================================================================

The clean build of 3e4d24b (``runs/release.rst``) gave a
top whose final netlist failed ``equiv`` on station 0's data registers,
whose clock tree stage left one clock net across ``u_lane0`` below the
corridor, and whose assembly read 111.3 ps of flat skew at SS. That
build folder was lost with its machine, so this part traces the three
faults by reading ``flow/scripts/cts_balance.tcl`` and by trials of the
top's clock tree stage on a top laid out for them.

The trial top
-------------

The partitions are those of the clean build of 8eec9cd
(``runs/release.rst``, first part), whose partition stage inputs are
those of 16007ac, taken at their clock tree stage
(``7_cts.odb``). Their views were written from those databases by
``flow/scripts/abstract.tcl`` with ``VIEW_STAGE=7_cts``, one corner a
session, so each carries its tree as placement estimates (slow view: the
lane's insertion 262.6 ps, the packetizer's 339.5 ps). The top's netlist
is that build's synthesis. Floorplan, grid, global placement, placement
and scan stitching ran at four threads from that netlist; each trial
below ran ``flow/scripts/cts.tcl`` at four threads on the same scan
database. The scripts that drove the trial and read its arrivals were
scratch copies and are not part of the project. Arrivals are read as the
stage reads them: SDC driver on ``core_clk``, propagated clocks,
placement estimates with ``set_wire_rc -clock -layer M5``, SS corner.

Clock gates
-----------

The balance hangs a late clock gate, leaf or leaf repeater on an earlier
node above it. Up to 1d41f54 it walked the tree upwards from the cell's
parent with no regard to clock gates, and took the clock port's net when
no node was early enough. A leaf below a gate that ends late even after
its gate was hung higher was therefore hung on a node above its gate,
and its registers lost their enable. Its move of far registers to a near
leaf compared the gate above each leaf, so registers driven straight by
a clock gate could move to a leaf of the gate above it. Both take
registers off their gate, and that is what ``equiv`` reads as other next
states: the registers that it named are station 0's ``vis_data``
registers, which sit behind the station's data clock gate together with
``vis_gain`` and ``vis_tile`` (164 registers). The fault was traced by
reading the script; it did not occur on the trial top, where 1d41f54's
stage kept every one of its 3,870 clock pins on its gate.

Since 8eec9cd both steps stay within the gate of the cell they act on
(a cell with no earlier node of its own gate stays where it is), the
stage fails when any clock pin's gate changes
(``flow/scripts/clock_gates.tcl``), and ``make clock-gates`` compares the
scan database with the clock tree, route, eco and final databases of
every level. ``make clock-gates-tests`` moves one gated register onto
the port's net in the top's clock tree database; on the trial top the
check failed on it with ``beat_data[31]$_DFF_P_/CLK: gate
u_beat_issue.u_beat_gate.u_icg, now port:core_clk`` and passed on the
trial's own database (0 of 3,870 pins changed).

Columns
-------

On the trial top 1d41f54's stage repeated the crossing of the clean
build: ``clknet_2_2_0_u_bridge_core.command_clk`` across ``u_lane0``
from ``clock_split_buffer7958/A`` (7.0, 102.7 um) to
``clock_split_buffer7959/A`` (121.1, 122.4 um). The long-net split gives
each run of a net's registers a buffer at the run's centre, and the
bridge's command registers lie in two columns below the corridor, so the
split net joined two columns across the lane. A run below the corridor
in another column than the net's driver now gets its buffer in the
corridor above the run (cebd31f); the net runs along the corridor and
each buffer's own net down its column.

A first form of the mend (8eec9cd) split every clock net of the tree
along the corridor as ``corridor.tcl`` splits signal nets, with BUFx8
repeaters. It put repeaters in series on the clock: station 1's data
gate, an ICGx1 with 153 ps of output slew, then drove two corridor
repeaters and a third below them, and its registers ended at 480.8 to
560.7 ps. Split before the target (second row below), it also split the
partitions' own branches, whose last buffer stands at the pin on the
corridor's floor, and raised the target by 15 ps. It was taken out.

The balance's window
--------------------

On 1d41f54's stage and on cebd31f's, the bridge's command registers were
balanced to 426.8 ps (``command_address[2]``) and ended the stage at
362.7 ps, 72 ps under the window of 434.8 to 459.8 ps. Read after each
step: 426.8 ps after the balance and after the SDC was read again,
406.8 ps after the SRAM clock offset, 406.8 ps after ``repair_design``,
362.7 ps after the last legalization. The gain table SRAM's 25 fF clock
pin hung on the input net of a leaf beside the bridge's branch, and the
offset's first buffer took it off that net after the balance; the tree's
cells and the split buffers, never legalized before, moved when the
stage legalized them. That branch was the top's earliest. In the
clean build of 3e4d24b the assembly's earliest sink read about 361 ps
(its latest 472.3 ps less its 111.3 ps of flat skew); which sink that
was is not recorded, and the bridge's branch is the likely one.

Since 16007ac the top's balance gives each SRAM its first clock buffer
before it reads any arrival, as a partition that centres its SRAM clock
pins does, and legalizes the tree after the long-net split and before
the target. On the trial top ``command_address[2]`` then read 434.7 ps
after the balance and 436.2 ps at the stage's end, and every top
register lies from 424.6 to 472.6 ps at the stage's end.

Trials
------

The stage's figures on the trial top at SS, after its repair; the top's
registers as the balance reports them (``7_cts_balance.rpt``) and as read
at the stage's end:

==========================================  ======  ============  ============  ===============  ============  ========
Flow                                        Target  Registers,    Registers,    Setup WNS, TNS   Hold SS, FF   Crossing
                                                    balance       stage end                                    at 7_cts
==========================================  ======  ============  ============  ===============  ============  ========
1d41f54                                     459.8   420.2..472.6  not read      -30.0, -40.7     +2.3, -12.4   1 net
8eec9cd, clock nets split at the corridor   459.8   420.2..507.2  401.0..560.7  -49.0, -212.3    -21.5, -19.3  0
same, split before the target               474.6   434.7..491.7  not read      -59.7, -345.5    -29.3, -16.4  not run
same, partitions' branches left out         459.8   420.2..472.6  not read      -57.8, -328.4    -29.6, -17.5  not run
cebd31f, split runs' buffers in corridor    459.8   420.2..472.6  362.7..473.4  -21.2, -21.2     +2.3, -14.4   0
16007ac, SRAM first buffers, tree legal     459.8   423.9..472.6  424.6..472.6  -85.6, -1,166.6  +7.6, +1.7    0
==========================================  ======  ============  ============  ===============  ============  ========

Every row kept all 3,870 clock pins on their gates. The setup misses of
16007ac's row are the bridge's command-to-response paths
(``command_address[3]`` to ``response_data[25]``, 947 ps of data path
through the scan-out corridor repeaters and three more corridor
repeaters): they had taken the command registers' early clock as slack,
and with the command registers in the window they miss by 85.6 ps at the
stage. The trial top's route stage (``runs/release.rst``, first part)
read -20.3 ps (TNS -86.7 ps) at SS after its repair on global-route
estimates, with hold +6.4 ps at SS and +4.5 ps at FF; its eco stage was
not run, so closure of these paths on a routed top is not shown.

The bridge's command paths behind the scan-out repeaters
--------------------------------------------------------

The worst path of 16007ac's row was read cell by cell on the trial top's
clock tree database (placement estimates, SS), with each cell's place.
``command_address[3]`` (120.4, 121.4 um, in the strip beside the gain
table) ends top chain 89 (``scan_out[89]`` on the west edge), and it
also drives the register file's read and write decode. Its output went
to ``scan_out_corridor_0`` (BUFx10, at x = 122 um in the corridor),
then to ``scan_out_corridor_1`` (BUFx16f, at x = 7 um, above the west
pin), and only then back east to the decode logic at x = 120 um through
``corridor_buffer_168``: 41.3 + 79.6 + 93.2 ps, about 230 um of wire
there and back. The stitch's corridor repeater took every load of the
net that it was put on, so the logic that the chain's last flop also
drives followed the scan-out wire to the pin. The rest of the path (the
read mux at x = 115 to 123 um, then 164 ps of corridor wire to
``response_data`` in the west column) is the distance between the gain
table and the AHB pins.

Since b740a79 the repeaters take the port buffer's input only, and the
chain check (``flow/scripts/scan_check.tcl``) fails when a scan-out
corridor repeater drives more than one load. ``make scan-tests`` gives
it a bad input (``tests/scan/scan_out_logic.tcl``, one inverter moved
onto ``scan_out_corridor_0``'s output). The check failed on the trial
top's scan database of 33f04dd (``scan-out repeater scan_out_corridor_1
drives 2 loads, not 1: corridor_buffer_167/A, _11349_/A``) and passed on
b740a79's. The top has one such chain in this floorplan.
``tests/scan/run.sh`` (the cases of ``make scan-tests``), run on the
trial top's scan database of b740a79 and the lane's of 33f04dd's
partition stage, read 14 passed, 0 failed.

The scan and clock tree stages of b740a79 on the same trial top (the
same placed database and partition views), SS:

====================================  ======================  =====================
Stage                                 33f04dd                 b740a79
====================================  ======================  =====================
scan stage, ideal clocks              -371.5 ps, -22,164.2    -38.7 ps, -43.6
clock tree stage, after its repair    -85.6 ps, -1,166.6      -1.5 ps, -4.5
route stage, global route             -230.0 ps (16007ac)     -42.2 ps, -966.0
route stage, after its repair         -20.3 ps, -86.7         -11.6 ps, -11.6
hold after the route stage's repair   +6.4 SS, +4.5 FF        +6.5 SS, +4.4 FF
top hold buffers                      2,273, 9.61 %           2,254, 9.56 %
====================================  ======================  =====================

The clock tree of b740a79's trial equals 16007ac's (target 459.6 ps, top
registers 423.9 to 472.6 ps in the balance report, 196 balance
buffers, 3,870 clock pins on their gates), and the crossing check passed
on its placed, scan and clock tree databases. At the clock tree stage
four endpoints still missed, all from ``command_address[3]``: the write
decode into the status counters' increment chains (``sat_count[26]``,
-1.5 ps) and one ``response_data`` bit. Their clock paths part at the
clock port (the counters' through the chain of delay buffers
``delaybuf_15`` to ``delaybuf_22``, the command registers' through
``clkbuf_0_core_clk``), so the SDC's 5 % early and late derates count on
the whole of both: the counters' clock reads 438.7 ps late and 386.1 ps
early at SS, and the setup check takes the early one.
The trial's route stage (``flow/scripts/route.tcl`` at six threads, 5,218 s
beside the partition reads below) had no congested global-route cell
and ended its detailed route with 0 violations; the clock gate check on
its database read 0 of 3,870 pins changed. On the stage's extraction
(the eco stage's input) the top read setup -1.1 ps at SS, on one port
path (``packetizer_rst_n`` to ``eg_active``), and hold -9.1 ps at SS and
-11.8 ps at FF; no path from ``command_address`` missed. The eco stage
(``flow/scripts/eco.tcl``, its nine sessions at six threads, 5,249 s)
then read:

===========================  ==============  ==============  ============  ===========
Eco stage step               Setup SS        Hold SS, FF     Hold buffers  Route
===========================  ==============  ==============  ============  ===========
first repair                 +13.1 ps        +7.0, +6.0 ps   9.54 %        0 violations
first touch                  +13.2 ps        +6.9, +5.4 ps   9.54 %        --
second repair                +13.2 ps        +6.9, +6.0 ps   9.54 %        0 violations
second touch (8_eco.odb)     +13.3 ps        +6.9, +6.0 ps   9.54 %        --
===========================  ==============  ==============  ============  ===========

Its clock swaps read the top's latest register at 472.0 ps against
456.0 ps and estimated the flat skew at 83.9 ps (389.7 to 473.7 ps) on
the partitions' views, and the clock gate check on ``8_eco.odb`` read 0
of 3,870 pins changed. These figures rest on views of the partitions'
clock tree databases, whose trees end later once routed (the part
below), and are not sign-off figures: the trial has no final stage,
flat timing, clock report or sign-off run.

The partitions' trees on global-route parasitics
------------------------------------------------

The clean build of 3e4d24b gave the packetizer's routed tree 294.6 to
349.0 ps at SS, while the clock tree stage had read it at 298.1 to
327.7 ps on placement estimates; its largest gated branches grew 22 to
24 ps, the small ones 2 to 7 ps (``runs/release.rst``, the part on that build). To
see whether the stage could balance on the routed wire, the clock tree
databases of the clean build of 8eec9cd were read per clock gate on the
stage's placement estimates and again after a global route of the whole
block with ``estimate_parasitics -global_routing`` (SDC driver kept, so
about 31 ps later than ``scripts/partition_clock.tcl``'s frame):

==================  ====================  ====================  ==========================================
Partition           Placement estimate    Global route          Growth of the latest register per gate
==================  ====================  ====================  ==========================================
``vcp_packetizer``  329.0 to 358.6 ps     335.4 to 378.8 ps     queue 0's input gate +27.3 ps; prefetch
                                                                gates +13.4 to +17.7 ps; other queue input
                                                                gates and the egress gate +8.9 to +11.8 ps;
                                                                the other 266 gates +5.8 to +19.7 ps
``vcp_lane``        258.6 to 295.0 ps     265.1 to 305.8 ps     three largest gates (140 to 276
                                                                registers) +9.1 to +11.6 ps; the other 71
                                                                gates +4.9 to +15.0 ps
==================  ====================  ====================  ==========================================

The global route reproduces the packetizer's pattern (queue 0's input
gate, whose subtree alone spans 349.0 to 378.8 ps, grows most), but not
its size for the lane, whose routed tree read 225.1 to 260.1 ps in the
clean build of 3e4d24b, earlier than its estimate: the eco stage's clock
slew swaps to faster flavours act between the two. Each gate's own
output net is short (at most 6.1 um of half-perimeter): the growth lies in the subtrees
below the gates, not in the ICGx1 cells' outputs. No balance on
global-route parasitics was built: the stage's trim only takes delay
buffers out, and on these figures the packetizer's latest branch, queue
0's input subtree, would still end 27 ps past its estimate with nothing
in the trim to make it earlier. The cause stays as stated in
``runs/release.rst``; item open.

Where the growth lies, net by net
---------------------------------

The packetizer's and the lane's clock tree databases of b740a79's
partition stages (equal to 8eec9cd's: the trim's report reads the same
329.0 to 358.6 ps and 258.6 to 295.2 ps) were read again, this time at
the input and output of every clock cell, on placement estimates and
after ``pin_access`` and ``global_route -congestion_iterations 10
-allow_congestion`` with the flow's layer adjustments (no repair). The
packetizer's global route ended with congestion, as its route stage's
does. Frame as above (SDC driver kept):

==================  ====================  ====================
Partition           Placement estimate    Global route
==================  ====================  ====================
``vcp_packetizer``  329.0 to 358.6 ps     338.4 to 393.1 ps
``vcp_lane``        258.6 to 295.0 ps     264.9 to 305.1 ps
==================  ====================  ====================

On the packetizer's latest register (behind queue 2's prefetch gate 1,
351.5 ps estimated, 393.1 ps on the global route) 26.2 ps of the growth
lies above the gate: 13.6 ps on one wire, from ``clkbuf_3_4__f_core_clk``
(69.0, 92.6 um) to the leaf buffer ``clkbuf_leaf_67_core_clk`` that
drives the prefetch gates, and 7.6 ps in that leaf buffer. The same net
carries queue 0's and queue 2's SRAM first buffers at their clock pins
(36.5 and 75.5, 47.8 um): its four far loads grew 11.0 to 14.8 ps each
(estimate 13.0 to 15.2 ps, global route 25.7 to 28.0 ps). Below the gate
the subtree grew 5 to 10 ps. Of the tree's 1,432 cell-to-cell wires the
mean grew 0.4 ps; the growth sits on a few long ones. In the lane the
largest growth is also on one upper net, the multiplier's ``sum_clk``
root net (16 loads, 108.9 um of global route), each of whose loads grew
4 to 7 ps.

One trial took the SRAM first buffers of the partitions off that net's
far end: each SRAM's first buffer placed beside the leaf buffer whose
input net the SRAM joins, so that the wire to the SRAM pin hangs on the
SRAM's own buffer. The packetizer's clock tree stage then read 329.4 to
359.0 ps (ceiling 351.5 ps, 17 of 53 delay buffers out), and its global
route 338.2 to 411.6 ps: queue 2's prefetch branches came 15 ps earlier
(377.8 ps), while queue 0's input subtree went from 386.6 to 411.6 ps, on
a leaf wire of its own that grew 23.0 ps where it had grown 2.9 ps. The
global route takes the clock nets round congestion differently from run
to run, so a balance on one global route holds only as far as the
detailed route keeps its detours. The trial was not kept; no mend of
the partitions' trees is in the flow, and the item stays open.
