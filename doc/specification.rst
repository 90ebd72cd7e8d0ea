====================================================
Cochem-VCP Visibility Compression and Packetizer
====================================================

1. Overview
===========

Cochem-VCP is the output stage of one cross-multiply array of the
correlator. It takes complex visibilities from the accumulator array,
scales each baseline by its own gain, transposes every tile from
channel-major to baseline-major order, compresses the samples to 8-bit
mantissas with a 4-bit exponent per baseline and tile, and sends them as
CRC-protected packets over a 256-bit credit-based egress link. The chip
carries sixteen such stages.

The block is built as a top level (``vcp_top``) with two hardened
partitions: the lane (``vcp_lane``, instances ``u_lane0`` to ``u_lane3``)
and the packetizer (``vcp_packetizer``, instance ``u_packetizer``). It is
implemented in ASAP7 at 1.0625 GHz.

The following table gives the main figures.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Core clock ``core_clk``         1.0625 GHz (941 ps), SS 0.63 V 100 C
Fabric clock ``fab_clk``        500 MHz (2,000 ps), asynchronous to core
Input rate                      8 visibilities per cycle, sustained
Output rate                     one 10-beat packet per 16 cycles (62.5 %)
Latency                         at most 18 cycles, last beat to header
Baselines                       2,048 (``BASELINES_PER_LANE`` = 32)
Channels per tile               16
Memories                        13 single-port SRAM macros
==============================  ==========================================

2. Data formats
===============

2.1 Tiles and beats
-------------------

A tile holds 16 channels of 4 x ``BASELINES_PER_LANE`` baselines. With
``BASELINES_PER_LANE`` = 32 that is 16 channels by 128 baselines, or
2,048 visibilities in 256 dump beats, and 2,048 baselines make 16 tiles.
The names below are used throughout.

====================  ====================================  ===========
Symbol                Definition                            Value at 32
====================  ====================================  ===========
``BPL``               ``BASELINES_PER_LANE``                32
``PAIRS``             ``BPL`` / 2, beats per channel        16
``BEATS``             16 x ``PAIRS``, beats per tile        256
``TILE_BITS``         log2(512 / ``BPL``)                   4
``PAIR_BITS``         log2(``PAIRS``)                       4
====================  ====================================  ===========

Beats arrive channel-major. Beat *b* of a tile (0 to ``BEATS`` - 1)
carries channel *c* = *b* / ``PAIRS`` and group *j* = *b* mod ``PAIRS``,
which is the tile's baselines 8 *j* to 8 *j* + 7 in slots 0 to 7. Slot
*s* occupies ``dump_data[64s+63:64s]``, with the real part in the low 32
bits and the imaginary part in the high 32 bits, both two's complement.

The tile number *t* is taken from ``dump_tile`` at beat 0 of each tile.
Its value on later beats is ignored. Tile *t* holds the global baselines
4 x ``BPL`` x *t* to 4 x ``BPL`` x *t* + 4 x ``BPL`` - 1, so baseline
8 *j* + *s* of tile *t* is global baseline 4 x ``BPL`` x *t* + 8 *j* + *s*.

Lane *k* (0 to 3) takes slots 2 *k* and 2 *k* + 1 of every beat.

The block is built and signed off with ``BPL`` = 32. The value 16 is only
simulated, from a copy of the top that passes the parameter on to its
partitions (``make lane16``), because a hardened partition is
instantiated without a parameter override. Its
pair *j* is the two baselines 8 *j* + 2 *k* and 8 *j* + 2 *k* + 1.

2.2 Gains
---------

Each baseline has a 16-bit gain: an unsigned 12-bit mantissa *m* in bits
[11:0] and a 4-bit shift *h* in bits [15:12]. The gain is
*m* x 2^-(11 + *h*), so *m* = 2,048 with *h* = 0 is unity.

The gain table is one 256 x 128 SRAM. Word *w* holds the gains of global
baselines 8 *w* to 8 *w* + 7, baseline 8 *w* + *s* in bits
[16s+15:16s]. Beat *b* of tile *t* reads word *t* x ``PAIRS`` + *j*.

2.3 Scaling
-----------

