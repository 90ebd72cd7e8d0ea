==========================
Cochem-VCP Design Review
==========================

1. Findings
===========

The findings of the architecture plan's review are listed below. Each
was worked as a concrete case, and the plan or the specification was
changed for it. The following table keeps the result. Runs are named as in the testbench
(``+test=NAME``) and the flow (``runs/``). The state of a testbench run is
its verdict in the bench check of the top's whole sign-off in release
1.0.6 (fc9caa2, ``runs/release.rst``, the part on release 1.0.6), which ran every test
named here and passed. The state of a physical finding is taken from
the whole sign-off of every level in that release and from
``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 22 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - At 16 baselines per lane, channel 15 of pair 0 arrives 7 beats
       before the end of a tile, and the header reaches the pins about 22
       cycles after the last beat, against 18. Tile and gain addressing
       were written for 32 only.
     - high
     - ``BASELINES_PER_LANE`` stays 32; tile bits and gain address are
       derived from it in the RTL.
     - ``+test=workload`` (``tile_latency_cycles``); the lane simulation
       at 16 (``make lane16``), recorded as a known miss
     - met at 32 (14 cycles); known miss at 16 (22 cycles)
   * - R2
     - With credits late, the framer's queue reads fall on the cycles of
       the next pair's writes, so a packet gets a bubble or a beat is
       lost.
     - medium
     - Writes take priority; a two-beat prefetch buffer per lane feeds
       the framer, which starts only with all eight payload beats
       buffered.
     - ``+test=gaps`` (random dump gaps, delayed credits, small link
       pools; the link partner model checks every packet for ten
       consecutive beats)
     - passes
   * - R3
     - With credits held back a queue fills, and beats already in the
       corridor are dropped when the full flag arrives.
     - medium
     - Each lane sends block beats only against queue credits
       (``blk_credit``).
     - ``+test=backpressure`` (credits held for 1,100 cycles, then
       shorter holds; every baseline checked afterwards)
     - passes
   * - R4
     - During a core reset an AHB request is never acknowledged and the
       bus stalls; a stale request is replayed after the reset; an access
       in the first cycle after ``fab_rst_n`` is lost.
     - high
     - Four-phase handshake, each domain sees the other's reset state,
       ERROR while the core is in reset, the core side acts only after
       seeing the request low once, ``fab_rst_n`` timed synchronous.
     - ``+test=core_reset`` and ``+test=fab_reset`` (each reset alone in
       mid-traffic and from a random state of its domain, with an access
       in the first cycle after it); ``+test=min_reset`` (both resets at
       their minimum length from a random start, each reset alone and
       both together at each fabric cycle of a gain access, a core reset
       at each core cycle around the answer to a read, and an access in
       each fabric cycle after ``core_rst_n`` rises, of which at most the
       first eight may end in ERROR)
     - passes
   * - R5
     - After a core reset alone the egress credit count is wrong in both
       directions, and a cut packet leaves the partner out of step.
     - high
     - Counter starts at zero, ``eg_active`` low in reset, the partner
       drops a cut packet and returns a credit per free slot.
     - ``+test=core_reset`` with the link partner model; ``+test=meet``
       (credits held high through a core reset are ignored, the first
       credit in the first cycle of ``eg_active`` counts, and a packet
       leaves on exactly ten credits)
     - passes
   * - R6
     - ``dump_ready`` is still high at the first edge of a core reset, the
       gain table can be written with a zero word, and a reset in
       mid-tile leaves the beat count out of step for good.
     - high
     - Registered reset closes ``dump_ready`` and ``eg_valid``, SRAM
       enables are held low in reset, the first beat after reset is beat
       0, and ``dump_last`` against the count drops a bad tile.
     - ``+test=core_reset`` (resets at random beats mid-tile and from
       random dump traffic, the gain table read back after each),
       ``+test=malformed``
     - passes
   * - R7
     - The row of partitions summed to 385 um against a 372 um outline.
     - medium
     - Floorplan recomputed with a west column, about 378 x 189 um.
     - the floorplan and scan check (``scripts/check_floorplan.tcl``) in
       CI; die 348.04 x 171.32 um after the first synthesis, 374.45 x
       177.32 um with the packetizer's routable floorplan
       (``runs/packetizer_floorplan.rst``, ``runs/top_congestion.rst``)
     - met: routed at 374.45 x 177.32 um
   * - R8
     - Early macro clocks do not remove the 55 ps macro hold at the fast
       corner, so every macro input misses by 5 to 15 ps.
     - medium
     - One or two hold buffers budgeted per macro input, a 5 um strip
       kept along each macro pin edge.
     - fast-corner hold of each partition (``runs/clock_tree.rst``) and
       ``make hold-buffers``
     - met: the packetizer holds +8.1 ps at FF at its sign-off in
       release 1.0.6 (its SRAM write-data pins were at -6.5 ps before
       the eco stage, ``runs/closure.rst``); hold buffers are 4.67 %
       (lane), 4.61 % (packetizer) and 8.36 % (top) of cell area
       (``make hold-buffers``)
   * - R9
     - About 1,375 packetizer pins do not fit its north edge at two M5
       tracks a pin.
     - medium
     - Partition pins on M3 and M5, the edge divided among ``blk_`` and
       ``eg_``.
     - the packetizer's pin placement and the floorplan check, which holds
       same-layer pins two tracks apart (``runs/packetizer_pin_spacing.rst``)
     - met: the packetizer routes with no DRC violation
   * - R10
     - About 300 west-edge pins can not reach the corridor past
       ``u_lane0``.
     - medium
     - A west column of the top holds the AHB slave and spreads the
       pins along the edge.
     - the top's pin placement and the floorplan check
     - met: the top's routing and DRC checks pass in release 1.0.6;
       its route stage's global route leaves 168 congested cells, and
       one net drawn across the lanes, which the eco stage routes round
       through the corridor (0 violations)
   * - R11
     - Beats 0 to 240 of a tile arrive, then a 40-cycle gap, then an
       early ``dump_last``. Pair 0 is complete, so its packet could leave
       with a good CRC before the tile is dropped, and lanes dropping at
       different times would mix baselines in every later packet.
     - high
     - A lane may read ahead, but sends no block beat of a tile until
       the tile's last beat has arrived with ``dump_last``; an abort
       flushes the read-out in every lane at the same beat.
     - ``+test=malformed``
     - passes
   * - R12
     - An asynchronously asserted core reset pulls ``dump_ready``,
       ``eg_valid`` and the SRAM enables down in mid-cycle, inside the
       neighbours' capture window and the macros' setup window.
     - high
     - Both edges of ``core_rst_n`` pass a two-flop synchronizer of plain
       flip-flops and a register before any logic, port gate or enable;
       the minimum reset length includes that delay.
     - ``+test=core_reset``, ``+test=min_reset``; the crossings check
       of the whole sign-off run
     - passes; the crossings check passes at every level
   * - R13
     - After an early ``dump_last`` the block discarded beats up to the
       next ``dump_last``, so the next complete tile was lost as well.
     - medium
     - After an early ``dump_last`` the next beat is beat 0; beats are
       discarded to the next ``dump_last`` only when beat 255 comes
       without one.
     - ``+test=malformed`` (also with ``CTRL.ENABLE`` falling in each
       cycle around the beat that ends a discard), ``+test=core_reset``
     - passes

