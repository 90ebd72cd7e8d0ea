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
