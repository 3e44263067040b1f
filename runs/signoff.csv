name,figure,value
huffman_packer,bench_page_cycles,342
huffman_packer,cell_area_um2,2230.62
huffman_packer,core_area_um2,19106.1
huffman_packer,die_area_um2,19844.4
huffman_packer,excepted_endpoints,28
huffman_packer,exceptions,16
huffman_packer,hold_slack_ns,0.012832
huffman_packer,max_delays_ns,32.829
huffman_packer,period_ns,0.943
huffman_packer,power_mw,73.1664
huffman_packer,setup_slack_ns,0.12377
huffman_packer,synth_cells,11704
huffman_packer,timed_endpoints,15194
huffman_packer,wire_length_um,138743
huffman_packer_1200,bench_page_cycles,342
huffman_packer_1200,cell_area_um2,2230.62
huffman_packer_1200,core_area_um2,19106.1
huffman_packer_1200,die_area_um2,19844.4
huffman_packer_1200,excepted_endpoints,28
huffman_packer_1200,exceptions,16
huffman_packer_1200,hold_slack_ns,0.012832
huffman_packer_1200,max_delays_ns,32.499
huffman_packer_1200,period_ns,0.833
huffman_packer_1200,power_mw,82.5905
huffman_packer_1200,setup_slack_ns,0.01377
huffman_packer_1200,synth_cells,11704
huffman_packer_1200,timed_endpoints,15194
huffman_packer_1200,wire_length_um,138743
huffman_packer_1200_eco,bench_page_cycles,342
huffman_packer_1200_eco,cell_area_um2,2257.06
huffman_packer_1200_eco,core_area_um2,19106.1
huffman_packer_1200_eco,die_area_um2,19844.4
huffman_packer_1200_eco,excepted_endpoints,28
huffman_packer_1200_eco,exceptions,16
huffman_packer_1200_eco,hold_slack_ns,0.010894
huffman_packer_1200_eco,max_delays_ns,32.499
huffman_packer_1200_eco,period_ns,0.833
huffman_packer_1200_eco,power_mw,82.5355
huffman_packer_1200_eco,setup_slack_ns,0.014896
huffman_packer_1200_eco,synth_cells,11841
huffman_packer_1200_eco,timed_endpoints,15194
huffman_packer_1200_eco,wire_length_um,140705
huffman_packer_eco,bench_page_cycles,342
huffman_packer_eco,cell_area_um2,2257.06
huffman_packer_eco,core_area_um2,19106.1
huffman_packer_eco,die_area_um2,19844.4
huffman_packer_eco,excepted_endpoints,28
huffman_packer_eco,exceptions,16
huffman_packer_eco,hold_slack_ns,0.010894
huffman_packer_eco,max_delays_ns,32.829
huffman_packer_eco,period_ns,0.943
huffman_packer_eco,power_mw,73.1169
huffman_packer_eco,setup_slack_ns,0.124896
huffman_packer_eco,synth_cells,11841
huffman_packer_eco,timed_endpoints,15194
huffman_packer_eco,wire_length_um,140705
huffman_packer_l8,bench_page_cycles,512
huffman_packer_l8,cell_area_um2,1552.94
huffman_packer_l8,core_area_um2,14808.6
huffman_packer_l8,die_area_um2,15459.5
huffman_packer_l8,excepted_endpoints,28
huffman_packer_l8,exceptions,16
huffman_packer_l8,hold_slack_ns,0.014059
huffman_packer_l8,max_delays_ns,32.829
huffman_packer_l8,period_ns,0.943
huffman_packer_l8,power_mw,52.8547
huffman_packer_l8,setup_slack_ns,0.055131
huffman_packer_l8,synth_cells,7705
huffman_packer_l8,timed_endpoints,10676
huffman_packer_l8,wire_length_um,88533.4
packer_pair_tile,bench_l8_page_cycles,512
packer_pair_tile,bench_page_cycles,342
packer_pair_tile,cell_area_um2,729.058
packer_pair_tile,core_area_um2,48855.4
packer_pair_tile,die_area_um2,50080.1
packer_pair_tile,excepted_endpoints,24
packer_pair_tile,exceptions,8
packer_pair_tile,hold_slack_ns,0.012261
packer_pair_tile,max_delays_ns,21.886
packer_pair_tile,period_ns,0.943
packer_pair_tile,power_mw,127.794
packer_pair_tile,setup_slack_ns,0.108414
packer_pair_tile,synth_cells,2347
packer_pair_tile,timed_endpoints,4812
packer_pair_tile,wire_length_um,35480.1
packer_tile,bench_page_cycles,342
packer_tile,cell_area_um2,343.68
packer_tile,core_area_um2,27409.7
packer_tile,die_area_um2,28292.6
packer_tile,excepted_endpoints,16
packer_tile,exceptions,8
packer_tile,hold_slack_ns,0.015555
packer_tile,max_delays_ns,21.886
packer_tile,period_ns,0.943
packer_tile,power_mw,74.0303
packer_tile,setup_slack_ns,0.130172
packer_tile,synth_cells,1349
packer_tile,timed_endpoints,2734
packer_tile,wire_length_um,14636.1
packer_tile_1200,bench_page_cycles,342
packer_tile_1200,cell_area_um2,343.68
packer_tile_1200,core_area_um2,27409.7
packer_tile_1200,die_area_um2,28292.6
packer_tile_1200,excepted_endpoints,16
packer_tile_1200,exceptions,8
packer_tile_1200,hold_slack_ns,0.015555
packer_tile_1200,max_delays_ns,21.666
packer_tile_1200,period_ns,0.833
packer_tile_1200,power_mw,83.5655
packer_tile_1200,setup_slack_ns,0.075172
packer_tile_1200,synth_cells,1349
packer_tile_1200,timed_endpoints,2734
packer_tile_1200,wire_length_um,14636.1