Each part *x* (real or imaginary, 32-bit signed) of a visibility is
scaled as follows, with *R* = 11 + *h*::

    p = x * m                         (44-bit signed product)
    q = (p + 2^(R-1)) >> R            (arithmetic shift: round half up)
    y = min(max(q, -32767), 32767)    (symmetric saturation)

A sample is saturated when *q* lies outside -32,767 to 32,767. Each
saturated part adds one to the saturation count (register ``SAT_COUNT``),
including parts of a tile that is dropped later.

2.4 Peak and exponent
---------------------

The magnitude of a scaled visibility is max(\|re\|, \|im\|), at most
32,767. The peak of a baseline in a tile is the largest magnitude over its
16 channels. Its exponent is::

    e = max(0, bitlength(peak) - 7)   (0 to 8)

so that peak >> e is at most 127. With ``CTRL.EXP_FIXED`` set, every
baseline takes ``CTRL.EXP_VALUE`` (0 to 15) instead. The control bits are
sampled when a tile's channel 15 begins to arrive at the lanes and hold
for the whole tile. Software changes them only between tiles, that is,
after a tile's last beat is accepted and before the next tile's first
beat.

2.5 Quantization
----------------

Each scaled part *y* of a baseline with exponent *e* becomes an 8-bit
two's complement mantissa::

    r = (e > 0) ? 2^(e-1) : 0
    v = min(max((y + r) >> e, -127), 127)

2.6 Packets
-----------

A tile gives ``PAIRS`` packets. Packet *j* carries the tile's baselines
8 *j* to 8 *j* + 7, which are pair *j* of each lane, in ten consecutive
beats: a header, eight payload beats and a trailer.

The header beat contains the following fields. Unlisted bits are zero.

===========  ===============  ==============================================
Bits         Field            Value
===========  ===============  ==============================================
[7:0]        ``SYNC``         0xA5
[15:8]       ``SOURCE``       ``CTRL.SOURCE_ID`` in the core cycle before
                              the header is at the pins
[31:16]      ``SEQUENCE``     number of packets sent since core reset before
                              this one, modulo 2^16 (0 for the first)
[42:32]      ``BASELINE``     4 x ``BPL`` x *t* + 8 *j*, first global baseline
[79:48]      ``EXPONENTS``    exponent of baseline 8 *j* + *i* in [51+4i:48+4i]
===========  ===============  ==============================================

Payload beat *i* (0 to 7) holds baseline 8 *j* + *i*, channel *c* in bits
[16c+15:16c] with the real mantissa in the low byte and the imaginary
mantissa in the high byte.

The trailer holds the CRC-32 in bits [31:0] and zeros elsewhere. The CRC
is the one of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF, final complement), computed over the 288 bytes of the header
and payload beats in order, byte *n* of a beat being bits [8n+7:8n]. It
equals the zlib ``crc32`` of those bytes, and the check value of the
ASCII string "123456789" is 0xCBF43926.

3. Operation
============

3.1 Data path
-------------

The top accepts a dump beat in every cycle with ``dump_valid`` and
``dump_ready`` both high. A beat that is not accepted may be changed or
withdrawn. A two-entry registered skid buffer holds accepted beats. The
top issues a beat from it to all four lanes when every lane's
``vis_ready`` was high in the previous cycle, ``CTRL.ENABLE`` is set and
the gain table is not taken by an AHB access. Issue reads the gain
word, and the beat with its 32 gain bits per lane reaches the lanes two
cycles later through one pipeline station per lane.

A lane scales its two visibilities in three cycles, writes channels 0 to
14 of the tile into one bank of its ping-pong transpose buffer (word
*c* x ``PAIRS`` + *j*) and channel 15 into a 16-entry tail buffer, and
updates the peak of both baselines in a one-cycle read-modify-write of
its peak table. When channel 15 of pair *j* passes, the exponents of the
pair are written into an exponent table and the peak entries restart
with the next tile.

Read-out of a tile starts once its bank is complete (channel 14 written)
and the exponents of pair 0 are final. For each pair the lane reads 15
bank words and one tail entry, quantizes them with the pair's exponents
and sends two 256-bit block beats, the even baseline first, each with its
exponent, tile number and pair index. Reading pair *j* waits for the
exponents of pair *j*. A lane sends a block beat only against a credit
for a free slot in its packetizer queue (64 credits after reset, one
returned on ``blk_credit`` per slot freed), and it sends no block beat of
a tile before the tile's last beat has arrived with ``dump_last``. The 64
credits stand for the 64 queue slots. A credit returns when its beat
moves from the queue, or past an empty queue, into the prefetch buffer,
which has its own full flags.

