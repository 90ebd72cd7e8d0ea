======================
Repeatable flow stages
======================

1. Requirement
==============

Two runs of a stage on the same input database, at the same thread count,
must write the same database byte for byte. Every stage runs at six
threads: the Makefile sets ``THREADS`` to 6 whatever is given to make,
warns when another count was asked for, and keeps the count in each
stage's hash.

2. Check
========

``make repeat-check LEVEL=<level> STAGE=<stage>`` runs one stage twice from
its saved input in ``build/<level>/`` (the stage before's database and
stamp), each run in a folder of its own under ``build/repeat/``, through
the same make rule as the build. The two databases are compared by
SHA-256. Where they differ, ``scripts/db_digest.tcl`` writes each database
as DEF and sorts it into one line per object: components with master,
location, orientation and status, pins, nets with their sorted
connections, one line per routed wire segment, and the remaining DEF
statements. The check then names the first object whose lines differ,
or, where the content agrees, the first component, pin or net whose
place in the database order or whose connection order differs. A missing
input, a run that stops, or a DEF line that the digest cannot place fails
the check.

A database read and written again by ``write_db``, and written twice in
one session, kept its hash (``1b4d2c10a4e3af37`` for trial A's first scan
database in each case), so a byte difference always comes from the
stage itself. The place stage's two runs also matched the database that
the partition build had written.

The flow tests hold the check to three bad inputs, which CI runs on the
lane's floorplan and power grid databases:

=====================  ==========================================================
Case                   Failure expected
=====================  ==========================================================
repeat_moved_cell      second run of the lane's pdn stage with one tap cell moved
                       one site east: ``first difference in content, component
                       PHY_EDGE_ROW_1_2_Left_0`` at x 19818 and 19872
repeat_missing_input   a level without its input database
repeat_unparsed_def    a stray ``FOREIGN`` statement after ``END DESIGN``
=====================  ==========================================================

3. Scan stage
=============

