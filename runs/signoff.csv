name,figure,value
sse,bench_gcm_block_cycles,70
sse,bench_sha_block_cycles,84
sse,cell_area_um2,1.62233e+06
sse,core_area_um2,5.20501e+06
sse,die_area_um2,5.30561e+06
sse,excepted_endpoints,40971
sse,exceptions,16
sse,hold_slack_ns,0.0498
sse,max_delays_ns,8.5
sse,period_ns,8.5
sse,power_mw,75.0342
sse,setup_slack_ns,0.047
sse,synth_cells,159017
sse,timed_endpoints,78271
sse,wire_length_um,7.13052e+06
