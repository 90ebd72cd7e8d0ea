run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
first_synthesis,vcp_lane,synthesis,,,,,,3761,first_synthesis.rst
first_synthesis,vcp_packetizer,synthesis,,,,,,8944,first_synthesis.rst
first_synthesis,vcp_top,synthesis,,,,,,2829,first_synthesis.rst
mirrored_lane_pins,vcp_top,floorplan (failed MPL-0005),,,,,,,mirrored_lane_pins.rst
top_power_grid,vcp_top,power grid (failed PDN-0179 then PSM-0069),,,,,,,top_power_grid.rst
early_signoff,vcp_lane,placement,,,,,,,early_signoff.rst
early_signoff,vcp_packetizer,placement,,,,,,,early_signoff.rst
placement_unrepaired,vcp_lane,detailed placement,-270.7,-70875.0,-2.9,,,4231,placement.rst
placement_unrepaired,vcp_packetizer,detailed placement,12.5,0.0,-14.9,,,9723,placement.rst
placement_unrepaired,vcp_top,detailed placement,-108.0,-617.2,-11.8,,,43517,placement.rst
placement,vcp_lane,detailed placement,-5.7,-100.6,-2.7,,,4231,placement.rst
placement,vcp_packetizer,detailed placement,11.2,0.0,-15.1,,,9723,placement.rst
placement,vcp_top,detailed placement,-0.5,-0.5,-12.1,,,43517,placement.rst
packetizer_pin_spacing,vcp_packetizer,detailed placement (floorplan check failed),,,,,,,packetizer_pin_spacing.rst
reset_budget,vcp_packetizer,detailed placement,-145.4,-281.7,-14.8,,,9722,placement.rst
clock_tree_first,vcp_packetizer,clock tree (failed RSZ-0060),,,-29.6,,,,clock_tree.rst
clock_tree_margin12,vcp_packetizer,clock tree,4.2,0.0,14.9,,,,clock_tree.rst
clock_tree,vcp_packetizer,clock tree,6.7,0.0,0.2,,,10143,clock_tree.rst
clock_tree,vcp_lane,clock tree,-2.1,-26.7,4.7,,,4376,clock_tree.rst
packetizer_congestion,vcp_packetizer,global route (overflow),,,,103221,,,packetizer_congestion.rst
detailed_route,vcp_lane,detailed route (stopped after 2 passes),-16.3,-88.1,8.0,0,496,4387,detailed_route.rst
top_clock_tree_first,vcp_top,clock tree (failed RSZ-0060),-1455.4,,,,,,top_clock_tree.rst
top_clock_tree,vcp_top,clock tree,-209.2,-2392.3,6.1,,,43693,top_clock_tree.rst
global_route,vcp_packetizer,global route only (GDS),-14.5,-26.0,-18.5,11756,,10143,detailed_route.rst
global_route,vcp_top,global route only (GDS),-83.2,-1262.9,-48.8,754,,43693,detailed_route.rst
first_signoff,vcp_lane,GDS (global routes only),8.4,0.0,4.0,0,0,4387,first_signoff.rst
first_signoff,vcp_packetizer,GDS (global routes only),6.7,0.0,0.2,11756,0,10143,first_signoff.rst
first_signoff,vcp_top,GDS (global routes only),-177.5,-1653.5,-2.1,754,15528,43693,first_signoff.rst
packetizer_floorplan_2,vcp_packetizer,placement (probe),98.3,0.0,,72,,,packetizer_floorplan.rst
packetizer_floorplan_2,vcp_packetizer,clock tree (probe),-0.9,-0.9,5.2,110009,,,packetizer_floorplan.rst
packetizer_floorplan_2b,vcp_packetizer,clock tree (probe),,,,11667,,,packetizer_floorplan.rst
packetizer_floorplan_3,vcp_packetizer,clock tree,-174.3,-1028.5,2.6,,,,packetizer_floorplan.rst
lane_routed_1,vcp_lane,GDS (routed),-6.1,-11.2,5.5,0,0,6831,detailed_route.rst
top_trial_1,vcp_top,clock tree (probe),-3.1,-3.1,-5.9,840,,,top_congestion.rst
lane_routed_2,vcp_lane,GDS (routed; SIGNOFF PASS),3.7,0.0,5.7,0,0,6831,routed_signoff.rst
packetizer_routed,vcp_packetizer,GDS (routed; SIGNOFF FAIL),24.3,0.0,-6.5,3,0,13859,routed_signoff.rst
top_routed,vcp_top,GDS (routed in a scratch copy; SIGNOFF FAIL),10.3,0.0,-23.3,1176,0,,routed_signoff.rst
views_hier,vcp_top,hand-off views read back (top on partition models),10.3,,-23.3,,,,views.rst
views_flat,vcp_top,hand-off views read back (flat assembly),-2.3,,-23.3,,,,views.rst
eco_buffered_trial,vcp_packetizer,eco detailed route (stopped at 1512 violations),24.3,0.0,-6.5,,1512,,eco.rst
eco_buffered,vcp_lane,eco detailed route (stopped on DRT-1231),8.3,0.0,5.3,,506,,eco.rst
eco_swaps,vcp_lane,GDS (routed; eco by flavour swaps; SIGNOFF PASS),3.7,0.0,8.0,0,0,6831,closure.rst
eco_swaps,vcp_packetizer,GDS (routed; eco by flavour swaps; SIGNOFF OPEN),24.3,0.0,6.6,3,0,13859,closure.rst
top_make,vcp_top,GDS (make on final partition views; SIGNOFF OPEN),5.5,0.0,-16.3,0,0,66397,closure.rst
flat_make,vcp_top,flat timing of the assembly,-4.6,-7.2,-16.3,,,,closure.rst
release_1_0,vcp_lane,GDS (clean clone; make signoff at ab4a752; SIGNOFF PASS),6.2,0.0,8.0,0,0,6831,release.rst
release_1_0,vcp_packetizer,GDS (clean clone; make signoff at ab4a752; SIGNOFF OPEN),17.2,0.0,8.1,0,0,13859,release.rst
release_1_0,vcp_top,GDS (clean clone; make signoff at ab4a752; SIGNOFF FAIL),14.8,0.0,-16.2,0,1,66397,release.rst
release_1_0_flat,vcp_top,flat timing of the assembly,-42.0,-81.5,-15.2,,,,release.rst
eco_slew_trial,vcp_packetizer,eco detailed route of repeaters (stopped after pass 0),,,,,2105,,release.rst
eco_top_trial_inputs,vcp_top,eco detailed route with repeaters on 159 nets (stopped),,,,,1247,,eco.rst
eco_top_trial_slew,vcp_top,eco detailed route with repeaters on 14 nets (stopped; seven-cut via stacks),,,,,191,,eco.rst
eco_packetizer_trial,vcp_packetizer,eco detailed route with 7 repeaters (stopped after pass 1),,,,,1473,,eco.rst
release_1_0_second,vcp_lane,GDS (same build; signoff --record at a074312; SIGNOFF PASS),6.2,0.0,8.0,0,0,6831,release.rst
release_1_0_second,vcp_packetizer,GDS (same build; signoff --record at a074312; SIGNOFF OPEN),17.2,0.0,8.1,0,0,13859,release.rst
release_1_0_second,vcp_top,GDS (make at 58e12dc; make signoff at 4c1b961; SIGNOFF OPEN),5.8,0.0,5.7,0,0,66397,release.rst
release_1_0_second_flat,vcp_top,flat timing of the assembly,5.8,0.0,1.7,,,,release.rst
eco_upper_layers_trial,vcp_top,sign-off without --record on the second build's routed top with the eco stage that follows release 1.0 (SIGNOFF OPEN: 1 slew pin; levels),5.8,0.0,5.2,0,0,66397,eco.rst
release_1_0_clean,vcp_lane,GDS (make -j2 signoff from a clean checkout at db3f42e; SIGNOFF PASS),4.2,0.0,8.0,0,0,6831,release.rst
release_1_0_clean,vcp_packetizer,GDS (same run; SIGNOFF OPEN: slew on 2 pins; die-area goal),25.4,0.0,6.9,0,0,13859,release.rst
release_1_0_clean,vcp_top,GDS (same run; SIGNOFF FAIL: routing/DRC/LVS from 6 nets shorted across the lanes; clocks; 1008 congested global-route cells; 1706 router violations after eco),6.0,0.0,5.7,1008,1706,66397,release.rst
release_1_0_clean_flat,vcp_top,flat timing of the assembly (same run),2.4,0.0,-1.6,,,,release.rst
release_1_0_1,vcp_lane,GDS (make -j2 signoff at b26b306 on the build folder of release 1.0's clean build; stages kept; SIGNOFF PASS),4.2,0.0,8.0,0,0,6831,release.rst
release_1_0_1,vcp_packetizer,GDS (same run; stages kept; SIGNOFF OPEN: slew on 2 pins; die-area goal),25.4,0.0,6.9,0,0,13859,release.rst
release_1_0_1,vcp_top,GDS (same run; eco/final/views made at b26b306; SIGNOFF OPEN: clocks (port-register skew on 1 register); levels; the route stage's 1008 congested global-route cells mended by the eco stage),6.1,0.0,5.7,1008,0,66397,release.rst
release_1_0_1_flat,vcp_top,flat timing of the assembly (same run),3.7,0.0,-1.6,,,,release.rst
build_24efdc2,vcp_lane,GDS (steps on a copy of release 1.0.1's build folder; signoff run without --record: SIGNOFF PASS),4.2,0.0,8.0,0,0,6831,release.rst
build_24efdc2,vcp_packetizer,GDS (same build; SIGNOFF OPEN: die-area goal only),25.5,0.0,7.6,0,0,13859,release.rst
build_24efdc2,vcp_top,GDS (same build; top from floorplan; routing/DRC/LVS/electrical/slack/clocks/IR pass; open levels; record checks fail: stale clocks row and wire length against release 1.0),5.5,0.0,5.3,1344,0,66397,release.rst
build_24efdc2_flat,vcp_top,flat timing of the assembly (same build),4.3,0.0,3.0,,,,release.rst
release_1.0.2,vcp_lane,GDS (one make -j2 signoff from a clean checkout at 5440090; SIGNOFF PASS),9.4,0.0,8.0,0,0,6831,release.rst
release_1.0.2,vcp_packetizer,GDS (same run; SIGNOFF OPEN: die-area goal only),25.2,0.0,5.4,0,0,13859,release.rst
release_1.0.2,vcp_top,GDS (same run; SIGNOFF FAIL: clocks (clock-pin slew 61.4 ps TT on 4 pins); open levels; routing/DRC/LVS/electrical/slack/IR pass),11.8,0.0,5.2,1176,0,66397,release.rst
release_1.0.2_flat,vcp_top,flat timing of the assembly (same run; misses setup and hold),-28.2,-917.6,-1.8,,,,release.rst
release_1.0.3,vcp_lane,GDS (make -j2 signoff at a1bb5d9 on release 1.0.2's build folder; eco and later made again; SIGNOFF PASS),9.4,0.0,8.0,0,0,6831,release.rst
release_1.0.3,vcp_packetizer,GDS (same run; SIGNOFF OPEN: die-area goal only),25.2,0.0,5.4,0,0,13859,release.rst
release_1.0.3,vcp_top,GDS (same run; top made again from its floorplan; SIGNOFF FAIL: slack (setup -2.1 ps SS on 1 scan-out endpoint); open levels; clocks/routing/DRC/LVS/electrical/IR pass),-2.1,-2.1,0.1,1344,0,66397,release.rst
release_1.0.3_flat,vcp_top,flat timing of the assembly (same run; misses setup and hold),-24.8,-315.5,-1.4,,,,release.rst
release_1.0.4,vcp_lane,GDS (make -j2 signoff at 181de64 on release 1.0.3's build folder; eco and later made again; SIGNOFF PASS),9.4,0.0,8.0,0,0,6831,release.rst
release_1.0.4,vcp_packetizer,GDS (same run; SIGNOFF OPEN: die-area goal only),25.2,0.0,8.0,0,0,13859,release.rst
release_1.0.4,vcp_top,GDS (same run; top made again from its synthesis; SIGNOFF OPEN: levels only; slack/clocks/routing/DRC/LVS/electrical/IR pass),18.6,0.0,5.5,1176,0,66397,release.rst
release_1.0.4_flat,vcp_top,flat timing of the assembly (same run; misses setup on 1 start register; hold passes),-31.2,-444.9,9.3,,,,release.rst
eco_trial_F,vcp_top,eco stage of 0850667 on release 1.0.4's routed top (scratch; detour step moved 5 cells; sign-off clocks/slack/electrical pass; flat setup -2.8 ps),22.5,0.0,4.7,1176,0,66397,eco.rst
eco_trial_F2,vcp_top,eco stage of a83c9ea on release 1.0.4's routed top (scratch; 5 cells moved and 7 drivers larger; sign-off clocks/slack/electrical pass; flat timing passes),22.0,0.0,6.0,1176,0,66397,eco.rst
release_1.0.5,vcp_lane,GDS (make -j2 signoff at 0850667 from a clean checkout with an empty build/; SIGNOFF PASS),6.6,0.0,8.0,0,0,6831,release.rst
release_1.0.5,vcp_packetizer,GDS (same run; SIGNOFF OPEN: die-area goal only),21.8,0.0,8.0,0,0,13859,release.rst
release_1.0.5,vcp_top,GDS (same run; SIGNOFF FAIL: slack (hold -5.4 ps FF on 1 endpoint); open levels; clocks/routing/DRC/LVS/electrical/IR pass),2.5,0.0,-5.4,1176,0,66397,release.rst
release_1.0.5_flat,vcp_top,flat timing of the assembly (same run; misses hold at FF on 1 endpoint; setup passes; flat skew 110.0 ps misses),0.2,0.0,-5.4,,,,release.rst
build_a83c9ea,vcp_top,GDS (make -j2 signoff at a83c9ea on a copy of release 1.0.4's build folder; top made again from its eco stage; SIGNOFF OPEN: levels only),22.0,0.0,6.0,1176,0,66397,release.rst
build_a83c9ea_flat,vcp_top,flat timing of the assembly (same run; passes; flat skew 95.0 ps),15.1,0.0,5.5,,,,release.rst
eco_trial_G,vcp_top,second eco pass of d1a45e4 on release 1.0.5's eco result (scratch; 9 delay cells; 41 cells moved; sign-off clocks/slack/electrical pass; flat timing and flat skew 97.0 ps pass),2.7,0.0,5.9,1176,0,66397,eco.rst
release_1.0.6,vcp_lane,GDS (make -j2 signoff at fc9caa2 from a clean checkout with an empty build/; SIGNOFF PASS),5.6,0.0,8.0,0,0,6831,release.rst
release_1.0.6,vcp_packetizer,GDS (same run; SIGNOFF OPEN: die-area goal only),36.4,0.0,8.1,0,0,13859,release.rst
release_1.0.6,vcp_top,GDS (same run; SIGNOFF OPEN: levels only; slack/clocks/routing/DRC/LVS/electrical/IR pass),17.3,0.0,6.0,168,0,66397,release.rst
release_1.0.6_flat,vcp_top,flat timing of the assembly (same run; passes in both modes at SS and FF; flat skew 93.0 ps passes),13.4,0.0,6.0,,,,release.rst
packetizer_clock_trial_B,vcp_packetizer,global route and its repair (scratch; 1174501 on 7e11bd2's 6_scan.odb; queue clock pins centred; skew 44.1 ps SS and 32.3 ps FF),60.0,0.0,1.3,13,,,packetizer_clock.rst
packetizer_outline_trial_P1,vcp_packetizer,clock tree and hold repair (scratch; c91ca18 with 112.32 x 113.94 um and one site of padding; legalization +27 % HPWL; global route stopped in its seventh extra iteration),-47.2,,6.1,,,,packetizer_floorplan.rst
clean_620c5a3,vcp_lane,sign-off (clean clone of 620c5a3; SIGNOFF PASS; a second clean build the same in every file),5.7,0.0,8.0,0,0,6831,repeatability.rst
clean_620c5a3,vcp_packetizer,sign-off (clean clone of 620c5a3; SIGNOFF OPEN on goals; skew 49.1 ps SS and 34.1 ps FF),21.3,0.0,5.4,2,0,13859,packetizer_clock.rst
top_corridor_7e11bd2_views,vcp_top,final stage (scratch at 5a638d4 on the 7e11bd2 partitions' views; 0 crossing nets; 0 overflow in both global routes; eco crossing step acted on nothing),10.4,0.0,6.0,0,0,,top_congestion.rst
top_stripped_7e11bd2_views,vcp_top,final stage (scratch at faf93dd on the 7e11bd2 partitions' views; 431 scan-out buffers taken off; 0 crossing nets; 0 overflow; eco detoured nothing),4.2,0.0,6.0,0,0,,top_congestion.rst
top_620c5a3_partitions,vcp_top,final stage (scratch at faf93dd on the 620c5a3 partitions' views; 0 crossing nets; 0 overflow; eco crossing step acted on nothing; hold buffers 10.63 %),3.2,0.0,6.1,0,0,,top_congestion.rst
release_1.1_939bb55,vcp_lane,sign-off (one make -j2 signoff from a clean clone of 939bb55; SIGNOFF PASS in both makes),16.4,0.0,8.0,0,0,6831,release.rst
release_1.1_939bb55,vcp_packetizer,sign-off (same make; SIGNOFF FAIL on a pending key that missed the ECO name; OPEN on goals in the second make at 84edaf7),4.1,0.0,8.0,,0,13859,release.rst
release_1.1_939bb55,vcp_top,eco stage failed (13 detailed-route violations; route stage 0 overflow and 0 violations; timing columns are the eco input's extracted figures),-16.7,,-11.3,0,13,,release.rst
top_eco_H1_padding,vcp_top,eco repair session (scratch on release 1.1's route; new cells padded two sites; 8 violations),-16.7,,-11.3,0,8,,eco.rst
top_eco_H2_full_reroute,vcp_top,eco repair session (H1 then every signal net routed again on the stored guides; the same 8 markers),-16.7,,-11.3,0,8,,eco.rst
top_eco_H3_repair_round,vcp_top,eco repair session (H1 then a repair round at 84edaf7; the same 8 markers; also release 1.1's second make),-16.7,,-11.3,0,8,,eco.rst
release_1.1_a979cd0,vcp_top,sign-off (same build folder at a979cd0; eco route finished in a fresh session with 0 violations; SIGNOFF OPEN on levels; flat setup +3.2 ps SS),3.2,0.0,6.0,0,0,66397,release.rst
clock_trim_14,vcp_packetizer,clock tree stage (patched RTL at 43e290b's scan database; delay buffers over the latest free branch out; SS 298.1 to 327.7 ps by partition_clock's method on placement estimates),11.4,0.0,,,,,clock_tree.rst
clock_trim_14,vcp_lane,clock tree stage (same; SS 229.3 to 265.6 ps),-10.9,-34.5,,,,,clock_tree.rst
clock_trim_12_frozen,vcp_packetizer,clock tree stage (frozen RTL at 43e290b's scan database; SS 284.5 to 312.2 ps),26.4,0.0,,,,,clock_tree.rst
clean_3e4d24b,vcp_lane,sign-off (one make -j2 signoff from a clean clone of 3e4d24b; SIGNOFF PASS; partition clock SS 225.1 to 260.1 ps),16.4,0.0,8.0,0,0,,release.rst
clean_3e4d24b,vcp_packetizer,sign-off (same make; SIGNOFF OPEN on the die-area goal; partition clock SS 294.6 to 349.0 ps),8.7,0.0,8.0,0,0,13859,release.rst
clean_3e4d24b,vcp_top,sign-off (same make; SIGNOFF FAIL on equiv; eco touch setup +2.4 ps SS and hold +6.0 ps FF; flat setup -7.1 ps SS; flat skew 111.3 ps SS),2.4,,6.0,0,,,release.rst
trial_top_cts_1d41f54,vcp_top,clock tree stage (trial top on the partitions' clock tree views of the clean build of 8eec9cd; 1d41f54's stage; crossing check fails on clknet_2_2_0_u_bridge_core.command_clk),-30.0,-40.7,2.3,,,,clock_tree.rst
trial_top_cts_cebd31f,vcp_top,clock tree stage (same database; split runs' buffers in the corridor; bridge command registers end at 362.7 ps),-21.2,-21.2,2.3,,,,clock_tree.rst
trial_top_cts_16007ac,vcp_top,clock tree stage (same database; SRAM first buffers and tree legalized before the balance; top registers 424.6 to 472.6 ps),-85.6,-1166.6,7.6,,,,clock_tree.rst
trial_top_route_16007ac,vcp_top,route stage (same trial; global-route estimate after repair; 0 detailed-route violations; 9.61 % hold buffers),-20.3,-86.7,6.4,0,0,,release.rst
clean_8eec9cd,vcp_lane,sign-off (one make -j2 signoff from a clean clone of 8eec9cd; SIGNOFF PASS; packetizer route not finished when read),16.4,0.0,8.0,0,0,,release.rst
trial_top_cts_b740a79,vcp_top,clock tree stage (trial top on the partitions' clock tree views of b740a79's partition stages; scan-out repeaters carry the port's wire alone; same tree as 16007ac's trial),-1.5,-4.5,7.6,,,,clock_tree.rst
trial_top_route_b740a79,vcp_top,route stage (same trial; global-route estimate after repair; 0 detailed-route violations; 9.56 % hold buffers),-11.6,-11.6,6.5,0,0,,clock_tree.rst
trial_sram_tap,vcp_packetizer,clock tree stage (b740a79's scan database; SRAM first buffers beside the tapped leaf; not kept; global route 338.2 to 411.6 ps against 338.4 to 393.1 ps),11.4,0.0,7.0,,,,clock_tree.rst
trial_top_eco_b740a79,vcp_top,eco stage (same trial; second touch on the stage's extraction; 0 detailed-route violations; 9.54 % hold buffers; estimated flat skew 83.9 ps on the partitions' clock tree views),13.3,0.0,6.0,,0,,clock_tree.rst
