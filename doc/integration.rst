===============================
Cochem-VCP Integration Notes
===============================

1. Block
========

Cochem-VCP is delivered as one hardened block, ``vcp_top``, which
contains four instances of the lane partition (``vcp_lane``), one
packetizer partition (``vcp_packetizer``) and 13 SRAM macros. The
correlator chip carries sixteen instances of ``vcp_top``, one beside each
cross-multiply array. Each instance has its own clock tree, power grid
and scan chains.

The block is not signed off. The open items are listed in section 9, and
every figure below names the run that gave it. Figures marked as
estimates rest on the typical-only Liberty of the fakeram SRAMs or on a
timing model.

2. Outline and pins
===================

2.1 Outline and layers
----------------------

The block is a rectangle of 374.448 x 177.320 um with its long edge north.
It routes signals up to M7 and carries its power grid on M8 and M9. Its
abstract LEF obstructs M1 to M9 over the whole outline, so chip routing
must pass around an instance, never over it. The outline and layers are
derived in sections 7.1 and 7.4 of the specification.

2.2 Pin sides
-------------

All signal pins are on the north and west edges, as given in the
following table. Positions are those of the hand-off LEF
(runs/views.rst).

==========  =====  ==========  ==================================================
Edge        Pins   Layers      Content
==========  =====  ==========  ==================================================
north       781    M5, M7      dump bus, egress link, ``core_clk``
west        307    M4, M6      AHB-Lite, ``fab_clk``, ``core_rst_n``,
                               ``fab_rst_n``, ``scan_en``, ``scan_in``,
                               ``scan_out``
south       --     --          none
east        --     --          none
==========  =====  ==========  ==================================================

The north pins alternate between M5 and M7 and the west pins between M4
and M6. On the west edge ``scan_in[107:0]`` lies highest (y = 114.704 to
175.020 um), followed by ``scan_en``, ``core_rst_n``, ``fab_clk`` (y =
113.004 um), ``fab_rst_n`` and the AHB-Lite inputs, then the AHB-Lite
outputs (y = 63.372 to 82.000 um) and ``scan_out[107:0]`` (y = 2.460 to
62.800 um).

2.3 North pin order
-------------------

Both wide interfaces sit on the north edge in the accumulator array's pin
order, because both neighbours reach the block through that array's one
channel (specification, section 7.3). The order, with each pin's layer,
is ``signoff/north_pin_order.txt``. It was written from the top
floorplan at RTL freeze and is held to it by ``make freeze-check``. The
following table gives the groups from west to east.

==========================  =====  ====================
Group                       Pins   x (um)
==========================  =====  ====================
``dump_data[127:0]``        128    14.268 to 62.928
``dump_data[255:128]``      128    69.324 to 117.968
dump control                7      184.236 to 186.636
``core_clk``                1      187.216
``eg_data[255:0]``          256    187.788 to 259.920
egress control              5      260.220 to 261.372
``dump_data[383:256]``      128    267.708 to 316.368
``dump_data[511:384]``      128    322.764 to 371.408
==========================  =====  ====================

The dump control group is ``dump_valid``, ``dump_ready``, ``dump_last``
and ``dump_tile[3:0]``, and the egress control group is ``eg_valid``,
``eg_sop``, ``eg_eop``, ``eg_active`` and ``eg_credit``, each in that
order. Each 64-bit dump slot runs real part then imaginary part, bit 0
first, and ``eg_data`` runs from bit 0 to bit 255.

3. Clocks
=========

``core_clk`` (941 ps) enters at the centre of the north edge, on M7 at
x = 187.216 um. ``fab_clk`` (2,000 ps) enters on the west edge. The two
are asynchronous, and both run at 10 ns in scan shift.

Each clock port presents the latency of the block's own tree, which the
chip tree must treat as part of the instance. The following table gives
it in ps, from runs/views.rst. The flat figures are the earliest and
latest register of the flat assembly with the 5 % derates. The model
figures are the minimum and maximum clock tree paths of the top's
Liberty model, which a clock tree tool reads for the instance, and carry
no derate.

==========  ======  ==================  ==================
Port        Corner  Flat, registers     Model
==========  ======  ==================  ==================
core_clk    SS      320.5 to 473.4      311.2 to 421.9
core_clk    FF      188.6 to 288.9      187.4 to 263.2
fab_clk     SS      122.7 to 156.6      116.4 to 134.5
fab_clk     FF      70.3 to 92.4        68.3 to 81.6
==========  ======  ==================  ==================

