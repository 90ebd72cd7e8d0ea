==========================================
Closure of the partitions and the top
==========================================

This record follows the sign-off misses of the routed build of 946a170
(runs/routed_signoff.rst) through one rebuild. The partitions were taken
from their routed databases through the new ``eco`` stage
(runs/eco.rst), and the top was built by ``make vcp_top-final`` from
floorplan to GDS on the partitions' final views, with the committed
scripts of f8c7bff and the eco stage of 0483563. Each level then had a
whole ``signoff run`` with ``--record``; the project's own checks ran
through ``make targets``.

Hold at FF
==========

**Packetizer.** The 13 misses were the queue's write data into the SRAMs::

    u_queue0.input_data[43]$_DFF_P_/CLK  0.1613   (launch, behind u_queue0.u_input_gate)
    u_queue0.u_sram.u_ram/clk            0.2090   (capture, six BUFx4 of the SRAM clock lead)
    library hold time                    0.0550
                                        -0.0065   slack (VIOLATED)

The SRAM clock comes 48 ps after the launching flops, which sit behind a
clock gate, and the SRAM asks 55 ps of hold, over a path of three cells.
The repair at global route had met it on estimated wires. This is a
missing repair on routed wires, not a clock fault, since the read paths
use that clock lead. The eco stage slowed 86 cells by one threshold
flavour, 53 of them in the first round.

**Top.** The misses run from the beat registers to the dump stations::

    beat_data[273]$_DFF_P_/CLK                               0.1981
    gen_visibility[2].u_station.vis_data[17]$_DFF_P_/CLK     0.2645
                                                            -0.0233   slack (VIOLATED)

Both are top registers, and the stations' gated clock came 66 ps after
the beat registers', since the top's registers were balanced into a 40 ps
window below the partitions' latest flops at the slow corner, which the
fast corner widens. The window is now 25 ps (flow/scripts/cts_balance.tcl)
and the top's hold margin 6 ps, which covers the 5.9 ps by which the
partitions' views read hold out of them better than flat timing
(runs/views.rst). The clock tree stage then read -17.2 ps at FF before
the route stage's repair, and the eco stage took the routed -24.1 ps to
-16.3 ps. The four endpoints left need 55 to 90 ps of clock skew covered
by data delay, which only buffers give.

Slew and capacitance
====================

The threshold-voltage swaps of the eco stage moved the drivers of the
pins over their limits to SL. That served the marginal pins. The
packetizer's worst (``_22961_/A``, 534 ps) and the top's scan-out wires
did not move enough. Those wires run from the partitions' scan outputs
to the retiming flops beside the west-edge pins, and the router took
them along the die's south edge::

    net8979 ( scan_out_retime_81 SI ) ( scan_out_retime_81 D ) ( wire8980 Y )
      + ROUTED M3 ( 120681 2547 ) ( * 53775 )
      NEW M2 ( 13437 2547 ) ( 120681 * )
      NEW M3 ( 13437 2547 ) ( * 48177 )

That is 27 um of M2 at y = 0.64 um beside the neighbouring scan-out
wires, with 46 fF and coupling of up to 10 fF to each neighbour. A buffer
halfway, placed before the detailed route, is the fix; it was not made.

Fabric and station clocks
=========================

The 68 registers over the 60 ps clock-pin slew at TT were the bridge's
command registers on ``u_bridge_core.command_clk``, a core-domain gated
clock, not ``fab_clk``. One upper buffer of its tree drove ten of them
across 115 um (128 ps estimated at the slow corner at the clock tree
stage). ``cts_balance.tcl`` now splits each top clock net whose estimated
clock-pin slew is over 60 ps into 30 um groups with a buffer each. That
took the command registers off the list, but the routed top now has 95
pins over the limit (170.8 ps at TT), on the dump stations' registers,
whose trees the split also touched (191 ps estimated before it on
``clkbuf_4_0_0_gen_visibility[1].u_station.data_clk``). The top's
registers spread from 368.1 to 480.8 ps at SS in the routed build,
against 418.3 to 465.5 ps estimated at the clock tree stage, and the
flat skew rose from 104.2 to 114.2 ps. The split buffers, added after
the window was set and legalized up to 150 um away, are the likely
cause; that was not traced. The stations' trees need buffers placed with
their registers before the balance; that is open.

