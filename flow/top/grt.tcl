# Global routing of wce_top on M2 to M7, with M7 alone over the slices, whose abstracts block M1 to
# M6. Clock trunks take M6 and M7, clock leaves M2 to M4. The congestion report counts the
# overflowing gcells.

source flow/top/setup.tcl
source flow/common/clock_layers.tcl
open_top_stage cts

# The router takes the clock range for every clock net above the leaves; leaves take the signal
# range in this first route.
set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(top_clock_trunk_layers) -]
set_global_routing_layer_adjustment $min_layer-$max_layer 0.10

# The installed global router blocks every layer over an instance of a CLASS BLOCK master, whatever
# the master's obstructions say, and so leaves M7 over the slices unused. The slice master is
# shown to it as CORE for this stage: the abstract's obstructions still block M1 to M6, and M7
# comes to 5,569,073 tracks from 1,415,781. The class goes back to BLOCK once the router has built
# its grid, since placement, repair and the detailed router treat the slice as a block.
set slice_master [[ord::get_db] findMaster wce_slice]
$slice_master setType CORE

# The bands between the slices carry more nets than their tracks, so the router ends with overflow
# whatever it is given. A few extra iterations take most of the gain; each later one takes minutes.
# The router writes a congestion report only where it overflows, and the detailed-routing stage
# reads the last one, so reports of an earlier run go first.
set congestion $build/reports/grt_congestion.rpt
file delete -force $congestion $build/reports/grt_congestion_repair.rpt
global_route -congestion_iterations 5 -congestion_report_file $congestion -allow_congestion -verbose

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
$slice_master setType BLOCK

# Repair on the global routes' parasitics, then a second global route of the whole design. The
# incremental router (global_route -start_incremental ... -end_incremental) stopped the stage with
# GRT-0232 (congestion too high) at 64 overflowing gcells on 2026-12-24 06:12, -allow_congestion
# notwithstanding, and while the bands overflowed by 44,759 (2026-12-23) the first pass of
# repair_design under it had not reported one net after 20 minutes. A whole route takes about a
# minute here. Without the incremental router, repair_design on the global routes' parasitics had
# still not ended its first pass after 15 minutes at 64 overflowing gcells (2026-12-24 06:12 to
# 06:27, one thread busy). Repair after the global route therefore stays off (a limit of -1
# gcells), and the tree stage's repair on estimated wires stands; the record says so.
set overflow [overflow_count $congestion]
set repair_limit -1
if {$overflow <= $repair_limit} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 15 -setup_margin 0
  clear_slices
  detailed_placement
  $slice_master setType CORE
  global_route -congestion_iterations 5 -congestion_report_file $build/reports/grt_congestion_repair.rpt \
    -allow_congestion -verbose
  $slice_master setType BLOCK
  set overflow [overflow_count $build/reports/grt_congestion_repair.rpt]
  puts "grt: $overflow overflowing gcells after repair"
} else {
  puts "grt: no repair, since $overflow overflowing gcells exceed $repair_limit"
}

# Leaf clock nets took the signal range; those that reach M5 to M7 move to M3 and M4.
lower_leaf_guides $::kit(clock_leaf_layers) {M5 M3 M6 M4 M7 M3}
estimate_parasitics -global_routing

save_stage $build grt

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/grt_electrical.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

record_stage $build grt $overflow
save_picture $build/grt.png