These figures are from the build of 946a170. In release 1.0.6
(runs/release.rst), ``make clock-report`` gives a flat insertion of
464.9 ps at SS and 289.2 ps at FF, and a skew across every core
flip-flop and SRAM clock pin of 93.0 ps at SS, within the 100 ps limit,
and 73.8 ps at FF (release 1.0.5 read 110.0 ps at SS, from the eco
stage's clock leaf copies, which its second pass now mends; release
1.0.4 95.0 ps, release 1.0.2 101.5 ps, release 1.0.1 113.3 ps). In the
build of 946a170 the model's maximum lay 51.5 ps below
the flat figure, and the cause of that was not found, so the chip tree
should be balanced to the flat figures.

4. Power
========

The block is fed from supply microbumps over its whole area, on the M9
straps, which run north to south in VSS and VDD pairs of 1.6 um straps
every 7.2 um.
Each rail's bumps stand on a square array of 43.2 um, with the VSS array
offset by 21.6 um in both axes, as given in the following table
(specification, section 7.4). Positions count from the block's south-west
corner.

======================  ==================================================
Item                    Value
======================  ==================================================
bumps                   32 VDD and 32 VSS, 16 um square pads
strap pairs             centres at x = 7.252 + 7.2 *k* um
VDD pads                x = 28.852 + 43.2 *i* um, y = 13.095 + 43.2 *j* um
VSS pads                x = 50.452 + 43.2 *i* um, y = 34.695 + 43.2 *j* um
pad to strap            VDD 1.2 um east of the pair centre, VSS 1.2 um
                        west, and the own-rail strap of the next pair
                        that lies wholly under the pad
======================  ==================================================

The static IR drop limit of 3 % per rail is split into 2 % for the top
and 1 % for each partition. The partitions measured 0.35 % (lane) and
0.59 % (packetizer), and the top 1.35 % on VDD and 1.44 % on VSS
(runs/closure.rst). The chip grid's own drop to the bumps comes on top of
these. The block drew 116.7 mW at TT on the testbench's sustained
workload (sign-off run of ``vcp_top`` at 4077044, runs/signoff.csv). That
figure is an estimate, since it rests on the power assumed for each SRAM
(specification, section 7.4).

5. Resets
=========

Both resets are active low. ``core_rst_n`` may be asserted and released
at any time, and passes a two-flop synchronizer. ``fab_rst_n`` must be
asserted and released in step with ``fab_clk``. The following table
gives their effect and minimum length (specification, section 5). The
lengths assume that, outside scan shift, both clocks run at their rated
periods, in any phase relation.

============  =========================================  ====================
Reset         Effect                                     Minimum length
============  =========================================  ====================
core_rst_n    all core state cleared except the gain     16 ns (8 ``fab_clk``
              table, ``dump_ready``, ``eg_valid`` and    and 17 ``core_clk``
              ``eg_active`` low, AHB accesses end in     cycles)
              ERROR, the next accepted beat is beat 0
fab_rst_n     AHB slave and fabric half of the bridge    4 ``fab_clk``
              cleared, the core half drops its           cycles
              acknowledge
============  =========================================  ====================

After ``core_rst_n`` is released, ``eg_active`` rises within four core
cycles and ``dump_ready`` stays low until software sets
``CTRL.ENABLE``. Software then loads the gains, sets ``CTRL.SOURCE_ID``
and the exponent mode, and sets ``CTRL.ENABLE``. The accumulator array
must start each integration with beat 0 of a tile. The link partner must
drop a packet that ``eg_active`` falling has cut, and return one credit
for each free slot once ``eg_active`` is high again.

6. Scan
=======

Every flip-flop except the two stages of the core reset synchronizer is
on one of 108 scan chains. Shift runs at 100 MHz on both clocks, with
``scan_en`` high and both resets held inactive, and the clock gates open
through ``scan_en``. The chains invert along their length, and a scan
input and the scan output of the same index need not belong to one
chain (interface, section 1.1). The following table gives the chain
lengths of the build that the views were written from (runs/views.rst).
A chain through a partition ends in a retiming flip-flop of the top,
which is counted.

