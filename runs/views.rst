========================
Hand-off views read back
========================

The hand-off views of every level were written from the routed databases
of runs/routed_signoff.rst (the lane, packetizer and top that were signed
off at commit 946a170) and read back once by ``make views-check``.

Runs
====

The views and the check were run with the scripts of commit 75d29dd.
The view stages were run by their scripts, not by ``make views``, whose
prerequisites would rebuild the flow stages. Copies of the three routed
databases, netlists, SPEF and GDS, and of the partitions' flow views,
were placed in a scratch tree whose ``build/`` held nothing else. The
recipe of ``make LEVEL-views`` (as ``make -n LEVEL-views THREADS=2``
prints it) was run there for each level, and the top's LEF was written
first by ``flow/scripts/abstract.tcl`` at the slow corner, as its
abstract stage does::

    vcp_lane views: 88 s
    vcp_packetizer views: 108 s
    vcp_top views: 431 s

The check then ran on the same tree with ``THREADS=2 bash
scripts/views_check.sh``, which is what ``make views-check`` runs. Every
session passed (10 minutes on two threads)::

    PASS  gds vcp_top: read, top cell vcp_top, 374.448 x 177.320 um of shapes from (0.000, 0.000), LEF outline 374.448 x 177.320 um, 175 cells
    PASS  load vcp_top: LEF 374.448 x 177.320 um, 1088 signal pins, supplies VSS VDD
    PASS  load vcp_packetizer: func models at SS and FF read, ports as in the LEF
    PASS  partition vcp_packetizer shift: netlist, SPEF and SDC read, 117377 instances
    views-check: PASS, every view of vcp_lane vcp_packetizer vcp_top read back

The views of each level are the GDS, the abstract LEF, the netlist, one
SPEF, the SDC of both modes and four Liberty models (func and shift, SS
and FF). The kit has one set of extraction rules, so the one SPEF serves
both corners.

Models
======

Each model was written in its own session, from an SDC read without
``set_driving_cell``. The partitions' models come from their databases,
the top's from the flat assembly of all three netlists and SPEF files, so
that no partition model enters it. The functional models of the
partitions are identical, byte for byte, to the flow's own views in
``build/LEVEL/views`` apart from the library name. Two writes of the
top's models gave identical files.

The func and shift models of a level differ only at the resets, which
the shift SDC holds by case analysis. ``core_rst_n`` has no setup or hold
arc in the partitions' shift models, nor have ``core_rst_n`` and
``fab_rst_n`` in the top's. Every other arc is the same in both modes within 0.01 ps,
since the period does not enter a model. Both modes are handed over.

The top's models state the port budgets against the clock at the pin.
In the functional SS model a rising ``dump_data[0]`` has a hold
constraint of 207.9 ps and a setup constraint of -162.6 ps against the
rising ``core_clk``, since the block's own clock latency lies between
them.

Top on the partitions' models against flat
==========================================

Each mode was timed twice at each corner: the top's netlist and SPEF
with the partitions as their Liberty models (hier), and the flat
assembly of every netlist and SPEF (flat, through
``scripts/flat_assembly.tcl`` as ``make flat-timing`` reads it). Slack is
given over every path, over paths through a partition's input pins and
over paths through its output pins. The following table gives setup at
SS and hold at FF.

======  ======  ======  ========  ==========  ==========  ==========
Mode    Check   Corner  Paths     Hier (ps)   Flat (ps)   Difference
======  ======  ======  ========  ==========  ==========  ==========
func    setup   SS      all       10.3        -2.3        12.6
func    setup   SS      inputs    52.1        -2.3        54.4
func    setup   SS      outputs   62.8        58.4        4.4
func    hold    FF      all       -23.3       -23.3       0.0
func    hold    FF      inputs    30.6        31.0        -0.4
func    hold    FF      outputs   -4.4        -10.3       5.9
shift   setup   SS      all       403.3       403.3       0.0
shift   setup   SS      inputs    6943.4      6799.4      144.0
shift   setup   SS      outputs   7107.6      7106.0      1.6
shift   hold    FF      all       -23.3       -23.3       0.0
shift   hold    FF      inputs    30.6        31.0        -0.4
shift   hold    FF      outputs   -4.4        -10.3       5.9
======  ======  ======  ========  ==========  ==========  ==========

