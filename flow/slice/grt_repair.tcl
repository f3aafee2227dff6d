# Final global route of wce_slice

source flow/slice/settings.tcl
source flow/common/clock.tcl
source flow/common/clock_layers.tcl

open_slice_stage grt_sized
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(slice_clock_trunk_layers) -]
set_global_routing_layer_adjustment $min_layer-$max_layer 0.15

# overflowing gcells
proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

global_route -congestion_iterations 100 -congestion_report_file $build/reports/grt_congestion_final.rpt -allow_congestion
puts "grt: [overflow_count $build/reports/grt_congestion_final.rpt] overflowing gcells on the final route"
estimate_parasitics -global_routing

# repair on the final routes
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 5
setup_with_slvt -setup_margin 5 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 15 -setup_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair2.rpt -allow_congestion

# Each incremental route reports the whole grid, so the last report counts.
set overflow [overflow_count $build/reports/grt_congestion_repair2.rpt]
puts "grt: $overflow overflowing gcells after the final repair"

# clock nets onto their own layers
place_clock_guides clk $::kit(slice_clock_trunk_layers) $::kit(clock_leaf_layers)
estimate_parasitics -global_routing
lassign [worst_clock_slew] slew pin
puts [format "grt: worst clock slew %.1f ps at %s" $slew $pin]

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_electrical.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage $build grt
record_stage $build grt $overflow
save_picture $build/images/grt.png
