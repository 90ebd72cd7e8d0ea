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