The packetizer writes each block beat into its lane's 64 x 256 queue and
its exponent into a parallel FIFO. Writes take priority over reads. A
two-beat prefetch buffer per lane is refilled from the queue in cycles
without a write. The framer starts packet *j* when all eight payload
beats are in the prefetch buffers and it holds at least ten link
credits, so a packet always leaves in ten consecutive cycles. The header
takes the tile number and pair index that lane 0 sent with its even beat.

3.2 Flow control
----------------

``dump_ready`` comes from a register and is high while the skid buffer
has room and ``CTRL.ENABLE`` is set, so no beat is accepted while the
block is disabled. Clearing ``CTRL.ENABLE`` pauses the input between two
beats, and a tile in progress continues when it is set again.
``dump_ready`` falls when issue stops, which happens when a lane can not
store the next beats or while the gain table serves an AHB access, and
within four core cycles after ``core_rst_n`` falls.

A lane keeps ``vis_ready`` high only while it can store the next eight
beats beyond those that it has received: channels 0 to 14 of a tile need
the bank that the tile before last has finished reading, and channel 15
of pair *j* needs the tail and exponent entries of pair *j* of the tile
before.

The egress credit counter is zero after a core reset, rises by one for
every credit that it accepts on ``eg_credit`` (4.3) and falls by one for
every beat sent. A credit counts from the cycle after the one in which
``eg_credit`` is high. The counter reaches at most 255, so the link
partner never holds more than 255 credits outstanding. A partner pool of
16 beats or more, with credits returned within four cycles of a beat's
arrival, sustains the full egress rate.

3.3 Framing
-----------

The top counts accepted beats from 0 to ``BEATS`` - 1. A tile whose beat
``BEATS`` - 1 arrives with ``dump_last`` is good. The other cases drop the
tile in every lane, set ``STATUS.FRAME_ERR`` and add one to
``DROP_COUNT``.

==================================  =========================================
Case                                Outcome
==================================  =========================================
``dump_last`` on beat ``BEATS``-1   tile good, ``TILE_COUNT`` + 1
``dump_last`` on an earlier beat    tile dropped with that beat, the next
                                    accepted beat is beat 0 of a new tile
beat ``BEATS``-1 without            tile dropped with that beat, accepted
``dump_last``                       beats are discarded up to and including
                                    the next one with ``dump_last``, and the
                                    beat after it is beat 0
==================================  =========================================

The top tells the lanes of a dropped tile with a one-cycle ``vis_abort``
in place of the beat that showed the error. An abort and the discarded
beats need neither lane space nor the gain table. A lane then discards the
tile, stops any read-out that it had started, and writes the next beat
as beat 0 into the same bank. No packet of a dropped tile leaves.

3.4 Latency and throughput
--------------------------

A tile takes ``BEATS`` cycles to arrive and 15 x ``PAIRS`` cycles to read
out, and its ``PAIRS`` packets take 10 x ``PAIRS`` egress cycles. Without
backpressure (at least ten link credits whenever a packet is ready) the
header of packet 0 of a tile is at the pins at most 18 cycles after the
cycle in which the tile's last beat is accepted.

4. Control port
===============

4.1 AHB-Lite slave
------------------

The AHB-Lite slave runs on ``fab_clk`` and takes word (32-bit) transfers.
Every access crosses into the core domain through a four-phase request
and acknowledge handshake, and the slave inserts wait states until the
core side answers, which takes about five wait states for a register
and seven for a gain access, and at most seven and nine. A transfer ends
with ERROR (two cycles, as AHB-Lite defines) when ``ahb_hsize`` is not
word or ``ahb_haddr[1:0]`` is not zero, and such a transfer has no
effect. A transfer also ends with ERROR while the core domain is in
reset, and for at most eight ``fab_clk`` cycles after ``core_rst_n``
rises, while the fabric side still sees the reset through its
synchronizer. ``ahb_htrans[0]`` is not used, so SEQ and NONSEQ are
treated alike, and BUSY as IDLE.

