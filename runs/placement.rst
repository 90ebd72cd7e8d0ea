=========================
Placed slow-corner timing
=========================

Every level was taken through timing-driven global placement, electrical
repair, setup repair and detailed placement, with scan flops, clock gates,
5% OCV, the 10% SRAM derate and the stated uncertainties in, and ideal
clocks. The top read the partitions' abstracts and their slow, fast and
typical views written from the placed partitions.

The results are given in the following table. Area is that of
``report_design_area`` and holds the macros and, at the top, the
partitions.

===============  ===========  ==========  ==========  ==========  ========
Level            WNS before   WNS after   TNS after   Hold (WNS)  Area
                 repair, ps   repair, ps  ps          ps          um2
===============  ===========  ==========  ==========  ==========  ========
vcp_lane         -270.7       -5.7        -100.6      -2.7        4,231
vcp_packetizer   12.5         11.2        0.0         -15.1       9,723
vcp_top          -108.0       -0.5        -0.5        -12.1       43,517
===============  ===========  ==========  ==========  ==========  ========

The worst setup paths before repair are listed below.

* Lane: ``u_bank.word_bank`` to ``assembly_even[*]`` (-271 ps), the bank
  select through the read data and the quantizer in one cycle; and
  ``u_scaler.g_part[*].u_multiplier.product_sum[*]`` to ``sum[32]``
  (-254 ps), the multiplier's final addition.
* Lane after repair: ``vis_gain[*]`` to
  ``u_scaler.g_part[*].u_multiplier.product_sum[*]`` (-5.7 ps), since the
  gain enters the product unregistered behind a 30% input budget.
* Top: ``command_address[*]`` to ``u_registers.packet_count[*]``,
  ``sat_count[*]`` and ``drop_count[*]`` (-108 ps), a register write decode
  into 32-bit counters.
* Top after repair: ``command_write`` to ``u_registers.drop_count[31]``
  (-0.5 ps), the same decode.
* Packetizer: ``core_rst_n`` to ``eg_valid`` (+12.5 ps), the reset gate on
  the egress outputs, which needed the 15% reset budget (it was -145 ps at
  30%).

Hold is judged with ideal clocks only and is left to the clock tree stage.
The SRAM inputs of the packetizer (``u_queue3.input_data[*]`` into the
queue, -15 ps) show the 55 ps derated macro hold.

The same runs on 4 and on 8 threads gave the same lane figures.

Runtimes on 4 threads, with two levels side by side, are given in the
following table, in seconds.

===============  =====  =========  ====  ======  =====  ========
Level            Synth  Floorplan  Grid  Global  Place  Abstract
===============  =====  =========  ====  ======  =====  ========
vcp_lane         18     19         26    27      160    38
vcp_packetizer   17     21         27    32      39     35
vcp_top          7      12         37    24      29     --
===============  =====  =========  ====  ======  =====  ========

``make ci-flow`` (the lane through global placement and the floorplan
check) took 1 min 39 s on 8 threads from an empty build folder.
Not run yet: clock tree, routing, extraction and the fast corner.
