===============================
Packetizer routing congestion
===============================

The first global route of the packetizer, on the database after the clock
tree (23,845 cells, 3,760 hold buffers), did not converge. Its extra
iterations took about two minutes each, and a separate run of two
iterations with congestion allowed gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              151553         87683           57.86%             7 /  1 / 1287
    M3              222830        224950          100.95%             1 / 42 / 30808
    M4              171003        107510           62.87%             9 /  2 / 5777
    M5              232032        236024          101.72%             2 / 77 / 57836
    M6              207070        109395           52.83%             9 /  2 / 7513
    Total           984488        765562           77.76%            28 / 124 / 103221

With the layer adjustment lowered from 0.25 to 0.10 the overflow fell only
to 57,565 (M3 88%, M5 86%).

Diagnosis
=========

The overflow is on the vertical layers M3 and M5 and lies between 50 and
100 um from the south edge, over the whole width. The four 33.25 x 46.8 um
queues stand in two stacked columns, which fill 94.7 um of the 137 um core
height and leave a 23 um channel between their pin edges, less the two
7 um hold-buffer strips. About 2,100 SRAM pins (256 write-data and 256
read-data pins a queue, plus address and enables) face that channel, and
every queue beat runs vertically between the north pins, the channel and
the framer above the queues. The partition has 4,360 vertical tracks
across its width on M3 and M5, and the channel holds only about 1,100.

The floorplan met its check at placement (53.3% utilization) and the
placed database showed nothing, since the flow did not route globally
before the clock tree.

Action
======

Global routing now reports its overflow and continues with congestion
allowed, and a level that overflows gets five detailed-routing passes
instead of twenty, so that every level reaches GDS with its violations
counted. The packetizer's routing, DRC and LVS misses stand in
signoff/pending with their figures.

The fix is a floorplan change that is not made here: the queue columns
must leave a wider channel, or the queues must face the logic from the
south edge only, and the partition's width then follows from its
utilization. Either moves the top's outline, and the floorplan of the
specification must follow.
