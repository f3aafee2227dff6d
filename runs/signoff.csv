name,figure,value
wce_slice,bench_append_stall_cycles,0
wce_slice,bench_cycles,10139
wce_slice,bench_merge_cycles,795
wce_slice,bench_power_from_ns,628
wce_slice,bench_power_to_ns,4380
wce_slice,cell_area_um2,4834.22
wce_slice,core_area_um2,18899.1
wce_slice,die_area_um2,19248
wce_slice,excepted_endpoints,0
wce_slice,exceptions,2
wce_slice,hold_slack_ns,0.009276
wce_slice,period_ns,1.176
wce_slice,power_mw,13.3969
wce_slice,setup_slack_ns,0.005111
wce_slice,synth_cells,22304
wce_slice,timed_endpoints,20118
wce_slice,wire_length_um,266420
wce_top,bench_cycles,10607
wce_top,bench_merge_cycles,798
wce_top,bench_power_from_ns,33
wce_top,bench_power_to_ns,8455
wce_top,bench_read_latency_cycles,11
wce_top,cell_area_um2,7815.36
wce_top,core_area_um2,276054
wce_top,die_area_um2,276054
wce_top,excepted_endpoints,8
wce_top,exceptions,4
wce_top,hold_slack_ns,0.003389
wce_top,max_delays_ns,1.176
wce_top,period_ns,1.176
wce_top,power_mw,120.922
wce_top,setup_slack_ns,0.007237
wce_top,synth_cells,21199
wce_top,timed_endpoints,33245
wce_top,wire_length_um,806056
