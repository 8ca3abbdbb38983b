name,figure,value
korora_exc,bench_block_cycles,255.77
korora_exc,bench_steady_end_ns,8748
korora_exc,bench_steady_start_ns,2212
korora_exc,cell_area_um2,12484
korora_exc,core_area_um2,311619
korora_exc,die_area_um2,312982
korora_exc,excepted_endpoints,6026
korora_exc,exceptions,12
korora_exc,hold_slack_ns,-0.032401
korora_exc,max_delays_ns,11.111
korora_exc,multicycles,3
korora_exc,period_ns,1.111
korora_exc,power_mw,397.297
korora_exc,setup_slack_ns,-0.092977
korora_exc,synth_cells,67227
korora_exc,timed_endpoints,97052
korora_exc,wire_length_um,1.80939e+06
korora_slice,bench_block_cycles,255.77
korora_slice,bench_steady_end_ns,8748
korora_slice,bench_steady_start_ns,2212
korora_slice,cell_area_um2,9872.83
korora_slice,core_area_um2,28672.7
korora_slice,die_area_um2,29190
korora_slice,excepted_endpoints,0
korora_slice,exceptions,2
korora_slice,hold_slack_ns,0.000166
korora_slice,period_ns,1.111
korora_slice,power_mw,46.9196
korora_slice,setup_slack_ns,-0.147641
korora_slice,synth_cells,71294
korora_slice,timed_endpoints,60300
korora_slice,wire_length_um,482458
