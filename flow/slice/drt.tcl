# Detailed routing of wce_slice

source flow/slice/settings.tcl
source flow/common/clock_layers.tcl

open_slice_stage grt

set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(slice_clock_trunk_layers) -]
detailed_route -output_drc $build/reports/drt_violations.rpt -droute_end_iter 64 -verbose 1

# Clock nets that left their guides lose their wires and route again, at most twice. The router's
# repair passes leave a guide wherever that is cheaper, clock nets included.
for {set round 1} {$round <= 2} {incr round} {
  write_def $build/drt_clock.def
  set off [reroute_off_layer_clock_nets $build/drt_clock.def clk $::kit(slice_clock_trunk_layers) $::kit(clock_leaf_layers)]
  puts "drt: $off clock nets off their layers"
  if {$off == 0} {
    break
  }
  detailed_route -output_drc $build/reports/drt_violations.rpt -droute_end_iter 64 -verbose 1
}
file delete $build/drt_clock.def

# router violations
set markers 0
if {[file exists $build/reports/drt_violations.rpt]} {
  set channel [open $build/reports/drt_violations.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "drt: $markers violations left"

save_stage $build drt
record_stage $build drt "drc $markers"
save_picture $build/images/drt.png
