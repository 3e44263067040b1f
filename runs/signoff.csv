name,figure,value
huffman_packer,bench_page_cycles,342
huffman_packer,cell_area_um2,2180.41
huffman_packer,core_area_um2,19106.1
huffman_packer,die_area_um2,19844.4
huffman_packer,excepted_endpoints,28
huffman_packer,exceptions,16
huffman_packer,hold_slack_ns,0.011359
huffman_packer,max_delays_ns,32.829
huffman_packer,period_ns,0.943
huffman_packer,power_mw,73.2365
huffman_packer,setup_slack_ns,0.086054
huffman_packer,synth_cells,11748
huffman_packer,timed_endpoints,15194
huffman_packer,wire_length_um,136186
