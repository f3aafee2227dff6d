# Detailed routing of wce_slice on M2 to M6, following the global routes.

source flow/slice/settings.tcl
source flow/common/clock_layers.tcl

open_slice_stage grt

set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(slice_clock_trunk_layers) -]
detailed_route -output_drc $build/reports/drt_violations.rpt -droute_end_iter 64 -verbose 1

# The router leaves a guide where its passes over the violations find it cheaper, clock nets too.
# Those clock nets lose their wires and are routed again on their guides, at most twice.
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

# violations left by the router, one marker a line in its report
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
