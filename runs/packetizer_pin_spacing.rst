====================================
Packetizer pins on top of each other
====================================

The pin spacing rule, added to the floorplan check, failed on the placed
packetizer::

    check_floorplan: build/vcp_packetizer/5_place.odb, 4822 scan flops, 5523 checks, 106 failed
    FAIL pins eg_data[1] and blk1_data[221] on M5 are 0.048 um apart

Diagnosis
=========

The packetizer's pin rows used a fixed pitch of 72 nm, which was chosen for
the planned 103 um edge. On the 91.9 um edge the four lane groups alone
took 76 um, so the egress group started inside the lane 1 group and pins
of both sat on neighbouring M5 tracks. Nothing had checked the spacing.

Fix
===

The pitch is now computed from the edge and the port count (65 nm for
1,378 pins with the 24 scan chains), and the check holds pins of one layer
on one edge at least two tracks apart.

============================  ============  ============
Item                          Before        After
============================  ============  ============
Pin pitch                     72 nm fixed   65 nm
Pins closer than two tracks   106           0
============================  ============  ============
