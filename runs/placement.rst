========================
Placed slow-corner timing
========================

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
vcp_packetizer   -1.7         4.5         0.0         -14.8       9,722
vcp_top          -108.4       4.5         0.0         -11.8       43,516
===============  ===========  ==========  ==========  ==========  ========

The worst setup paths before repair are listed below.

* Lane: ``u_bank.word_bank`` to ``assembly_even[*]`` (-271 ps), the bank
  select through the read data and the quantizer in one cycle; and
  ``u_scaler.g_part[*].u_multiplier.product_sum[*]`` to ``sum[32]``
  (-254 ps), the multiplier's final addition.
* Lane after repair: ``vis_gain[*]`` to
  ``u_scaler.g_part[*].u_multiplier.product_sum[*]`` (-5.7 ps), since the
  gain enters the product unregistered behind a 30% input budget.
* Top: ``command_address[*]`` to ``u_registers.sat_count[31]`` and
  ``packet_count[31]`` (-108 and -87 ps), a register write decode into
  32-bit counters; and ``packetizer_rst_n`` to ``eg_active`` (-60 ps)
  through the packetizer's view.

Hold is judged with ideal clocks only and is left to the clock tree stage.
The SRAM inputs of the packetizer (``u_queue3.input_data[*]`` into the
queue, -14.7 ps) show the 55 ps derated macro hold.

Runtimes on 4 threads were 16 to 18 s for synthesis and the floorplan,
21 to 40 s for the grid, 22 to 32 s for global placement and 30 to 149 s
for the placement stage, whose setup repair takes most of the lane's.
Not run yet: clock tree, routing, extraction and the fast corner.
