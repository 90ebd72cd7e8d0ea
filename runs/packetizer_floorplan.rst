==============================
Packetizer floorplan, second
==============================

The first floorplan (91.91 x 139.32 um, runs/packetizer_congestion.rst)
stacked the four queues in two columns under a full-width logic block and
faced their pin edges across a 23 um channel. Every queue wire had to
climb that channel to the logic above, and M3 and M5 overflowed by 103,221
tracks after the clock tree.

Each queue belongs to one lane, so the queue read and write data need not
pass any other queue. Every later floorplan keeps the queue columns at the
west and east edges, two high, with their pin edges facing a channel that
holds most of the logic, and a strip above the columns for the 1,378 north
pins. Four such floorplans were built, each judged at placement, after the
clock tree, or both.

Placer modes and cell list
==========================

The placer had been called with ``-skip_io``, which in this OpenROAD also
switches off its timing-driven and routability-driven modes, so neither
ran at any level. Asking for ``-routability_driven`` alone changed nothing
(the same 1,020 congested cells). The placed database also showed that
``buffer_ports`` and ``repair_design`` had taken HB delay cells (HB3xp67,
about 95 ps each) as port buffers, because the placement stages never set
the flow's dont_use list. Both were fixed for every level.

Hold buffers and scan order
===========================

After the clock tree, 3,353 hold buffers went in, 2,095 of them on SI
pins: chains stitched by location stepped between flops of different
clock gates, clocked 40 to 80 ps apart. The stitch now charges 20 um for a
step onto another clock net in the packetizer (and the top), and the
count fell to 1,667.

Density
=======

The floorplan check counts utilization over the core less the macros, but
the placer also loses the macro halos and the keep-out strips. At 54 % by
the check the packetizer left the placer a minimum density of 0.76 (the
lane, which routes, 0.67). The post-tree legalizer then moved every cell
and grew the wire length by 20 to 42 %, which undid the tree stage's
timing repair and overflowed global routing.

===============  ===========  ========  =======  ===========  ==============  =====================
Outline (um)     Channel      Strip     Check    Placer min   Post-tree       Global route after
                                                 density      legalizer       the tree
===============  ===========  ========  =======  ===========  ==============  =====================
91.91 x 139.32   23.0         44.4      53.3 %   --           --              103,221 overflow
112.32 x 113.40  43.7         16.6      53.8 %   0.76         +34 % HPWL      110,009 overflow
 same, 2 um      43.7         16.6      53.8 %   0.67         +20 % HPWL      11,667 overflow
 strips                                                                       (over the west column)
103.25 x 123.39  34.6         26.6      53.8 %   0.67         +42 % HPWL,     not run
                                                              -174 ps setup
112.32 x 123.39  43.7         26.6      45.5 %   0.55         +6 % HPWL,      see runs/runs.csv
                                                              +26 ps setup
===============  ===========  ========  =======  ===========  ==============  =====================

The last outline is the packetizer's floorplan. It starts at 45.5 % by the
floorplan check against the 54 % target, which four floorplans at 54 %
missed for the causes above; the miss stands in signoff/pending.

Not run: a global route after the tree of the 103.25 x 123.39 um outline,
which was given up on its legalization figures alone.

Track demand and sizing at 12,800 um2
=====================================

The 45.5 % outline routes, so its tracks were counted to find how far
the channel and the north strip can shrink. ``scripts/track_demand.tcl``
splits the partition into four regions by query of the queue SRAMs: the
strip above the columns (core width, 95.76 to 122.31 um), the channel
between the queue pin edges (34.33 to 77.99 um wide), and the two
columns, over which only M5 and M6 are free. Free tracks are the track
grid less the supply straps and their spacing. A cut is a line across a
region every 1 um, and its crossings are the wires of one direction that
pass it.

The figures below come from the build at 7e11bd2 (the 45.5 % outline,
two threads): a global route, with the route stage's settings, of its
tree database (7_cts.odb), and its detailed routes (8_route.odb). The
wire read from the detailed routes is within 3 % of the detailed
router's own total on every layer from M3 to M6.

=======  =========  =======  ===========  =====================  =====================
Region   Direction  Layers   Free tracks  Global route           Detailed routes
                             on a cut     peak (mean)            peak (mean)
=======  =========  =======  ===========  =====================  =====================
strip    H          M2 M4    1,503        667  44.4 % (27.3 %)   672  44.7 % (27.9 %)
                    M6
strip    V          M3 M5    5,198        2,587  49.8 % (41.9 %) 2,737  52.7 % (43.5 %)
channel  H          M2 M4    5,371        1,841  34.3 % (30.3 %) 1,847  34.4 % (30.3 %)
                    M6
channel  V          M3 M5    2,064        1,407  68.2 % (55.8 %) 1,469  71.2 % (57.0 %)
west     H          M6       1,263        229  18.1 % (7.7 %)    246  19.5 % (9.3 %)
west     V          M5       642          145  22.6 % (10.5 %)   151  23.5 % (10.9 %)
east     H          M6       1,263        263  20.8 % (12.1 %)   284  22.5 % (13.9 %)
east     V          M5       651          150  23.0 % (10.1 %)   155  23.8 % (10.5 %)
=======  =========  =======  ===========  =====================  =====================

