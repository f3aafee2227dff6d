# Detailed routing of wce_top on M2 to M7, following the global routes.

source flow/top/setup.tcl
open_top_stage grt

set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(top_clock_trunk_layers) -]

# The global route leaves overflow in the bands between the slices (Design review S6), and the
# router's first pass over such guides had reached 80% after 25 minutes on 2026-12-23, with over
# 700,000 violations, and a second pass began with more. Later passes cannot clear a short of
# wires that have no tracks, so this first full pass runs the router's first pass alone (its
# iteration 0; an end of 1 runs two) and reports what it leaves.
detailed_route -output_drc $build/reports/drt_violations.rpt -droute_end_iter 0 -verbose 1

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
