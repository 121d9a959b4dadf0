name,figure,value
sse,bench_gcm_block_cycles,70
sse,bench_sha_block_cycles,84
sse,cell_area_um2,1.64745e+06
sse,core_area_um2,5.20501e+06
sse,die_area_um2,5.30561e+06
sse,excepted_endpoints,40333
sse,exceptions,16
sse,hold_slack_ns,0.033931
sse,max_delays_ns,8.5
sse,period_ns,8.5
sse,power_mw,97.8323
sse,setup_slack_ns,-0.373542
sse,synth_cells,158353
sse,timed_endpoints,76822
sse,wire_length_um,6.81863e+06