The strip's horizontal peak lies at x = 29.6 um (30.6 um on the
detailed routes), over the west column
where the beats of lanes 0 and 1 turn east. The channel carries 1,300 to
1,400 vertical wires on every cut from 30 um up to the strip, which are
the queues' data along their pin edges, so that load is set by the queues
and does not fall with the channel's width. M5 and M6 over the columns
are used to about a fifth.

The global router gets 75 % of the free tracks (layer adjustment 0.25).
With 10 % margin on the demand, a cut may be loaded to 0.75 / 1.1 =
68.2 %. The channel has 47.27 free vertical tracks per um of width and
the strip 56.61 free horizontal tracks per um of height. The outline is
(channel + 68.66 um) x (strip + 96.84 um), within 112.32 x 123.39 um.

The sizing from the detailed routes is given in the following table,
with the global route's figure in parentheses.

====================================  ===========  ===========  =================  =====
Tracks counted                        Channel      Strip        Outline            Fits
                                      (min)        (min)
====================================  ===========  ===========  =================  =====
strip and channel alone               45.6 um      17.4 um      114.24 x 114.25    no
                                      (43.7 um)    (17.3 um)    = 13,052 um2
with M5 and M6 over the columns       26.3 um      none         12,800 um2 with    yes
                                      (25.3 um)                 any split
====================================  ===========  ===========  =================  =====

Alone, the channel needs 1,469 / (0.682 x 47.27) = 45.6 um, wider than
the 43.66 um that the slot allows (the routed channel is itself loaded
above the margin, with 3 congested global-route cells), and the strip 672 / (0.682 x 56.61) =
17.4 um, where 12,800 um2 leaves 17.1 um. With the columns counted at the
same limit, the channel needs (1,730 / 0.682 - 1,293) / 47.27 = 26.3 um
(channel and both columns at y = 95.3 um), and the strip's turn (672
crossings, plus at most 246 on M6 over the west column) holds in the 1,263 M6
tracks over the column alone. The tracks therefore fit at 12,800 um2 only
if the router moves the queues' data onto M5 over the columns and the
turn onto M6 over them, which it does today for about a fifth of those
tracks.

The cells do not follow the tracks. After the tree the 45.5 % outline
holds 3,869 um2 of cells (1,696 hold buffers), 1,993 um2 of them in the
strip (68 % of it) and 1,876 um2 in the channel. At 12,800 um2 the
placer keeps 5,079 um2 free around the macros and their halos (trial
P1's core of 12,313.7 um2 less 7,235.0 um2 fixed), so the
post-tree cells fill 76 % of it, against the 0.67 at which the lane
routes, for every split of the outline between channel and strip.

Trial P1
========

Trial P1 keeps the channel at 43.66 um and lowers the strip to 17.10 um
(112.32 x 113.94 um, 12,797.6 um2), with one site of padding on each
side of every cell at global placement. It was built from c91ca18 with
``die_height 113.940`` and ``place_padding 1`` in the packetizer's
settings, from synthesis through the clock tree and hold repair at four
threads (6 min 42 s), and its tree database was globally routed with the
route stage's settings. The gate and the 45.5 % outline's build
(7e11bd2) are compared in the following table.

==============================  ===============  ===============  ========
Figure                          45.5 % outline   Trial P1         Gate
==============================  ===============  ===============  ========
utilization, floorplan check    45.5 %           53.2 %           54 %
placer density                  0.62             0.78 (padded)    --
legalization at placement       +4 % HPWL        +9 % HPWL        --
legalization after the tree     +6 % HPWL        +27 % HPWL       < 10 %
                                                 (2.9 um mean)
setup after the tree, SS        +26.4 ps         -47.2 ps         > -47 ps
hold after the tree, FF         +6.8 ps          +6.1 ps          --
hold buffers                    1,696            1,604            --
global route                    3 cells,         not finished     0
                                6 min            in 2 h 30 min
clock window and skew, SS, FF   not measured     not measured     budget
==============================  ===============  ===============  ========

Trial P1 misses the legalization gate and the setup gate at the tree,
before routing. Its global route was still in the seventh of ten extra
congestion iterations after 2 h 30 min (the 45.5 % outline needs four
and 2 min 29 s at two threads), so it was stopped and its overflow was
not read. The clock window was not measured on it. Padding leaves
whitespace beside the cells only where there is area to spare, and the
strip's cells, which need 1,993 um2 in a strip of 1,884 um2, spill into
the channel and are moved again after the tree.

No second trial was run. Both splits of 12,800 um2 leave the same free
area and the same 76 % post-tree fill, and the tracks fit only with the
columns counted, so the outline stays at 45.5 % and listed in
signoff/pending with the figures above.