The hier figures equal those of the top's sign-off run (setup +10.3 ps,
hold -23.3 ps), which reads the same partition views, and the flat
figures those of ``make flat-timing`` at 946a170 (setup -2.3 ps, hold
-23.3 ps). The worst hold path in both is inside the top (the dump
stations of vcp_top:slack), so it reads the same both ways.

Diagnosis
---------

The models are optimistic across the partition pins, by 54 ps of setup
into the partitions and 6 ps (FF) to 13 ps (SS) of hold out of them. The
worst setup path runs from the top's station ``vis_gain[19]`` into
``u_lane1``. Flat, it ends at a multiplier register of the lane::

      14.7    0.0 1265.5 v u_lane1/u_scaler.g_part[3].u_multiplier.product_sum[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                           -2.3   slack (VIOLATED)

On the lane's model it ends at the pin, against the model's setup
constraint::

     208.0   11.5  701.3 ^ u_lane1/vis_gain[19] (vcp_lane)
               -324.2  753.5   library setup time
                           52.1   slack (MET)

Two causes were found. First, ``write_timing_model`` leaves out the
SDC's 5 % derates. A lane model written with every derate set to 1.0 was
identical to the one written with them, and the model's setup constraint
at ``vis_gain[19]`` (325.0 ps, falling) is exactly that path's data delay
(544.1 ps) and capture latency (199.8 ps) in the lane's own timing, each
taken back by its 5 %, plus the flop's 17.1 ps setup. The derated path
needs 361.4 ps, so 36 ps of the gap is the missing derate. The hold
misses out of the partitions follow from the same cause, since the
model's clock-to-output lacks the early derate of 0.95. Second, the
constraints are scalars, characterized with an ideal input edge, while
the top's corridor inverter reaches the lane pin with 155 ps (falling) to
208 ps (rising) of slew. At 155 ps the lane's input buffer takes 43.3 ps
in place of 16.5 ps, and the path from the pin 572.6 ps in place of
544.1 ps. The two causes add to 65 ps, against the 54 ps seen, since the
hier run also reaches the pin differently (701.3 ps rising against
692.8 ps falling flat).

No fix was made. Hier timing on these models (the top's build and the
top's sign-off run, which read the same views) can therefore pass a path
that fails flat, and ``make flat-timing`` remains the reference for the
assembly. The top's own hand-off models are written from the flat
assembly, so the second cause does not enter them inside the partitions,
but they carry no derate either (section 8 of the integration notes).

Pins of the top
===============

The top's hand-off LEF has 781 signal pins on the north edge and 307 on
the west edge, and its VDD and VSS pins are 18 M9 straps each, 1.6 um
wide, from y = 2.151 to 175.239 um. The following table gives the north
pins by group, west to east, with the x range of their centres.

==========================  =====  ====================  ========
Group                       Pins   x (um)                Layers
==========================  =====  ====================  ========
``dump_data[127:0]``        128    14.268 to 62.928      M5, M7
``dump_data[255:128]``      128    69.324 to 117.968     M5, M7
dump control                7      184.236 to 186.636    M5, M7
``core_clk``                1      187.216               M7
``eg_data[255:0]``          256    187.788 to 259.920    M5, M7
egress control              5      260.220 to 261.372    M5, M7
``dump_data[383:256]``      128    267.708 to 316.368    M5, M7
``dump_data[511:384]``      128    322.764 to 371.408    M5, M7
==========================  =====  ====================  ========

The dump control group is ``dump_valid``, ``dump_ready``, ``dump_last``
and ``dump_tile[3:0]``, and the egress control group is ``eg_valid``,
``eg_sop``, ``eg_eop``, ``eg_active`` and ``eg_credit``, each in that
order.

On the west edge, from north to south, stand ``scan_in[107:0]`` (y =
175.020 to 114.704 um), ``scan_en``, ``core_rst_n``, ``fab_clk`` (y =
113.004 um), ``fab_rst_n``, the AHB-Lite inputs down to y = 82.524 um,
the AHB-Lite outputs from 82.000 to 63.372 um and ``scan_out[107:0]``
from 62.800 to 2.460 um, on M4 and M6.

Clock latency at the ports
==========================

The flat sessions of the functional mode reported the latency of every
register from each clock port (``report_clock_latency``, rising edge,
with the SDC's derates), and the top's models carry a minimum and maximum
clock tree path at each clock port, without derates. The following table
gives both, in ps.

==========  ======  ===================  =========================
Port        Corner  Flat, registers      Model, clock tree path
==========  ======  ===================  =========================
core_clk    SS      320.5 to 473.4       311.2 to 421.9
core_clk    FF      188.6 to 288.9       187.4 to 263.2
fab_clk     SS      122.7 to 156.6       116.4 to 134.5
fab_clk     FF      70.3 to 92.4         68.3 to 81.6
==========  ======  ===================  =========================

At SS the latest core register is ``gen_visibility[2].u_station.vis_gain[12]``
and the earliest ``beat_data[401]``, both in the top's corridor. The flat
figure of 473.4 ps equals the insertion of ``make clock-report`` at
946a170. The model's maximum is 51.5 ps lower, more than the missing 5 %
derate accounts for, and its source was not traced.

Scan chains
===========

The chain list of the top database that the views were written from
(``build/vcp_top/6_scan_chains.txt``) gives these lengths, with the
retiming flip-flop at each partition chain's ``scan_out`` counted.

==========================  ======  ===============
Chains                      Count   Length (flops)
==========================  ======  ===============
lanes, bits [63:0]          64      188 to 189
packetizer, bits [87:64]    24      201 to 202
top on core_clk, [106:88]   19      193
top on fab_clk, [107]       1       89
==========================  ======  ===============

Bad inputs
==========

The check was seen to fail on two bad inputs, which ``tests/targets/run.sh``
(``make targets-tests``) builds from the hand-off folders: the lane's
functional SS model cut at 200,000 bytes, and the top's SPEF left out.
The tests ran on the same scratch tree (``THREADS=2 bash
tests/targets/run.sh``), with 10 of 10 cases passed::

    PASS  truncated_liberty: Error: views_check.tcl, 139 build/targets/tests/handoff_truncated/vcp_lane/handoff/vcp_lane_func_slow.lib does not load: STA-0164
    PASS  missing_view: views-check: FAIL, 1 views missing or empty, first: build/targets/tests/handoff_unextracted/vcp_top/handoff/vcp_top.spef

The first comes from OpenSTA's own parse error on the cut file::

    [ERROR STA-0164] build/targets/tests/handoff_truncated/vcp_lane/handoff/vcp_lane_func_slow.lib line 4541, syntax error

Not run
=======

``make views`` itself was not run, since its prerequisites rebuild every
flow stage, and the top's views have not been written from a ``make`` of
the top from the committed scripts (runs/routed_signoff.rst). The models
at TT are not handed over. Every model rests on the fakeram SRAMs'
typical-only Liberty, with the SDC's 10 % SRAM derates also left out by
``write_timing_model``, so every figure of a model is an estimate, and
the GDS of every level holds the fakeram macros as empty cells. The SDC
files source the sign-off command's ``sdc.tcl`` for the mean clock
arrival, so they read only where that command is installed.

Input slew limit (release build)
================================

From 86684f3 the partitions' timing views (``abstract.tcl``) and from
4cf3449 every hand-off model (``flow/scripts/liberty_input_slew.tcl``)
give each data input ``max_transition : 320`` (ps), the kit's cells'
limit; ``write_timing_model`` writes none. Without it no stage of the top
saw the slew at the partitions' inputs: on the routed top of ab4a752, 54
partition inputs read over 320 ps at SS (609 ps at ``u_lane2/scan_in[15]``),
and the lanes' HB4xp67 delay cells at their scan inputs slowed to 431 ps,
which the views' scalar setup checks did not show: the top read
``u_lane3/scan_in[1]`` with 142 ps of setup slack where the flat assembly
read -42.0 ps. In the release build the top's route stage buffered those
wires and the flat timing passes. ``make views-check`` read every view
of that build back and passed (release run, 4c1b961). The helper stops
on a model not in ps and on one whose inputs it can't find, each seen in
the flow tests (``tests/cases/liberty_slew_*.tcl``).
