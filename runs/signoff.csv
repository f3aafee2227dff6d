name,figure,value
wce_slice,bench_append_stall_cycles,0
wce_slice,bench_cycles,10131
wce_slice,bench_merge_cycles,795
wce_slice,bench_power_from_ns,628
wce_slice,bench_power_to_ns,4380
wce_slice,cell_area_um2,4513.03
wce_slice,core_area_um2,18899.1
wce_slice,die_area_um2,19248
wce_slice,excepted_endpoints,0
wce_slice,exceptions,2
wce_slice,hold_slack_ns,-0.019212
wce_slice,period_ns,1.176
wce_slice,power_mw,12.6311
wce_slice,setup_slack_ns,-0.080555
wce_slice,synth_cells,21007
wce_slice,timed_endpoints,19274
wce_slice,wire_length_um,262104
