name,figure,value
korora_exc,bench_block_cycles,255.77
korora_exc,bench_decode_block_cycles,256
korora_exc,bench_encode_block_cycles,256.04
korora_exc,bench_steady_end_ns,8749.1
korora_exc,bench_steady_start_ns,2213.1
korora_exc,cell_area_um2,12484
korora_exc,core_area_um2,311619
korora_exc,die_area_um2,312982
korora_exc,excepted_endpoints,6026
korora_exc,exceptions,12
korora_exc,hold_slack_ns,-0.001593
korora_exc,max_delays_ns,11.111
korora_exc,multicycles,3
korora_exc,period_ns,1.111
korora_exc,power_mw,397.297
korora_exc,setup_slack_ns,-0.036759
korora_exc,synth_cells,68628
korora_exc,timed_endpoints,97052
korora_exc,wire_length_um,1.80939e+06
korora_slice,bench_block_cycles,255.77
korora_slice,bench_decode_block_cycles,256
korora_slice,bench_encode_block_cycles,256.04
korora_slice,bench_steady_end_ns,8749.1
korora_slice,bench_steady_start_ns,2213.1
korora_slice,cell_area_um2,10151.5
korora_slice,core_area_um2,28672.7
korora_slice,die_area_um2,29190
korora_slice,excepted_endpoints,0
korora_slice,exceptions,2
korora_slice,hold_slack_ns,0.005225
korora_slice,period_ns,1.111
korora_slice,power_mw,47.6826
korora_slice,setup_slack_ns,0.006062
korora_slice,synth_cells,72097
korora_slice,timed_endpoints,60594
korora_slice,wire_length_um,520462
