# Final global route of wce_slice from the sized clock tree, then slew, setup and hold repair on
# those routes, with only the changed nets routed again. Run by flow/slice/grt.tcl in a session of
# its own.

source flow/slice/settings.tcl
source flow/common/clock.tcl
source flow/common/clock_layers.tcl

open_slice_stage grt_sized
set_dont_use $dont_use
set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(slice_clock_trunk_layers) -]
set_global_routing_layer_adjustment $min_layer-$max_layer 0.15

# overflowing gcells, one marker a line in the report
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

# A session of 2026-12-23 on the grt database of 03:00 left 5 slew misses, all on clock pins, and
# hold at +11.4 ps after this repair, against 223 slew misses before it.
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair2.rpt -allow_congestion

# Each incremental route reports the congestion of the whole grid, so the last report counts.
set overflow [overflow_count $build/reports/grt_congestion_repair2.rpt]
puts "grt: $overflow overflowing gcells after the final repair"

# Leaf clock nets took the signal range; those that reach M5 or M6 move to M3 and M4.
lower_leaf_guides $::kit(clock_leaf_layers) {M5 M3 M6 M4}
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