Top IR drop
===========

The top's analysis draws each partition's current at one node. A probe
on the top's floorplan (OpenROAD's PSM with sign-off's layer
resistances, the partitions' and the gain table's powers and sign-off's
feed points on VSS) showed that the drop at the packetizer was set by
the thin, widely spaced M8 and M9:

=================================  ===========
Top grid variant                   VSS drop
=================================  ===========
as built (M7 10.8 um, M8/M9 21.6)   2.41 %
M7 pitch 5.4 um                     2.05 %
M7 straps 1.088 um wide             2.12 %
M8 and M9 pitch 10.8 um             1.74 %
M8 and M9 pitch 7.2 um              1.47 %
M8 and M9 pitch 5.4 um              1.36 %
M8/M9 10.8 and M7 5.4 um            1.43 %
=================================  ===========

M8 and M9 carry no signals at any level, so their pairs now stand every
7.2 um, three to each 21.6 um of the bump plan, and every pad feeds the
two straps of its rail that lie under it (1,024 points,
``make ir-sources``; specification section 7.4).

LVS short and the LEF comparison
================================

The short of ``gain_data[66]`` into the packetizer and the LEF
differences of both partitions came from the top of 946a170, which was
routed on the lane's first routed views and the packetizer's clock tree
views. Built on the partitions' final views, the top has neither.

Build notes
===========

Two edits of ``route.tcl`` were accepted for the partitions without a new
route, by writing their route stamps again: the overflow limit that only
the top sets (473aa4d) and ``-allow_congestion`` on the incremental
global route (f8c7bff), which only keeps GRT-0232 from stopping a run and
never fired at either partition. A ``make views`` started with
``THREADS=4`` rebuilt the lane from floorplan to clock tree before it was
stopped; those stages were run again at the default six threads, and the
route, eco, final and abstract stamps, which that run had rewritten, were
written again for the routed database, which was not touched. The scan
stage's database then differed from the earlier run's byte for byte
(same chains, same size), so the scan stage does not repeat bit for bit
even at a fixed thread count; its cause was not traced.

Results
=======

The whole sign-off runs of b2e3a58 (partitions) and 7a94a41 (top), and ``make targets`` on the same databases:

===================================  ====================  ====================
Figure                               946a170               this build
===================================  ====================  ====================
packetizer hold, FF                  -6.5 ps, 13 ends      +6.6 ps
packetizer slew over 320 ps, SS      74 pins, 534 ps       25 pins, 507 ps
packetizer verdict                   FAIL                  OPEN
lane hold, FF                        +5.7 ps               +8.0 ps
lane verdict                         PASS                  PASS
top hold, FF                         -23.3 ps, 213 ends    -16.3 ps, 4 ends
top slew over 320 ps, SS             104 pins, 497 ps      36 pins, 473 ps
top capacitance                      1 pin                 0
top clock-pin slew, TT               134.3 ps, 68 pins     170.8 ps, 95 pins
top port-register skew, FF           within 47.05 ps       48.5 ps
top IR drop, VDD and VSS             2.19 and 2.55 %       1.35 and 1.44 %
top LVS shorts                       1                     0
top LEF comparison                   2 partitions differ   pass
top global route overflow            1,176 cells           0
flat setup, func SS                  -2.3 ps               -4.6 ps
flat hold, FF                        -23.3 ps              -16.3 ps
flat skew, SS                        104.2 ps              114.2 ps
flat insertion, SS                   473.4 ps              480.8 ps
hold buffers, top                    9.15 %                7.57 %
===================================  ====================  ====================

Not run on this build: ``make signoff`` from a clean checkout (the
partitions were not rebuilt from RTL in it), the scan flush and
four-state test through ``make`` (run directly, runs/scan_routed.rst),
and the views read-back (runs/views.rst ran on 946a170).
