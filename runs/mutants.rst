=====================
Mutants of the bench
=====================

The mutant check of ``vcp_top`` draws 30 one-bit mutants over all modules
and 20 more in control logic, and the bench must catch 26 and 14 of them.

The first run on the ten-run bench caught 25 of 30 and 17 of 20::

    FAIL  mutants      1 of 2 items passed, 298 s
        fail all: 83.333 % (at least 85), 25 of 30 caught
        note: survivor 20 (all): rtl/top/vcp_bridge_fabric.sv:44: '~core_reset_seen'
              stuck at 1 in 'request & acknowledge_seen & ~core_reset_seen'
        note: survivor 101 (control): rtl/lane/vcp_lane_readout.sv:93:
              'written_count >= COUNT_BITS'(BANK_BEATS)' stuck at 0

Survivor 101 only delays the read-out, and the bench then printed a longer
latency without failing. The workload run now fails on any dump stall, on
a packet rate under one per 16 cycles and on a latency over 18 cycles.

Survivor 20 loads ``ahb_hrdata`` when a core reset ends a read that the
core side had already answered. The interface now states that read data
holds through ERROR responses. The bench checks that in every fabric
cycle, and its reset sweep also cuts reads, each after a read of ``ID``.
A copy of the design with this mutant failed the ``min_reset`` run::

    BENCH FAIL at 12176.314 ns: ahb_hrdata changed from 56435031 to
    0a481d95 outside the end of an OKAY read

The run after both changes passed::

    PASS  mutants      2 of 2 items passed, 328 s

The following table lists the survivors of that run. No test at the ports
was found for them.

======  ==========================================  ==========================================
No.     Mutant                                      Why the ports do not show it
======  ==========================================  ==========================================
2       lane 3 ``consumed_pairs[3]`` inverted       issue waits for all four lanes, and the
                                                    other three still hold ``vis_ready``
24      one peak-entry clock gate on an inverted    the entry is written half a cycle early,
        clock                                       which a zero-delay simulation can not see
26      ``scaled_keep`` stuck at 1 in the tail      flow control and the commit rule already
        write                                       keep an aborted beat's tail entry unread
30      ``issue_pair`` bit 1 stuck at 0 in          only pair 0 is read before the commit, and
        ``exponents_ready``                         every exponent is final by then
95      ``pop`` stuck at 1 in ``discard_end``       needs ``CTRL.ENABLE`` to fall in the one
        (control)                                   cycle in which the beat that ends a discard
                                                    waits in the skid buffer
======  ==========================================  ==========================================