4.2 Registers
-------------

Registers live in the core domain. The following table gives the map.
Addresses 0x01C to 0xFFC read as zero and ignore writes.

=======  ================  ====  ===========  ===============================
Address  Name              Type  Reset        Content
=======  ================  ====  ===========  ===============================
0x000    ``ID``            RO    0x56435031   block identifier
0x004    ``CTRL``          RW    0x00000000   [0] ``ENABLE``, [1] ``EXP_FIXED``,
                                              [5:2] ``EXP_VALUE``,
                                              [15:8] ``SOURCE_ID``
0x008    ``STATUS``        W1C   0x00000000   [0] ``FRAME_ERR``
0x00C    ``TILE_COUNT``    WC    0            good tiles accepted
0x010    ``DROP_COUNT``    WC    0            tiles dropped
0x014    ``PACKET_COUNT``  WC    0            packets sent (trailer beats)
0x018    ``SAT_COUNT``     WC    0            saturated parts (2.3)
0x1000   ``GAIN``          RW    none         gain window, 1,024 words
=======  ================  ====  ===========  ===============================

WC counters are 32 bits, wrap, and are cleared by any write; a read
leaves them unchanged. A read returns the register as it stands in one
core cycle between its address phase and its response. An event counts
at most ten core cycles after its beat leaves the skid buffer, or two
after a trailer is at the pins. Unlisted bits of ``CTRL`` and ``STATUS``
read as zero. A write to ``ID`` or to an unmapped address ends with OKAY
and has no effect. Word *a* of the gain window (address 0x1000 + 4 *a*)
holds the gains of global baselines 2 *a* (bits [15:0]) and 2 *a* + 1
(bits [31:16]), which are bits [32(a mod 4)+31 : 32(a mod 4)] of table
word *a* / 4. A write is a read-modify-write of the table word in the
core domain.

4.3 Requests that meet
----------------------

=======================================  =======================================
Case                                     Outcome
=======================================  =======================================
AHB gain access against dump traffic     the access takes the table for its read
                                         and write cycles and issue stops, so
                                         beats whose gain fetch follows the
                                         write see the new gain; where that
                                         falls in the dump stream is free
Gain write                               the word is read and written back
                                         whole in consecutive core cycles, so
                                         no other gain changes
Core reset during an AHB access          ERROR; a write may or may not have
                                         taken effect, never in part
Fabric reset during an AHB access        the access is abandoned; a write may
                                         or may not take effect, never in part;
                                         the next access waits until the core
                                         side has finished the old one
Credits in a cycle with ``eg_active``    ignored, and the counter restarts
low                                      at zero
Counter clear and a counted event in     the event counts after the clear,
one cycle                                so the counter reads 1
``STATUS`` write and a dropped tile in   ``FRAME_ERR`` stays set
one cycle
``dump_last`` against the beat count     3.3
=======================================  =======================================

5. Clocks and resets
====================

``core_rst_n`` may be asserted and released at any time. Both edges pass
through a two-flop synchronizer of plain flip-flops and one more register
before they reach any logic, port gate or SRAM enable. ``fab_rst_n`` is
asserted and released in step with ``fab_clk`` and acts as a synchronous
reset of the fabric domain. Each domain sees the other's reset state
through a two-flop synchronizer.

The following table gives what a reset of one domain alone does and how
long it must last.

============  =========================================  ====================
Reset         Effect                                     Minimum length
============  =========================================  ====================
core_rst_n    all core state cleared except the gain     16 ns (8 ``fab_clk``
              table; ``dump_ready``, ``eg_valid`` and    and 17 ``core_clk``
              ``eg_active`` low; AHB accesses end in     cycles)
              ERROR; the next accepted beat is beat 0
fab_rst_n     AHB slave and fabric half of the bridge    4 ``fab_clk``
              cleared; the core half drops its           cycles
              acknowledge; an access can start in the
              first cycle after release
============  =========================================  ====================

Outside scan shift both clocks run at their rated periods, in any phase
relation, and the minimum reset lengths hold there. The core reset's
minimum length is set by the handshakes with the fabric domain, which
must see the reset through their synchronizers. Core state itself clears
within the synchronizer delay and two cycles.

