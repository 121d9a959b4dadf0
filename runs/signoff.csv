name,figure,value
sse,bench_gcm_block_cycles,70
sse,bench_key_cycles_per_beat,1
sse,bench_pka_req_cycles_per_beat,3.714
sse,bench_sha_block_cycles,84
sse,cell_area_um2,1.56174e+06
sse,core_area_um2,5.20501e+06
sse,die_area_um2,5.30561e+06
sse,excepted_endpoints,16691
sse,exceptions,16
sse,hold_slack_ns,0.003271
sse,max_delays_ns,8.5
sse,period_ns,8.5
sse,power_mw,67.5293
sse,setup_slack_ns,-0.073915
sse,synth_cells,161560
sse,timed_endpoints,79125
sse,wire_length_um,7.05596e+06
sse_eco1,bench_gcm_block_cycles,70
sse_eco1,bench_key_cycles_per_beat,1
sse_eco1,bench_pka_req_cycles_per_beat,3.714
sse_eco1,bench_sha_block_cycles,84
sse_eco1,cell_area_um2,1.60035e+06
sse_eco1,core_area_um2,5.20501e+06
sse_eco1,die_area_um2,5.30561e+06
sse_eco1,excepted_endpoints,41415
sse_eco1,exceptions,16
sse_eco1,hold_slack_ns,0.047866
sse_eco1,max_delays_ns,8.5
sse_eco1,period_ns,8.5
sse_eco1,power_mw,75.3956
sse_eco1,setup_slack_ns,0.084266
sse_eco1,synth_cells,160691
sse_eco1,timed_endpoints,78924
sse_eco1,wire_length_um,7.27963e+06
