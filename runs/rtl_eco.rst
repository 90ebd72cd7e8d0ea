=======================================
RTL ECO: link credits and exponent mode
=======================================

1. Defects
==========

Two defects of the frozen RTL were found by tests that the locked
testbench gained after release 1.0.6.

A link credit raised in the cycle before ``eg_active`` rises was counted.
``vcp_packetizer_egress`` registers ``eg_credit`` into ``credit_return``
in every cycle out of the partition's reset, while ``eg_active``
(``active_reg & core_rst_n``) stays low in the first cycle after the
reset, since ``active_reg`` is set at that edge. With the partner's 255
credits the 8-bit counter reached 256 and wrapped to 0, so no packet
left; with a 12-slot partner a packet started on nine credits.

The exponent mode was taken when the read-out of a tile started.
``vcp_lane_readout`` loads ``context_fixed`` and ``context_value`` from
``cfg_exp_fixed`` and ``cfg_exp_value`` when pair 0's read starts, which
waits for queue room and for the tile before to leave the lane. Under a
held link a tile's last beat can be accepted before its read-out starts,
so a mode written between tiles reached the tile before the write.

No other input is taken in a cycle in which the block's own output says
that it is not ready: ``dump_valid`` is accepted only with
``dump_ready`` high, and the AHB address phase only with ``ahb_hready``
high (``rtl/top/vcp_dump_input.sv``, ``rtl/top/vcp_ahb_slave.sv``, read
for this record).

2. Fix
======

``rtl/`` stays as frozen. The patches under ``eco/`` are applied to a
copy by ``make eco-rtl``, and every level is built from that copy.

==============================  ==========================================
Patch                           Change
==============================  ==========================================
``eco/01_credit_gate.patch``    ``credit_return <= eg_credit & active_reg``
``eco/02_exponent_mode.patch``  the mode is captured into ``mode_fixed``
                                and ``mode_value`` at the tile's first
                                channel-15 write and handed to the context
                                registers at the read-out start, or taken
                                directly when both fall in one cycle
==============================  ==========================================

One capture register is enough because the tail buffer holds one tile:
the next tile's channel 15 can be written only after the pairs of the
tile before have been fetched, which is after its read-out started.

3. Bench
========

``signoff run --only lock,design,bench`` of the top, at commit c031003
with the locked testbench of that commit, on the frozen RTL
(``signoff/vcp_top.toml``) and on the patched copy
(``signoff/vcp_top_eco.toml``). Both design descriptions hold the same
twelve runs.

=====================================  ===============  ==============
Run                                    Frozen RTL       ECO RTL
=====================================  ===============  ==============
``+test=backpressure +seed=3``         fail             pass
``+test=meet +seed=10``                fail             pass
the other ten runs                     pass             pass
bench items                            14 of 16         16 of 16
=====================================  ===============  ==============

The two failures of the frozen RTL::

    fail run/test=backpressure,seed=3: BENCH FAIL at 11996.339 ns: packet 0 of
      good tile 15, beat 0 differs (expected/seen): EXPONENTS 44444444/10080838
    fail run/test=meet,seed=10: BENCH FAIL at 11354.106 ns: a packet left on
      nine credits

The workload figures are the same on both: 8.00 visibilities per cycle,
15.92 cycles per packet, 62.8 % egress load and 14 cycles of latency.

4. Throughput at 16 baselines per lane
======================================

The locked testbench applies the rate checks at every
``BASELINES_PER_LANE`` and keeps only the 18-cycle latency at 16 as a
listed miss (review R1). ``make lane16`` gave, at commit c031003:

=============================  ==========  ========  ===========
Figure                         Frozen RTL  ECO RTL   Requirement
=============================  ==========  ========  ===========
visibilities per cycle         8.00        8.00      at least 8
cycles per packet              15.73       15.73     at most 16
egress load                    63.5 %      63.5 %    at least 62.5 %
latency, last beat to header   22          22        at most 18 (miss)
=============================  ==========  ========  ===========

The frozen RTL's run was made on a copy of the checkout with an
unpatched ``build/eco/rtl``.
