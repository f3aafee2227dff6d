# Global routing of wce_slice on M2 to M6, clock trunks on M5 and M6 and clock leaves on M2 to M4,
# then repair on the routed estimates. The congestion reports count the overflowing gcells.

source flow/slice/settings.tcl
source flow/common/clock.tcl
source flow/common/clock_layers.tcl

open_slice_stage cts
set_dont_use $dont_use

# The router takes the clock range for every clock net above the leaves; leaves take the signal range.
set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(slice_clock_trunk_layers) -]
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# The tree builder gives its root nets a double-spacing rule. With it, the incremental route in
# setup repair stopped with GRT-0228 (an edge usage of 65535, an underflow) on 2026-12-23, so the
# clock nets route at the normal spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "grt: spacing rule taken off $cleared clock nets"

set congestion $build/reports/grt_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $congestion -allow_congestion -verbose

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
puts "grt: [overflow_count $congestion] overflowing gcells after the first route"
estimate_parasitics -global_routing

# repair on routed wires, incremental so that only changed nets are routed again
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -setup_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair.rpt -allow_congestion
puts "grt: [overflow_count $build/reports/grt_congestion_repair.rpt] overflowing gcells after repair"
estimate_parasitics -global_routing

# Nets routed again after legalisation come out longer than repair saw them (113 slew misses in
# the first trial), so their slew is repaired once more on the new routes, then setup.
# Clock drivers are sized again on the routed clock wires, with 3 ps left for detailed routing.
# Any repair command after the resizing in the same session stops with EST-0104, so it comes last.
# This round routes again from scratch: its incremental route stopped with GRT-0229 (an edge usage
# of 65535, an underflow) on 2026-12-23, and a whole route of the slice takes about a minute.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100
size_clock_drivers 42
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $build/reports/grt_congestion_final.rpt -allow_congestion

# Each incremental route reports the congestion of the whole grid, so the last report counts.
set overflow [overflow_count $build/reports/grt_congestion_final.rpt]
puts "grt: $overflow overflowing gcells after the second repair"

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
