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

The survivors of that run were mutants 2, 24, 26, 30 and 95, the same
five as in the run before the second round below.

Second round
============

The mutant check on commit 38ae551 caught 26 of 30 and 19 of 20::

    signoff run signoff/vcp_top.toml --only mutants --out <scratch>
    PASS  mutants      2 of 2 items passed, 519 s
        note: survivor 2 (all): rtl/lane/vcp_lane_readout.sv:164:
              u_lane3.u_readout.consumed_pairs[3] inverted in
              'consumed_pairs <= consumed_pairs + 1'b1;' (Yosys's $mux, pin A, bit 3 of 5)
        note: survivor 24 (all): rtl/common/vcp_clock_gate.sv:11:
              u_lane0.u_bank.g_bank[0].u_capture_gate.clk inverted at pin CLK
              of u_lane2.u_peak.g_entry[8].u_entry_gate.u_icg
        note: survivor 26 (all): rtl/lane/vcp_lane.sv:127:
              u_lane1.u_scaler.scaled_keep stuck at 1 in
              'scaled_keep & (scaled_channel == 4'd15)'
        note: survivor 30 (all): rtl/lane/vcp_lane_readout.sv:95:
              u_lane1.u_readout.issue_pair[1] stuck at 0 in ... exponents_ready
        note: survivor 95 (control): rtl/top/vcp_beat_issue.sv:68:
              u_beat_issue.pop stuck at 1 in 'pop & discarding'

Survivor 95 ends a discard when the beat with ``dump_last`` is at the head
of the skid buffer while ``CTRL.ENABLE`` is clear. The beat is then taken
again as beat 0 of a tile once ENABLE is set, and it drops a tile that
does not exist. The beat stays at the head only when it enters the buffer
in the cycle before ENABLE falls or in the next one, since the port
closes a cycle late. The bench could not place an AHB write to that
cycle, because the crossing into the core domain takes one of two
latencies depending on the phase of ``fab_clk`` within the core period.
The bench now presents such accesses only at ``fab_clk`` edges 355 to
462 ps after a core edge, where all later fabric edges of the transfer
stay on the same side of the core edges, so the latency repeats exactly.
``+test=malformed`` measures the cycle in which the port closes after such
a write that clears ENABLE, and then releases the last beat of a discard
in each of the four cycles up to it. A copy of the RTL with the mutant
failed::

    BENCH FAIL at 12766.314 ns: DROP_COUNT after discards ended as ENABLE fell
    (0010) reads 00000014, expected 00000012

The same change altered the course of ``+test=min_reset`` from its random
start (18,850 cycles instead of 18,704, with no mutant selected), and
mutant 21 (``access_done`` not gated by ``core_reset_seen``, caught in the
first round) survived the next check. It loads ``ahb_hrdata`` only when the
synchronized acknowledge and core reset state rise in one fabric cycle,
which the reset sweep of ``+test=min_reset`` had met by chance. That run
now adds a core reset in each core cycle from 0 to 20 after a gain read
presented at the fixed phase, so that one of them always meets the answer. A
copy of the RTL with mutant 21 failed in every one of six random starts
tried, for example::

    BENCH FAIL at 17570.314 ns: ahb_hrdata changed from 56435031 to 074b14d8
    outside the end of an OKAY read

The check on commit cf62931 catches 26 of 30 and all 20::

    PASS  mutants      2 of 2 items passed, 542 s
        all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
        control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
        note: survivor 2 (all): ... u_lane3.u_readout.consumed_pairs[3] inverted ...
        note: survivor 24 (all): ... u_lane2.u_peak.g_entry[8].u_entry_gate.u_icg
        note: survivor 26 (all): ... u_lane1.tail_write
        note: survivor 30 (all): ... u_lane1.u_readout.exponents_ready

The following table gives the figures before and after.

=========================  ===============  ===============
Draw                       38ae551          cf62931
=========================  ===============  ===============
all (26 of 30 needed)      26 (86.7 %)      26 (86.7 %)
control (14 of 20 needed)  19 (95 %)        20 (100 %)
=========================  ===============  ===============

Survivors
=========

The following table lists the survivors of the last check. For each, the
reason is given why no test at the ports can catch it. Each mutant was
also applied to a copy of the RTL, and the bench passed on it in all
twelve runs of ``designs/vcp_top.json`` and in 32 more (seeds 20 to 27 of
``backpressure``, ``gaps``, ``core_reset`` and ``malformed``).

======  ==========================================  ==========================================
No.     Mutant                                      Why the ports do not show it
======  ==========================================  ==========================================
2       lane 3 ``consumed_pairs[3]`` inverted       bit 3 of lane 3's count of read pairs flips
        while it holds                              in every cycle in which it holds, so lane
                                                    3 claims eight pairs too many or too few in
                                                    alternate cycles. Too few only stalls issue
                                                    for single cycles under link backpressure,
                                                    where no rate is specified. Too many is
                                                    masked by lanes 0 to 2, which issue waits
                                                    for and which run at most five cycles ahead
                                                    of lane 3 (the framer takes lane 3's beats
                                                    last). A tail entry was rewritten at least
                                                    13 cycles after its read in every run, so
                                                    five cycles of early issue never overwrite
                                                    an unread entry.
24      one peak-entry clock gate on an inverted    the entry is written half a cycle early
        clock                                       with the value that it takes at the next
                                                    edge, which a zero-delay simulation can not
                                                    tell apart
26      ``scaled_keep`` stuck at 1 in the tail      lane 1 also writes the tail entry of the
        write                                       next expected channel-15 beat in idle
                                                    cycles, with stale data. Flow control keeps
                                                    that entry free of unread data, and the
                                                    beat itself overwrites it before it is read
30      ``issue_pair`` bit 1 stuck at 0 in          only pair 0 is read before the commit, and
        ``exponents_ready``                         pairs 2 and later start at least 15 cycles
                                                    after it, when every exponent is final
======  ==========================================  ==========================================

The same draw on the RTL with the patches of ``eco/``, in CI at commit
0cc2769 with the locked testbench of that commit, left the same four
survivors (86.7 % of all, 100 % of control); lines 164 and 95 of
``vcp_lane_readout.sv`` are lines 187 and 99 of the patched copy.

The margins given for mutant 2 were measured with a probe of the lanes'
internal signals in a scratch build, on ``+test=backpressure``,
``+test=gaps``, ``+test=core_reset`` and ``+test=malformed``; the probe is
not part of the bench. No formal proof was run for any survivor.