==========================  ======  ===============  ============
Chains                      Count   Length (flops)   Clock
==========================  ======  ===============  ============
lanes, bits [63:0]          64      188 to 189       ``core_clk``
packetizer, bits [87:64]    24      201 to 202       ``core_clk``
top, bits [106:88]          19      193              ``core_clk``
top, bit [107]              1       89               ``fab_clk``
==========================  ======  ===============  ============

A pattern therefore needs 202 shift cycles. The chain order of each build
is in ``build/LEVEL/6_scan_chains.txt``, which gives each chain's input,
output, length and inversion count.

7. Port budgets
===============

The port budgets count from the mean clock arrival at the registers
behind the port, so the neighbours' registers must be clocked together
with the block's registers (section 3), not with its clock pin. The
following table gives the budgets at the block's pins (specification,
section 8.2).

===================  =======  ============  =============  ====================
Ports                Clock    Input (max)   Output (max)   Neighbour
===================  =======  ============  =============  ====================
``dump_*``           core     376 ps        376 ps         accumulator array
``eg_*``             core     470 ps        470 ps         link layer
``ahb_*``            fabric   1.0 ns        1.0 ns         control fabric
``fab_rst_n``        fabric   1.0 ns        --             reset controller
``scan_*``           both     25 %          25 %           test controller
===================  =======  ============  =============  ====================

Minimum delays are zero. Inputs are timed with a ``BUFx4_ASAP7_75t_R``
driver and outputs with a 5 fF load. Every output port carries a 320 ps
transition limit, the limit of the kit's cells to which the neighbours' inputs
are held. In scan shift every port has 25 %
of the period of its own clock. ``core_rst_n`` is asynchronous and is
timed only to the first stage of its synchronizer, within one core
period.

The top's Liberty models state the same budgets against the clock at
the pin, where the block's latency turns into a hold requirement. In the
functional SS model, for example, a rising ``dump_data[0]`` must be held
207.9 ps after the rising ``core_clk`` edge at the pin, and its setup is
-162.6 ps (runs/views.rst, estimates).

8. Hand-off views
=================

8.1 Views
---------

``make views`` builds the views of each level from its final stage, and
none is committed. The following table lists those of a level, under
``build/LEVEL/handoff/``, where ``LEVEL`` is ``vcp_top``, ``vcp_lane`` or
``vcp_packetizer``. An integrator of ``vcp_top`` needs the top's views
only. The partitions' views serve to time the top hierarchically.

=====================  =======================================  ======================
View                   File                                     Source
=====================  =======================================  ======================
GDS                    ``LEVEL.gds``                            final stage
LEF abstract           ``LEVEL.lef``                            abstract stage, SS
Liberty models         ``LEVEL_MODE_CORNER.lib``                one session each
netlist                ``LEVEL.v``                              final stage
SPEF                   ``LEVEL.spef``                           final stage
SDC                    ``LEVEL.MODE.sdc``                       ``constraints/``
=====================  =======================================  ======================

``MODE`` is ``func`` or ``shift`` and ``CORNER`` is ``slow`` (SS) or
``fast`` (FF). The kit has one set of extraction rules, so the one SPEF
serves both corners. The models of both modes are handed over, although
they differ only at the resets, which the shift SDC holds inactive and
which have no arc there. Each model is written in its own session from an
SDC read without ``set_driving_cell``. The partitions' models come from
their databases, and the top's from the flat assembly of every level's
netlist and SPEF, so no partition model enters the top's.

8.2 Read-back
-------------

``make views-check`` reads every view back and fails on a missing view,
a load error or warning, or a port that the LEF and the model do not
share. It reads the GDS in KLayout against the LEF outline, the LEFs and
models into OpenROAD, the netlists, SPEF and SDC into OpenSTA, and times
the top on the partitions' models (hier) against the flat assembly of
every netlist and SPEF (flat). Every view of the three levels passed
(runs/views.rst). The following table gives the top timed both ways, in
the functional mode.

=======================================  ===========  ===========
Paths                                    Hier (ps)    Flat (ps)
=======================================  ===========  ===========
setup at SS, all                         10.3         -2.3
setup at SS, into the partitions         52.1         -2.3
hold at FF, all                          -23.3        -23.3
hold at FF, out of the partitions        -4.4         -10.3
=======================================  ===========  ===========

The partition models are optimistic by up to 54 ps of setup and 6 ps of
hold at FF (13 ps at SS), since ``write_timing_model`` leaves out the
SDC's 5 % derates and characterizes each constraint as one scalar at an
ideal input edge. The flat assembly (``make flat-timing``) is therefore
the reference for the block's own timing.

