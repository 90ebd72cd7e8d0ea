name,figure,value
vcp_packetizer,bench_cycles_per_packet,15.92
vcp_packetizer,bench_egress_load_pct,62.8
vcp_packetizer,bench_tile_latency_cycles,14
vcp_packetizer,bench_visibilities_per_cycle,8
vcp_packetizer,cell_area_um2,3882.22
vcp_packetizer,core_area_um2,12309.8
vcp_packetizer,die_area_um2,12804.6
vcp_packetizer,synth_cells,18631
vcp_packetizer,wire_length_um,0