After ``core_rst_n`` is released, ``dump_ready`` stays low until software
sets ``CTRL.ENABLE``, and ``eg_active`` rises within four core cycles.
The link partner drops a packet that was cut by the reset and, once
``eg_active`` is high, returns one credit for each free slot.

6. Scan and test
================

Both clock ports run at 100 MHz in scan shift, with ``scan_en`` high and
both resets inactive. Every flip-flop except the reset synchronizers is
on a scan chain of at most 250 flip-flops, and no chain mixes clock
domains. Clock gates take ``scan_en`` on their test enable.

7. Floorplan
============

7.1 Outline
-----------

The die is a rectangle with its long edge north. The partitions stand in
one row along the south edge, and a corridor across the full width above
them holds the top's own logic, the pipeline stations and every horizontal
top route. From west to east the row holds the west column (AHB-Lite
slave and the fan-in of the west-edge pins), ``u_lane0``, ``u_lane1``,
the gain column with the 256 x 128 gain table, ``u_packetizer``,
``u_lane2`` and ``u_lane3``. Lanes 2 and 3 are the lane abstract mirrored
about the vertical axis, so every lane has its ``blk_`` pins at the
corner nearest the packetizer. The packetizer is shorter than the lanes
and stands with its north edge on the corridor. The strip below it is
open to the top's cells.

Inside the packetizer the four queues stand in two columns at the west
and east edges, two high, with their pin edges facing a channel of
43.7 um between them that holds most of the logic. A queue's write and
read data then run across the channel only, and no queue wire passes the
other queues. A strip of 26.6 um above the columns takes the north pins
and turns the lanes' beats into the channel. In the first floorplan, with
the columns facing a 23 um channel below a full-width logic block, M3 and
M5 overflowed over the whole width (runs/packetizer_congestion.rst), and
the second, with a 16.6 um strip, overflowed above the west column
(runs/packetizer_floorplan.rst).

The sizes were derived from the first full synthesis at 54 % utilization
and are given in the following table.

====================  ===================  ========================================
Region                Size (um)            Derivation
====================  ===================  ========================================
``vcp_lane``          49.03 x 139.32       width set by 481 north pins at two M5
                                           tracks each; height sets the row
``vcp_packetizer``    112.32 x 123.39      two SRAM columns 43.7 um apart and
                                           26.6 um of core above them for 1,378
                                           north pins at 80 nm; 45.5 %, since
                                           floorplans at 54 % did not route
gain column           31 wide              16.72 um macro, 13 um along its pin
                                           edge for halo, hold buffers and the
                                           turn of its wires, 1 um to the
                                           packetizer
corridor              34 high              horizontal top routes and stations
die                   374.45 x 177.32      partitions, west column, corridor,
                                           channels of at most 12 um
====================  ===================  ========================================

7.2 Macros
----------

Macros stand at the south and side edges of their partition with their
pin edge (all fakeram pins are on one edge, on M4) facing the logic, so
no logic is trapped behind a macro. A strip about 5 um wide along every
macro pin edge is kept free of standard cells during placement and left
for hold buffers. In the packetizer the strip is 2 um, since its 1,797
hold buffers need about 130 um2 and wider strips left the placer too
dense to route (runs/packetizer_floorplan.rst).

7.3 Pins
--------

Every partition signal pin is on the north edge, facing the corridor. The
packetizer uses M3 and M5, since 1,378 pins do not fit one layer. The lane
uses M5 only, because M3 and M5 tracks can not both stay on the track
grid once the lane is mirrored.

The north edge of the die carries both wide interfaces in the
accumulator array's order, from west to east: dump slots 0 and 1 over
``u_lane0``, slots 2 and 3 over ``u_lane1``, the dump control bits
(``dump_valid``, ``dump_ready``, ``dump_last``, ``dump_tile``),
``core_clk`` at the centre, the egress link over ``u_packetizer``, slots
4 and 5 over ``u_lane2`` and slots 6 and 7 over ``u_lane3``. Each slot is
64 bits, real part then imaginary part, bit 0 first. Within the egress
group ``eg_data`` runs from bit 0 to bit 255, followed by ``eg_valid``,
``eg_sop``, ``eg_eop``, ``eg_active`` and ``eg_credit``. The die's north
pins alternate between M5 and M7, and its west pins between M4 and M6.
AHB-Lite, ``fab_clk``, both resets and scan are on the west edge.