8.3 Estimates and limits
------------------------

The following limits apply to the views.

* Every Liberty model is an estimate. Each rests on the fakeram SRAMs'
  typical-only Liberty, and ``write_timing_model`` leaves out the 5 %
  derates and the 10 % SRAM derates of the SDC, so a model carries no
  on-chip variation. Chip timing must apply its own derate to the
  instance.
* The GDS holds each fakeram macro as an empty cell, since the kit gives
  these macros a LEF only.
* The partitions' models list VDD and VSS as plain input pins without
  capacitance. The top's model has no supply pins, and its LEF has them
  on M9.
* The SDC files source the sign-off command's ``sdc.tcl`` for the mean
  clock arrival and read only where that command is installed.
* No model is handed over at TT.
* Every data input of a model carries ``max_transition : 320`` (ps), the
  limit of the kit's cells, which ``write_timing_model`` does not write
  (``flow/scripts/liberty_input_slew.tcl``). The partitions' views for
  the top's build carry the same, so the top buffers its wires into the
  partitions; a slower edge into a partition's scan input slows its
  delay cells far past what the model's scalar checks show.

9. Open items
=============

The block is not signed off. Release 1.1 is commit a979cd0, built from
a clean checkout of 939bb55 and finished on the same build folder
(runs/release.rst, the part on release 1.1). The lane passes its whole
sign-off; the packetizer is open on its die-area goal alone; the top is
open on ``levels`` alone, which follows from the packetizer's goal, and
passes slack (setup +3.2 ps at SS, hold +6.0 ps at FF), clocks,
routing, DRC, LVS, electrical and IR. The project's own checks pass but
for the packetizer's utilization and the partition clock budgets: flat
timing (setup +3.2 ps at SS, hold +6.0 ps at FF) and flat skew
(91.2 ps at SS). Release 1.1 is the first release built from the RTL
with the ECO of ``eco/``; the top has not been built twice from it. The figures of sections 3 and 6
come from earlier builds where they say so. The last finished layout, a
clean build of 3e4d24b, whose clock tree stage takes out the tree
builder's overshooting delay buffers, gives the same lane sign-off
figures and the packetizer setup +8.7 ps at SS (runs/release.rst, the part on the
clean build of 3e4d24b); its top fails sign-off on ``equiv``, its flat skew reads
111.3 ps at SS and its flat timing -7.1 ps of setup at SS, so it is no
release. The top's clock tree stage and its scan stitch have been mended
since (runs/clock_tree.rst, the parts on the top's clock tree stage and
on the bridge's command paths), and no layout of the mended flow has
finished. The following items of
``signoff/pending`` bear on integration:

==============================  ==============================================
Item                            Figure
==============================  ==============================================
``floorplan_utilization``       packetizer at 45.5 % against 54 %
``vcp_packetizer*:goals``       packetizer 13,859 um2 against 12,800 um2
``vcp_top*:levels``             follows from the packetizer's goal
``clock_report``                partition clock budgets of RTL freeze missed
                                at SS (clean build of 3e4d24b): lane
                                260.1 ps; packetizer 349.0 ps and 54.4 ps of
                                skew; both within at FF; flat skew 111.3 ps
                                at SS and 106.9 ps at FF
``flat_timing``                 flat setup -7.1 ps at SS, func (clean build
                                of 3e4d24b); the mended flow's trial top
                                has no flat timing
``vcp_top_crossing``            one clock net across ``u_lane0`` (clean
                                build of 3e4d24b)
==============================  ==============================================

The top's route varies from build to build: release 1.0.5, from the same
flow but for the eco stage's second pass, failed on hold at FF
(-5.4 ps) and on the flat skew (110.0 ps) after clock leaf copies that
release 1.0.6's route did not call for. The second pass mended both on
release 1.0.5's route in a trial (runs/eco.rst, trial G); no release
build has yet exercised it on such a route.

Two items concern the views themselves. The partition models leave out
the derates (section 8.2), which makes the top's hierarchical sign-off
optimistic across the partition pins (49.8 ps on station 1's
``vis_gain[5]`` path into ``u_lane1`` in release 1.0.4; a slow
transition at a partition's input, outside the BUFx4 drive that the
partition was signed off with, adds to it). The views of release 1.1
were written by ``make views`` for every level and read back by ``make
views-check`` as part of ``make signoff`` (runs/release.rst).