Two runs of the scan stage of 7e11bd2 on the lane's placed database of
that commit (``5_place.odb``, ``34fa1c6b50bf8704``) wrote the same chains
and databases of the same size (12,374,677 bytes) that differed byte for
byte. Their DEF differed in the order of two nets' connections only, both
on the scan enable tree that ``repair_design`` builds::

    - net9314 ( load_slew9314 A ) ( wire9305 A ) ( u_peak.g_entry\[9\]...
    - net9314 ( wire9305 A ) ( load_slew9314 A ) ( u_peak.g_entry\[9\]...

Databases written just before ``repair_design`` already differed in bytes
but not in DEF. The tie cells and nets that stitching frees were removed
in the order of ``lsort -unique`` on their handles, and a handle's text
holds its address, which changes from run to run. The removal order sets
the database's free list, which the file keeps and from which
``repair_design`` takes the ids of its repeaters and nets, so the order
of connections on their nets followed.

The fix removes the ties and nets in the order of their names (a58c4b4).
No other part of the scan stage, nor ``scan_check.tcl`` or
``scan_swap.tcl``, sorts or walks handles by address: chains are ordered by
location with ties broken in database order, and ports by index.

4. Results
==========

Every trial below ran on a copy of the inputs that the partition build of
7e11bd2 wrote, at six threads, one trial at a time. The hashes are the
first 16 digits of the SHA-256 of each run's database.

===========  ==============  =========  ==================  ==================  ==========================
Level        Stage           Commit     Run 1               Run 2               Difference
===========  ==============  =========  ==================  ==================  ==========================
vcp_lane     scan (trial A)  7e11bd2    1b4d2c10a4e3af37    f9e593f8e51bd9c1    connection order, net9314
vcp_lane     scan (trial B)  7e11bd2    87df68bec9bbc6ad    e5cf0717c00c39db    connection order, net9288
vcp_lane     scan            a58c4b4    4152d9aafd89e546    identical
vcp_lane     floorplan       fba0c4f    fde29f72ec512584    identical
vcp_lane     pdn             fba0c4f    1800b44049f72f49    identical
vcp_lane     global_place    fba0c4f    b74426ff8d17e583    identical
vcp_lane     place           fba0c4f    34fa1c6b50bf8704    identical
===========  ==============  =========  ==================  ==================  ==========================

Trial A ran the stage by hand and compared the DEF. Trial B ran
``make repeat-check`` with the scan script of 7e11bd2, which failed with::

    repeat-check: vcp_lane scan: FAIL, same content, first difference in
    database order, net net9288: run 1 'net net9288 load_slew9287/A
    load_slew9288/A ...', run 2 'net net9288 load_slew9288/A load_slew9287/A ...'

5. Two clean builds of the lane
===============================

``make compare-builds FIRST=<build> SECOND=<build>``
(``scripts/compare_builds.sh``) compares two build folders stage by
stage: every stage database from the floorplan to the final stage, the
scan chain list, the timing views and abstract, and the final GDS, DEF,
netlist and SPEF, by SHA-256, and names each level's first difference.
A missing or unreadable file fails it. The GDS and SPEF writers stamp
the time of writing, so a GDS is hashed with the dates of its library
and structure records set to zero, and a SPEF without its ``*DATE``
line. The flow tests hold it to three bad inputs (a changed power grid
database, a missing placed database and a GDS with no record), and a
lane GDS with one coordinate byte changed read as different.

Two clean clones of 620c5a3, each with an empty build folder at six
threads, built the lane: the first by ``make -j2 signoff-vcp_lane
signoff-vcp_packetizer`` (15:19 to 16:29, beside the packetizer), the
second by ``make vcp_lane-views`` (16:31 to 17:33, beside the first
build's packetizer route and a top trial). Every file was the same::

    2_floorplan.odb     fde29f72ec512584   6_scan.odb          4152d9aafd89e546
    3_pdn.odb           1800b44049f72f49   7_cts.odb           e947cb55a4eea31d
    4_global_place.odb  b74426ff8d17e583   8_route.odb         b121bf1d5f6a95bd
    5_place.odb         34fa1c6b50bf8704   8_eco.odb           9ca9b9b3913ed48d
    6_scan_chains.txt   f3bc68f25fda241c   9_final.odb         9ca9b9b3913ed48d
    vcp_lane.lef        341563ac52e5f399   vcp_lane_slow.lib   73cea0c72335bd4c
    vcp_lane_fast.lib   e0a7290434d4c47b   vcp_lane_typical.lib d98d3b2e4b86009b
    9_final.gds         c29e59d19dbe2a7f   9_final.def         2802350174b1970e
    9_final.v           11c215511bf1f0a4   9_final.spef        5b39cb84b7cffd32

Before the dates were set aside, the two GDS files differed in 798 bytes
and the two SPEF files in their ``*DATE`` line only. The scan database
is the one that the repeat checks of a58c4b4 wrote. The first build's
sign-off run of the lane passed (``SIGNOFF PASS vcp_lane: 27 passed``).

The same comparison of the first build with the clean build of 7e11bd2
(before the scan stage's fix) gave the same floorplan, power grid,
global placement and placed databases, and differed from the scan stage
on, as the fix predicts.

6. Eco stage
============

Read, not run twice: the eco stage grouped the loads of a net over its
slew or capacitance limit after ``lsort -unique`` on their pin handles,
whose text holds an address, and the order set which loads share a
repeater. They are grouped by pin name now (9b0b5e5). The lane's two
clean builds above ran the old script and still matched; their eco logs
read ``0 pins over their slew or capacitance limit``, so the step had
nothing to group there. The top's eco of the trial in
``runs/top_congestion.rst`` grouped 9 such nets with the new order.

7. Two clean builds of the packetizer
=====================================

Two clean clones of 939bb55, each with an empty build folder, built the
packetizer side by side at six threads: the release 1.1 build (``make
-j2 signoff``, from 04:36 on 2026-12-29) and a second build of
``vcp_packetizer-views`` alone (started about an hour later). ``make compare-builds``
(``COMPARE_LEVELS=vcp_packetizer``) on the two build folders read:

======================================  ==========================================
Files                                   Result
======================================  ==========================================
``2_floorplan.odb`` to ``7_cts.odb``    the same, and ``6_scan_chains.txt``
``8_route.odb``, ``8_eco.odb``,         differ (the check stops at the first,
``9_final.odb``                         ``8_route.odb``)
views (LEF, slow, fast and typical      the same
Liberty), ``9_final.gds``,
``9_final.def``, ``9_final.v``,
``9_final.spef``
======================================  ==========================================

The route stage took 7,856 s in the release build and 7,371 s in the
second. The routed databases differ as files while every hand-off file
written from them is the same, so the difference lies in what the DEF
does not hold; ``make repeat-check`` on the route stage, which would
name it, was not run (it takes about two hours at this level).

8. Not checked
==============

The top's stages have not been built twice from one commit, so their
repeatability is open; the packetizer's routed databases differ between
two builds (section 7). The clean-build differences of the
packetizer (setup +21.8 and +36.4 ps) are not yet traced to a stage.
