=====================
Top clock tree
=====================

The top's first clock tree was built with the partitions as ordinary sinks,
on the partitions' views from their placed databases. The tree builder
balanced them as macros against the insertion delay in those views and
delayed the top's own registers to match::

    u_gain_table.u_sram.u_ram     9 buffers, clock 2761.5 ps, neighbours 2790.1 ps (256 flops)
    7_cts_unrepaired: worst setup slack -1455.4 ps, total negative slack -1222781.6 ps
    [INFO RSZ-0032] Inserted 5172 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
=========

A view written with ideal clocks gives the partition's clock pin the load
of every register behind it and an insertion delay of 831 ps (lane) and
803 ps (packetizer), against about 300 ps once the partition has its own
tree. The tree builder then treats each partition as a macro sink with that
delay and builds a separate, far slower tree for it.

Fix
===

The partitions' clock pins are taken off before the tree, as the SRAMs'
are, and hung on the output of the root buffer, with repeaters on the long
corridor wires (``repair_clock_nets``). Buffers would then be added in
front of a partition pin until the partition's own insertion, read from its
slow view, brings its flops to the mean arrival of the top's flops; with the
present trees no partition needed one. The top was built on views written
from the partitions' clock tree databases, since their routing took over
40 minutes on the loaded machine; the final views have the same pins and
outline.

=====================================  ===========  ==============  ============
Sink (slow corner)                     Clock pin    Own insertion   Flops
=====================================  ===========  ==============  ============
top registers (mean)                   --           --              421.8 ps
``u_gain_table`` (4 buffers)           404.5 ps     --              --
``u_lane0``                            199.1 ps     273.3 ps        472 ps
``u_lane1``                            173.7 ps     273.3 ps        447 ps
``u_lane2``                            194.1 ps     273.3 ps        467 ps
``u_lane3``                            219.5 ps     273.3 ps        493 ps
``u_packetizer``                       118.7 ps     325.0 ps        444 ps
=====================================  ===========  ==============  ============

The partitions' flops land 22 to 71 ps after the top's mean, within the
100 ps skew target but above the plan's 20 ps spread between partition
pins. The top's own tree reaches 422 ps against the plan's 200 ps to the
partition pins.

After the tree the top was at -209.2 ps of setup, on the lanes' scan
outputs wired straight across the corridor to ``scan_out`` (a 25% budget
in both modes), and its hold repair took 2,387 buffers, 11.64% of the top's
own cell area. Both stand in signoff/pending.
