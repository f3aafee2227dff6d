# Detailed routing of wce_top on M2 to M7, following the global routes.

source flow/top/setup.tcl
open_top_stage grt

set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(top_clock_trunk_layers) -]

# Over a global route that overflows, the router's later passes cannot clear a short of wires that
# have no tracks: on 2026-12-23 its first pass over such guides left 675,155 violations, and a
# second pass began with more. Such a route gets the first pass alone (its iteration 0), which
# reports what it leaves; a route without overflow gets up to 12 full passes. Each slice pin
# lies just inside the slice's obstruction, so the global router counts the gcell of every densely
# pinned slice edge as overflowing (440 gcells along the east edge of column a alone, 2026-12-23
# 16:08), while the detailed router reaches those pins from the channel. A route that overflows in
# at most 2,000 gcells therefore gets the full passes too.
# overflow_left: the overflowing gcells of the global route's last congestion report
proc overflow_left {build} {
  set report $build/reports/grt_congestion.rpt
  if {[file exists $build/reports/grt_congestion_repair.rpt]} {
    set report $build/reports/grt_congestion_repair.rpt
  }
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}
# The full passes end at the 12th (iteration 11). On 2026-12-23 the first three passes took 86
# minutes on six threads, and each later pass cleared 40 to 110 violations in 2 to 4 minutes (1,269
# left after the ninth), so more passes would outlast a working session without clearing the pin
# edges; the violations that 12 passes leave go to the record, to sign-off's drc and to the ECO.
set overflow [overflow_left $build]
set full_pass_limit 2000
set last_pass [expr {$overflow <= $full_pass_limit ? 11 : 0}]
puts "drt: global route overflows in $overflow gcells, passes up to $last_pass"

# The router writes its violations every fourth pass as well (drt_violations.rpt-<pass>.rpt), so
# that a long run shows where its shorts lie before it ends.
detailed_route -output_drc $build/reports/drt_violations.rpt -drc_report_iter_step 4 \
  -droute_end_iter $last_pass -verbose 1

# Violations left by the router, as it counts them: its report lists at most 10,000 markers of each
# type, which gave 58,991 of the 675,155 that the router counted on 2026-12-23.
set markers [detailed_route_num_drvs]
puts "drt: $markers violations left"

save_stage $build drt
record_stage $build drt "drc $markers"
save_picture $build/drt.png
