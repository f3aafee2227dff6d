# Detailed routing of wce_top

source flow/top/setup.tcl
open_top_stage grt

set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(top_clock_trunk_layers) -]

# overflow of the last global route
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

# pass limit
# Over guides that overflow widely, later passes cannot clear shorts of wires that have no tracks
# and only add to them, so such a route gets its first pass alone. Otherwise the route stops at its
# 12th pass, since later passes clear few violations each.
set overflow [overflow_left $build]
set full_pass_limit 2000
set last_pass [expr {$overflow <= $full_pass_limit ? 11 : 0}]
puts "drt: global route overflows in $overflow gcells, passes up to $last_pass"

# violations every fourth pass
detailed_route -output_drc $build/reports/drt_violations.rpt -drc_report_iter_step 4 \
  -droute_end_iter $last_pass -verbose 1

# The router's own count is used, since its report lists at most 10,000 markers of each type.
set markers [detailed_route_num_drvs]
puts "drt: $markers violations left"

save_stage $build drt
record_stage $build drt "drc $markers"
save_picture $build/drt.png

# Extraction comes after the save, since it reorders the wires in the session's database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/drt.spef