The order, with each pin's layer, is recorded in
``signoff/north_pin_order.txt``, written from the top floorplan by
``make north-pin-order``. It is frozen with the RTL (section 9).

7.4 Routing and power
---------------------

Partitions route M1 to M6 with their grid up to M6. The top routes up to
M7 and carries its grid on M8 and M9, joined to the partitions' M6 straps
through M7. The static IR drop limit of 3 % per rail is split into 2 % for
the top and 1 % for each partition, since their drops add. The analysis
assumes 3 mW for each 256 x 64 macro and 4 mW for each 256 x 128 and
64 x 256 macro.

The block is fed from supply microbumps over its whole area. The M9 straps
run north to south in pairs of VSS and VDD every 7.2 um, each 1.6 um wide
and 0.8 um apart, with the M8 pairs across them at the same pitch, and
each rail's bumps stand on a square array of 43.2 um, so that every pad
is centred on a strap pair. A bump pitch of 21.6 um leaves only 5.6 um
between 16 um pads, and 64.8 um makes the drop between bumps about 2.25
times that at 43.2 um, which is also within the usual microbump pitch of
40 to 55 um. With the pairs every 21.6 um, the packetizer, which the top's
analysis draws at one node, read 2.55 % of drop; M8 and M9 carry no
signals, so their pitch costs no routing. The VSS array is
offset by half a pitch in both axes, so neighbouring bumps of the two
rails are 30.5 um apart. The bump plan is given in the following table,
with the positions on the present die of 374.448 x 177.320 um.

======================  ==================================================
Item                    Value
======================  ==================================================
pitch of each rail      43.2 um in x and y
pad                     16 um square, centred between the two straps of
                        an M9 pair, joined to the strap of its own rail
                        (VDD 1.2 um east of the centre, VSS 1.2 um west)
strap pairs             centres at x = 7.252 + 7.2 *k* um
columns                 VDD at x = 28.852 + 43.2 *i* um, VSS at
                        x = 50.452 + 43.2 *i* um
rows                    21.6 um apart, centred on the core: VDD at
                        y = 13.095 + 43.2 *j* um, VSS at
                        y = 34.695 + 43.2 *j* um
bumps                   32 VDD and 32 VSS, every pad wholly inside the core
======================  ==================================================

The top's drop analysis is fed on each M9 strap of the bump's rail that
lies wholly under its pad (two for every pad), at eight points 2 um apart
on each, which is 1,024 points on the present die. The partitions are fed over their M6 pins. The points in
``signoff/vcp_top.common.toml`` are generated by ``scripts/ir_sources.tcl`` from
the die in the flow settings and the M9 straps of the top grid, and
``make ir-sources`` rewrites them and fails when they were stale, as they
are after any change of the die outline. At a rough power estimate of
about 170 mW (default switching activity at the typical corner, macros at
the figures above) each bump carries about 7.6 mA.

8. Clocking and budgets
=======================

8.1 Clock tree
--------------

``core_clk`` enters at the north centre. The top tree drives the five
partition clock pins, the top's own flip-flops and the gain table.
Insertion is the late arrival of the rising edge at a sink, with the
SDC's 5 % derate, counted from the block's ``core_clk`` pin or from a
partition's clock pin. Skew is the spread of those arrivals. The flat
figures count every core flip-flop and SRAM clock pin of the assembly and
are given in the following table. They hold in both modes at SS and at
FF.

==============================  ==========
Flat figure                     Limit
==============================  ==========
insertion                       595 ps
skew                            100 ps
==============================  ==========

Each partition has an insertion-delay budget at its clock pin that covers
its flip-flops and SRAM clock pins, and the top tree is balanced to meet
those budgets. The budgets are fixed at RTL freeze and are given in the
following table. They hold for every partition instance in both modes at
SS and at FF.

==========================================================  ==========
Partition budget                                            Limit
==========================================================  ==========
insertion, clock pin to any flip-flop or SRAM clock pin     220 ps
skew among those sinks                                      50 ps
==========================================================  ==========

