# Detailed routing of wce_top on M2 to M7, following the global routes.

source flow/top/setup.tcl
open_top_stage grt

set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(top_clock_trunk_layers) -]
detailed_route \
  -output_drc $build/reports/drt_violations.rpt -droute_end_iter 64 -verbose 1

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
save_picture $build/drt.png
