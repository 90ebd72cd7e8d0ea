==================================
Cochem-VCP Partition Budgets
==================================

1. Partitions
=============

``vcp_top`` holds four instances of the lane partition (``u_lane0`` to
``u_lane3``, each a ``vcp_lane``) and one packetizer partition
(``u_packetizer``, a ``vcp_packetizer``). Each partition is built and
signed off alone under its port budgets, and the top is built to meet
them. A port budget is the share of the 941 ps core period that the top
takes outside the partition's pin. A clock budget bounds the insertion
delay from the partition's ``core_clk`` pin to its flip-flops and SRAM
clock pins, which the top's tree must take into account.

The port budgets and the clock budgets are frozen with the RTL at commit
3ae676b. ``make freeze-check`` (scripts/check_freeze.sh) holds the
``[[timing.port]]`` tables of signoff/vcp_lane.toml and
signoff/vcp_packetizer.toml, every command of the partitions' SDC files
and the clock budgets in scripts/clock_report.tcl to that commit.

2. Port budgets
===============

2.1 Conventions
---------------

A budget is the external delay at the partition pin, counted from the
mean clock arrival at the partition's own registers, so it does not
depend on the insertion of either tree. Minimum delays are zero. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF. In
scan shift the period is 10 ns and every port of both partitions has
25 % of it (2.5 ns), in and out.

2.2 vcp_lane
------------

The lane's functional budgets are given in the following table.

=========  ========  ==========  ============================================
Direction  Budget    Derivation  Ports
=========  ========  ==========  ============================================
in         282 ps    corridor    ``vis_valid``, ``vis_data*``, ``vis_gain*``,
                                 ``vis_tile*``, ``vis_last``, ``vis_abort``,
                                 ``blk_credit``, ``cfg_*``
out        282 ps    corridor    ``vis_ready``, ``blk_valid``, ``blk_data*``,
                                 ``blk_exp*``, ``blk_tile*``, ``blk_pair*``,
                                 ``sts_*``
in         141 ps    reset       ``core_rst_n``
in         235 ps    scan        ``scan_en``, ``scan_in*``
out        235 ps    scan        ``scan_out*``
=========  ========  ==========  ============================================

2.3 vcp_packetizer
------------------

The packetizer's functional budgets are given in the following table.

=========  ========  ==========  ============================================
Direction  Budget    Derivation  Ports
=========  ========  ==========  ============================================
in         282 ps    corridor    ``blk0_*`` to ``blk3_*`` beats (``valid``,
                                 ``data``, ``exp``, and ``tile`` and ``pair``
                                 of lane 0), ``cfg_*``
out        282 ps    corridor    ``blk0_credit`` to ``blk3_credit``, ``sts_*``
in         141 ps    reset       ``core_rst_n``
in         500 ps    egress      ``eg_credit``
out        500 ps    egress      ``eg_valid``, ``eg_sop``, ``eg_eop``,
                                 ``eg_data*``, ``eg_active``
in         235 ps    scan        ``scan_en``, ``scan_in*``
out        235 ps    scan        ``scan_out*``
=========  ========  ==========  ============================================

2.4 Derivation
--------------

Every signal port between a partition and the top meets a register
station of the top in the north corridor. The corridor budget is 30 % of
the period and is split as given in the following table.

=============================================  ========
Part of a station hop                          Delay
=============================================  ========
station clock-to-output or setup               60 ps
up to 100 um of buffered corridor wire         130 ps
clock offset between station and partition     20 ps
margin for the top's repair                    72 ps
total (30 % of 941 ps)                         282 ps
=============================================  ========

The remaining 70 %, less the clock uncertainty, belongs to the path
between the pin and the partition's register. The other budgets are
derived as given in the following table.

===========  =======  ===================================================
Budget       Share    Derivation
===========  =======  ===================================================
reset        15 %     a reset station of the top beside each partition's
                      ``core_rst_n`` pin: clock-to-output 60 ps, under
                      30 um of wire 30 ps and 51 ps of margin; the rest
                      of the period feeds the partition's reset tree
egress       500 ps   the specification's 470 ps at the top's ``eg_*``
                      pins and 30 ps for about 30 um of buffered wire
                      across the corridor
scan         25 %     the specification's 25 % at the top's scan ports
===========  =======  ===================================================

The 20 ps of clock offset stands for the difference between the clock of
a station and the mean clock of the partition's registers. In the routed
assembly at SS the partitions' mean arrivals lie from 414.4 to 444.5 ps,
within 20 ps of the top registers' mean of 425.1 ps, but the top's own
registers spread from 370.6 to 473.4 ps, so a station can be clocked
further than 20 ps from its partition's mean. Lane 2's ``vis_gain``
station registers arrive at 473.4 ps against that lane's mean of
442.7 ps. The flat timing of the assembly (``make flat-timing``) times
the offsets as built. These arrivals come from the clock report at
commit 785b925 on the routed databases of commit 946a170.

3. Clock budgets
================

3.1 Budgets
-----------