The top reaches each partition through a buffer chain of its own from
the clock port. A partition's tree can not be shortened from the top, so
the latest partition sets the target, the other partitions get delay
buffers at the root of their chain, and the top's own registers are
brought into a window below the target. The gain table's clock pin stays
about 30 ps ahead of its neighbouring flip-flops. The plan puts every
partition pin at about 200 ps and all of them within 20 ps, which brings
the flat insertion to about 420 ps and the flat skew to about 70 ps.
These two pin figures are a plan, not a budget.

``make clock-report`` (scripts/clock_report.tcl) times the assembly flat
in both modes at SS and FF. It judges every partition instance against
the budgets at its pin as the top drives it, and the flat figures against
their limits, and fails on any miss. The pin arrivals are printed beside
the plan and are not judged. ``make freeze-check`` fails when a budget or
a plan figure in that script differs from the freeze commit.

At SS the insertion of both routed partitions and the skew of the lane
are over their budgets. The measured figures, their causes and the clock
report of release 1.0.6 are given in the partition budgets, section 3.

8.2 Port budgets
----------------

Budgets count from the mean clock arrival at the registers. The top's
port budgets are the specification's: 376 ps on ``dump_*``, 470 ps on
``eg_*``, 1.0 ns on ``ahb_*`` and ``fab_rst_n``, and 25 % of the period
on scan ports and on every port in scan shift. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.

The partition budgets are derived from the top's in the following table.
A partition's corridor ports face a station register of the top, so the
budget covers the station's clock-to-output or setup (60 ps), up to
100 um of buffered corridor wire (130 ps), the spread between partition
clock pins (20 ps) and 72 ps of margin for the top's repair.

======================================  ==========  ===========================
Ports                                   Budget      Derivation
======================================  ==========  ===========================
``vis_*``, ``blk*``, ``cfg_*``,         282 ps      30 % of 941 ps, as above
``sts_*`` (in and out)
partition ``core_rst_n``                141 ps      15 %: a reset station
                                                    beside each partition pin
                                                    (60 ps clock-to-output,
                                                    30 ps wire, 51 ps margin)
packetizer ``eg_*``                     500 ps      the top's 470 ps and 30 ps
                                                    across the corridor
``scan_*``                              25 %        as at the top
======================================  ==========  ===========================

8.3 Crossings
-------------

Every signal between the fabric and core domains passes a two-flop
synchronizer (request, acknowledge and the two reset states), and the
request payload and response data are held stable by the handshake and
sampled only after the synchronized request or acknowledge. These paths
are bounded by ``set_max_delay -ignore_clock_latency`` of one core period
with hold cut. ``core_rst_n`` is bounded the same way into its
synchronizer.

9. RTL freeze
=============

The RTL is frozen. The freeze commit is named in
``scripts/check_freeze.sh`` and in the README. From that commit on, the
following do not change, and ``make freeze-check`` (part of ``make
signoff``) fails on any difference:

* every file under ``rtl/``,
* the partition port budgets of section 8.2, which are the
  ``[[timing.port]]`` tables of ``signoff/vcp_lane.toml`` and
  ``signoff/vcp_packetizer.toml`` and the commands of the partitions'
  SDC files,
* the north-edge pin order of section 7.3 in
  ``signoff/north_pin_order.txt``, compared with the order that the
  current top floorplan places,
* the partition clock budgets of section 8.1, which are set in
  ``scripts/clock_report.tcl``.

A later change to any of them is made as an ECO, with its patch under
``eco/`` and a sign-off configuration of its own. The RTL ECO is given in
the following table. ``make eco-rtl`` applies its patches in name order
to a copy of ``rtl/`` in ``build/eco/rtl``, from which every level is
built, and ``signoff/NAME_eco.toml`` judges each level with the limits of
``signoff/NAME.toml`` and a check that its ports are those of the frozen
RTL's netlist.

==============================  ==========================================
Patch                           Change
==============================  ==========================================
``eco/01_credit_gate.patch``    a link credit counts only in a cycle with
                                ``eg_active`` high (section 4.3)
``eco/02_exponent_mode.patch``  the exponent mode is taken as a tile's
                                channel 15 begins to arrive and held until
                                its read-out starts (section 2.4)
==============================  ==========================================