2. Checked and sound
====================

The review also worked these parts of the plan through and found them
sound: the lanes' ownership of baselines, the bank addressing (15 x 16 =
240 words), the block beat size and the packet order, 240 read cycles per
256-beat tile and 62.5 % egress load, the reuse margins of the banks, the
tail buffer and the exponent table, the 218 ps macro read with its 10 %
derate, 420 ps of planned insertion against 595 ps and 70 ps of planned
skew against 100 ps, the split of the IR drop limit, and the partition
sizes at 54 % utilization with the macros' real sizes.

3. Findings on the release 1.1 plan
===================================

The plan for release 1.1 (a repeatable build, the top routed without
overflow, the packetizer's clock tree and one sized packetizer outline)
had its own review. Its findings are listed in the following table.
Each state is that of the run or test named, and a finding whose run
has not been made is open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 22 22 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1
     - A delay at the packetizer's clock root fixes no skew. Release
       1.0.5 read 274.3 to 369.0 ps (94.7 ps) against 260 to 370 ps and
       95 ps, the spread set by two queue clock pins (268.2 and
       361.0 ps) outside the flip-flops' 288.2 to 345.5 ps.
     - high
     - The queue clock pins are built into the flip-flops' range, and
       the packetizer's clock window and skew at SS and FF join the
       gate of every outline trial.
     - ``make partition-clock`` on each trial and on the release
       (``runs/packetizer_clock.rst``)
     - open: the stage centres the queue pins and takes out the tree
       builder's overshooting delay buffers; routed in the clean build
       of 3e4d24b the packetizer read 294.6 to 349.0 ps (54.4 ps) at SS
       and 178.3 to 216.1 ps (37.7 ps) at FF with every queue pin inside
       the flip-flops' range (runs/clock_tree.rst)
   * - P2
     - An incremental placement after the clock tree moves flip-flops
       and clock cells, which undoes the tree and the scan order (2,095
       of 3,353 scan-input hold buffers when chains stepped between
       clock gates).
     - high
     - Cells are padded at global placement so that the legalization
       after the tree moves little. No incremental placement follows
       the tree.
     - the trial gate's legalization growth and hold-buffer count
       (``runs/packetizer_floorplan.rst``)
     - open: padding is a setting no level uses; trial P1 with one
       site grew 27 % in legalization, against 10 %
   * - P3
     - Keeping the top's cells in their columns still left 840
       congested cells on nets joining the west column and the gain
       table, and 1,176 and 168 in releases 1.0.5 and 1.0.6. An
       east-west path below the corridor has no layer, and the rebuild
       of 7e11bd2 failed routing, DRC and LVS on ``scan_out[88]``.
     - high
     - One end of each crossing net, or a buffer on it, stands in the
       corridor before global route. A check after placement and
       after the clock tree fails on a top net with pins on both sides
       of a lane below the corridor. A route or eco stage whose
       detailed route ends with violations fails.
     - the crossing check and its bad-input test, and zero global-route
       overflow in two clean builds (``runs/top_congestion.rst``)
     - open: the route and eco stages fail on violations, and the
       route stage on any global-route overflow at the top (its
       allowance is 0); the check fails on its bad input and runs in
       ``make signoff``. The split runs after every repair and
       legalization keeps the corridor's cells in it
       (``flow/scripts/corridor.tcl``). In scratch builds on the
       7e11bd2 partitions' views and on 620c5a3's, each to the final
       stage, the top had 0 crossing nets at every stage,
       no overflow in either global route and 0 detailed-route
       violations; it has not been built twice, nor in a release
   * - P4
     - At 12,800 um2 the two-column packetizer outline can not hold both
       the 43.7 um channel and the 26.6 um north strip that routed, and
       two trials at 54 % already gave the placer the lane's 0.67
       density and failed.
     - high
     - A trial is made only from a sized plan of the strip's and the
       channel's track demand measured on the routed 45.5 % database,
       with M5 and M6 over the queues counted. At most two trials are
       made, or the outline stays listed.
     - the sizing record and each trial's gate figures
       (``runs/packetizer_floorplan.rst``)
     - no fit at 12,800 um2 on the measured demand, and trial P1
       failed its gate, so the outline stays listed
   * - P5
     - Clean builds 0850667 and fc9caa2 changed no partition input, yet
       the packetizer's setup read +21.8 and +36.4 ps and its late clock
       end 369.0 and 361.2 ps. A second top build from the same views can
       not show that.
     - high
     - Every stage of every level is run twice on the same input at
       the pinned thread count and must write the same database, and
       two clean builds must give identical partition views and top
       databases.
     - ``make repeat-check`` stage by stage (``runs/repeatability.rst``),
       and both clean builds' hashes in the release record
     - open: the scan stage's cause is removed, and the lane's
       floorplan to scan stages repeat; the eco stage's grouping of
       loads by handle is removed. ``make compare-builds`` compares two
       builds stage by stage. Two clean builds of 620c5a3 are compared
       for the lane only (``runs/repeatability.rst``); the packetizer's
       and the top's later stages are not run twice