Insertion is the late arrival of the rising ``core_clk`` edge at a
flip-flop or SRAM clock pin, with the SDC's 5 % derate, counted from the
partition's clock pin. Skew is the spread of those arrivals. The clock
budgets are given in the following table. They hold for every partition
instance in the functional and the shift mode at SS and at FF.

==========================================================  ==========
Budget                                                      Limit
==========================================================  ==========
insertion, clock pin to any flip-flop or SRAM clock pin     220 ps
skew among those sinks                                      50 ps
==========================================================  ==========

``make clock-report`` (scripts/clock_report.tcl) times the assembly flat,
judges each partition instance against these budgets from the output of
the top's buffer that drives its pin, and fails on any miss. The top's
share of the flat insertion and skew limits is planned in the
specification, section 8.1.

3.2 Measured trees
------------------

``make partition-clock`` (scripts/partition_clock.tcl) times each routed
partition alone under its own SDC, with its extracted parasitics. The
SDC's ``BUFx4_ASAP7_75t_R`` driver is left off ``core_clk`` and the pin
is given a 20 ps transition, near the 15 to 16 ps that the top's chain
buffer gives at SS. The measurements are given in the following table,
each with the build that it was made on. The shift mode gives the same
ranges in that build. The arrivals at SRAM clock pins rest on
the macros' typical view, the only one there is, and are estimates.

==================  ======  ===================================  ==================  =======
Partition           Corner  Build                                Insertion           Skew
==================  ======  ===================================  ==================  =======
``vcp_lane``        SS      clean build of 3e4d24b               225.1 to 260.1 ps   35.0 ps
``vcp_lane``        FF      clean build of 3e4d24b               134.6 to 157.5 ps   23.0 ps
``vcp_packetizer``  SS      clean build of 3e4d24b               294.6 to 349.0 ps   54.4 ps
``vcp_packetizer``  FF      clean build of 3e4d24b               178.3 to 216.1 ps   37.7 ps
==================  ======  ===================================  ==================  =======

Both trees centre their SRAM clock pins in their flip-flops' arrival
range (``sram_clock_centred`` in the level's flow settings), and both
have the tree builder's delay buffers that overshoot their latest branch
behind no delay buffer taken out at the clock tree stage
(``flow/scripts/cts_trim.tcl``).

The lane is within its skew budget at both corners and within its
insertion budget at FF. At SS its insertion is over 220 ps because of the
depth of its tree: its latest sinks sit behind the root buffer, one level
buffer, delay buffers that balance their branch to the deepest one, a
leaf buffer and a clock gate, each 25 to 40 ps at SS.

The packetizer is within both budgets at FF and misses both at SS. Its
latest sinks are the 2,048 prefetch data registers (``entry_data``, up to
349.0 ps) and queue 0's input registers (up to 344.3 ps), behind the
queues' largest clock gates (256 to 268 registers each, three buffer
levels below the gate). These are the branches behind no delay buffer,
to which the clock tree stage balances the rest on its placement
estimate; from that estimate to the routed parasitics they grew by 22 to
24 ps, where the small gated branches grew by 2 to 7 ps. Its earliest
sink is queue 0's ``input_valid`` register (294.6 ps). The SRAM clock
pins lie at 317.4 to 321.5 ps, inside the flip-flops' range.

3.3 In the assembly
-------------------

The assembly's clock report is given for release 1.0.6 (commit fc9caa2,
``make clock-report`` in its ``make signoff``, run record of releases
1.0 to 1.0.6). Both of its partitions place their SRAM clock pins at a
fixed lead before their read registers. Its partition figures at SS in
the functional mode are given in the following table. Insertion counts
from the output of the top's buffer that drives the pin.

================  ===========  ==================  =======
Instance          Pin arrival  Insertion from pin  Skew
================  ===========  ==================  =======
``u_lane0``       170.4 ps     217.6 to 281.6 ps   64.1 ps
``u_lane1``       180.4 ps     217.7 to 281.7 ps   64.1 ps
``u_lane2``       168.2 ps     217.8 to 281.8 ps   64.1 ps
``u_lane3``       168.1 ps     217.6 to 281.7 ps   64.1 ps
``u_packetizer``  103.7 ps     268.2 to 361.2 ps   93.0 ps
================  ===========  ==================  =======

Every instance is over both budgets at SS. The lanes miss for the causes
given in section 3.2. The packetizer's earliest and latest sinks are two
queue SRAM clock pins outside its flip-flops' range, which set both its
insertion and its skew.

The flat figures of the same run are given in the following table. Both
modes meet the flat limits at both corners.

======  ==========  ========
Corner  Insertion   Skew
======  ==========  ========
SS      464.9 ps    93.0 ps
FF      289.2 ps    73.8 ps
======  ==========  ========

The flat skew at SS is the packetizer's own spread (371.9 to 464.9 ps),
and the top's registers lie inside it (384.3 to 450.4 ps). No clock
report has been run on an assembly with the packetizer's centred tree.
