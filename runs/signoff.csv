name,figure,value
slice,bench_cycles,6631
slice,bench_gemv2_macs_per_cycle,256
slice,bench_macs_per_cycle,256
slice,bench_rms_latency_cycles,24
slice,cell_area_um2,10765.9
slice,core_area_um2,29083.5
slice,die_area_um2,29841.2
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.006046
slice,period_ns,0.8333
slice,power_mw,89.4318
slice,setup_slack_ns,0.002618
slice,synth_cells,65960
slice,timed_endpoints,39638
slice,wire_length_um,569383
tile-base,bench_cycles,6631
tile-base,bench_gemv2_macs_per_cycle,256
tile-base,bench_macs_per_cycle,256
tile-base,bench_rms_latency_cycles,24
tile-base,cell_area_um2,13074.4
tile-base,core_area_um2,391593
tile-base,die_area_um2,394466
tile-base,excepted_endpoints,1789
tile-base,exceptions,17
tile-base,hold_slack_ns,0.00597
tile-base,max_delays_ns,45.2166
tile-base,period_ns,0.8333
tile-base,power_mw,755.406
tile-base,setup_slack_ns,0.008094
tile-base,synth_cells,54994
tile-base,timed_endpoints,70782
tile-base,wire_length_um,1.58582e+06
