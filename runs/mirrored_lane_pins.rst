=====================================
Mirrored lanes off the M5 track grid
=====================================

The first top floorplan placed ``u_lane0``, ``u_lane1`` and ``u_packetizer``
and then stopped at ``u_lane2``, the first mirrored copy::

    [INFO MPL-0035] Macro u_packetizer placed. Bounding box (152.208um, 2.160um), (255.288um, 159.300um). Orientation R0
    [ERROR MPL-0005] Couldn't align pin u_lane2/blk_credit from the RightWayOnGridOnly layer M5 with the track-grid.

Diagnosis
=========

The lane's pins alternated between M3 and M5. Both layers are
RIGHTWAYONGRIDONLY in the ASAP7 technology LEF, with track offsets of 9 and
12 nm and pitches of 36 and 48 nm. In R0, a placement origin that is a
multiple of 144 nm keeps both layers on the top's tracks. In MY the pin at x
lands at origin + width - x, and no origin puts the M3 and the M5 pins on
their tracks together (the two conditions differ in parity at the 6 nm
step). One abstract used in R0 and MY can therefore hold pins on only one of
the two layers.

Fix
===

The lane's 481 north pins use M5 alone, two tracks (96 nm) apart, which
needs 46.2 um of edge. ``place_macro`` then aligned both mirrored copies.
The packetizer, which is never mirrored, keeps M3 and M5 for its 1,362 pins.

============================  =================  ==================
Item                          Before             After
============================  =================  ==================
Lane pin layers               M3 and M5          M5
Lane pin pitch                96 nm (alternate)  96 nm
Top floorplan                 MPL-0005           all five placed
============================  =================  ==================

Not checked yet: pin access of the lane's M5 pins by the top's router,
which comes with global and detailed routing of the top.
