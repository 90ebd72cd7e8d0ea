=============================
Top grid over the partitions
=============================

The first top grid had M5 straps in the core grid, like the partitions'.
pdngen stopped on the regions between the partitions::

    [WARNING PDN-0178] Remaining channel (67.0920, 2.1510) - (78.2040, 187.1190) on M5 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The second grid took the rails straight from M2 to M7, and the power grid
check then found the gain table floating::

    [WARNING PSM-0039] Unconnected instance u_gain_table.u_sram.u_ram/VDD at location (142.992um, 117.216um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

Diagnosis
=========

The partitions' abstracts block M1 to M6 over their whole outline, so the
core grid's M5 straps were cut at every partition and the narrow strips of
rows left in the 6 um channels could not be joined. In the second grid the
table's M5 straps were parallel to the M7 straps, so nothing joined them.

Fix
===

Rows narrower than 4 um are dropped when the taps are placed, so no rail
remains in a channel. The core grid has followpins on M1 and M2, vias from
M2 to M7, M7 straps over the whole die and M8 and M9 above. The partitions
join the M7 straps from their M6 straps, and the gain table has M5 and M6
straps of its own that meet M7.

=============================  ==============  ==============  =========
Item                           First grid      Second grid     Final
=============================  ==============  ==============  =========
pdngen                         PDN-0179        ran             ran
VDD and VSS connectivity       not reached     PSM-0069        connected
Gain table supply pins         not reached     open            on grid
=============================  ==============  ==============  =========

Not checked yet: static IR drop (2% for the top), the cut spacing of the
V6 and V8 arrays against the deck, and routing beside the M7 straps.

Grid DRC and the bump feed
==========================

pdngen's default via arrays on the M2 to M7 stack of the corridor and
columns put V6 cuts 34 nm apart against 45 nm; ``-cut_pitch 0.078`` on that
stack gives 46 nm. The 9,170 M4.W.3 markers all lay inside the partitions:
the gain table's M4 to M5 vias were named ``VIA45_1_2_58_58``, like a via
cell in both partitions' GDS with 96 nm M4 pads, and the GDS merge joins
cells of one name, so every partition V4 took the wider pad. A cut pitch
of 0.060 there gives the via a name of its own (at 0.078 two cuts no
longer fit the 120 nm strap, and pdngen drops those vias without a
message, while check_power_grid still passes).

The kit's deck, tiled over the grid of the previous outline merged with
the partitions' GDS, M2 and above:

=====================  ==========  =========
Rule                   Before      After
=====================  ==========  =========
M4.W.3                 192,542     0
V6.S.1-2-3             28,040      0
V3.M4.AUX.2            67,122      0
=====================  ==========  =========

Not run: the deck's base layers (M1, V1) on that merge, which did not end
within 30 minutes, and the grid of the new outline.

The top's IR analysis is fed at 512 points under 64 supply bumps
(``scripts/ir_sources.tcl``, ``make ir-sources``; specification 7.4). A
rough estimate with OpenROAD's PSM on the previous outline, with
OpenSTA's default activity at the typical corner (about 170 mW in all,
macros at the specified powers), read 5.3 % on VDD and 5.2 % on VSS at
those points and 2.9 % with every M9 strap fed, the worst node in the
packetizer, whose current PSM draws at one node. It is an estimate only;
sign-off's own IR check has not run on a routed top.

Via stacks under the M7 straps
==============================

The M2-to-M7 stacks at every rail crossing took the strap's full width,
seven cuts a layer, and so put a 0.5 um pad on M3 to M6 across every rail
under an M7 strap. Cells there had no M3 track across their rails, and
the routed top of ab4a752 kept two shorts of VSS on M3 under the strap
at x 121.6 to 122.1 um (``_05345_`` and ``net2107``) through 20 router
iterations and two reroutes of those nets in the eco stage (``runs/eco.rst``).
From 05bf8ab the stacks take two cuts a layer (``-max_columns 2``), as
the partitions' stacks under their 120 nm M5 straps do; the via names
(``VIA23_1_2_78_78`` and up) stay apart from the partitions'. The next
top routed with 0 violations, DRC and LVS passed, and sign-off read the
same static IR drop as before, 1.35 % on VDD and 1.44 % on VSS, both at
the packetizer (release run, 4c1b961).
