name,figure,value
vcp_lane,bench_cycles_per_packet,15.92
vcp_lane,bench_egress_load_pct,62.8
vcp_lane,bench_tile_latency_cycles,14
vcp_lane,bench_visibilities_per_cycle,8
vcp_lane,cell_area_um2,3223.59
vcp_lane,core_area_um2,6428.96
vcp_lane,die_area_um2,6831.14
vcp_lane,excepted_endpoints,0
vcp_lane,exceptions,3
vcp_lane,hold_slack_ns,0.008022
vcp_lane,period_ns,0.941
vcp_lane,power_mw,17.7385
vcp_lane,setup_slack_ns,0.005592
vcp_lane,synth_cells,18148
vcp_lane,timed_endpoints,12988
vcp_lane,wire_length_um,110688
vcp_lane-eco,bench_cycles_per_packet,15.92
vcp_lane-eco,bench_egress_load_pct,62.8
vcp_lane-eco,bench_tile_latency_cycles,14
vcp_lane-eco,bench_visibilities_per_cycle,8
vcp_lane-eco,cell_area_um2,3265.64
vcp_lane-eco,core_area_um2,6428.96
vcp_lane-eco,die_area_um2,6831.14
vcp_lane-eco,excepted_endpoints,0
vcp_lane-eco,exceptions,3
vcp_lane-eco,hold_slack_ns,0.008
vcp_lane-eco,period_ns,0.941
vcp_lane-eco,power_mw,17.6807
vcp_lane-eco,setup_slack_ns,0.016418
vcp_lane-eco,synth_cells,18199
vcp_lane-eco,timed_endpoints,13010
vcp_lane-eco,wire_length_um,111980
vcp_packetizer,bench_cycles_per_packet,15.92
vcp_packetizer,bench_egress_load_pct,62.8
vcp_packetizer,bench_tile_latency_cycles,14
vcp_packetizer,bench_visibilities_per_cycle,8
vcp_packetizer,cell_area_um2,3905.62
vcp_packetizer,core_area_um2,13354.7
vcp_packetizer,die_area_um2,13859.2
vcp_packetizer,excepted_endpoints,0
vcp_packetizer,exceptions,3
vcp_packetizer,hold_slack_ns,0.008053
vcp_packetizer,period_ns,0.941
vcp_packetizer,power_mw,31.906
vcp_packetizer,setup_slack_ns,0.03641
vcp_packetizer,synth_cells,18631
vcp_packetizer,timed_endpoints,22535
vcp_packetizer,wire_length_um,319181
vcp_packetizer-eco,bench_cycles_per_packet,15.92
vcp_packetizer-eco,bench_egress_load_pct,62.8
vcp_packetizer-eco,bench_tile_latency_cycles,14
vcp_packetizer-eco,bench_visibilities_per_cycle,8
vcp_packetizer-eco,cell_area_um2,3871.06
vcp_packetizer-eco,core_area_um2,13354.7
vcp_packetizer-eco,die_area_um2,13859.2
vcp_packetizer-eco,excepted_endpoints,0
vcp_packetizer-eco,exceptions,3
vcp_packetizer-eco,hold_slack_ns,0.008023
vcp_packetizer-eco,period_ns,0.941
vcp_packetizer-eco,power_mw,31.8508
vcp_packetizer-eco,setup_slack_ns,0.008736
vcp_packetizer-eco,synth_cells,18589
vcp_packetizer-eco,timed_endpoints,22535
vcp_packetizer-eco,wire_length_um,312269
vcp_top,bench_cycles_per_packet,15.92
vcp_top,bench_egress_load_pct,62.8
vcp_top,bench_tile_latency_cycles,14
vcp_top,bench_visibilities_per_cycle,8
vcp_top,cell_area_um2,2418.59
vcp_top,core_area_um2,64102.7
vcp_top,die_area_um2,66397.1
vcp_top,excepted_endpoints,322
vcp_top,exceptions,13
vcp_top,hold_slack_ns,0.006037
vcp_top,max_delays_ns,0.941
vcp_top,period_ns,0.941
vcp_top,power_mw,116.847
vcp_top,setup_slack_ns,0.017328
vcp_top,synth_cells,9113
vcp_top,timed_endpoints,20190
vcp_top,wire_length_um,326259
vcp_top-eco,bench_cycles_per_packet,15.92
vcp_top-eco,bench_egress_load_pct,62.8
vcp_top-eco,bench_tile_latency_cycles,14
vcp_top-eco,bench_visibilities_per_cycle,8
vcp_top-eco,cell_area_um2,2354.17
vcp_top-eco,core_area_um2,64102.7
vcp_top-eco,die_area_um2,66397.1
vcp_top-eco,excepted_endpoints,322
vcp_top-eco,exceptions,13
vcp_top-eco,hold_slack_ns,0.005952
vcp_top-eco,max_delays_ns,0.941
vcp_top-eco,period_ns,0.941
vcp_top-eco,power_mw,116.764
vcp_top-eco,setup_slack_ns,0.003163
vcp_top-eco,synth_cells,9113
vcp_top-eco,timed_endpoints,20190
vcp_top-eco,wire_length_um,317983
