# Global routing of wce_slice on M2 to M6, clock trunks on M5 and M6 and clock leaves on M2 to M4,
# then repair on the routed estimates. The congestion reports count the overflowing gcells.

source flow/slice/settings.tcl
source flow/common/clock.tcl
source flow/common/clock_layers.tcl

open_slice_stage cts
set_dont_use $dont_use

# The router takes the clock range for every clock net above the leaves; leaves take the signal range.
set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(slice_clock_trunk_layers) -]
# Each layer keeps 15% of its tracks back. At 25%, the routes around the chain index's compare
# logic detoured up to 40 um, and a from-scratch route of the grt database of 2026-12-23 left 223
# slew misses where one at 15% left 95, with no overflow at either.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.15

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
# the first trial), so a second round repairs slew, setup and hold once more, and clock drivers are
# sized again on the routed clock wires, with 3 ps left for detailed routing.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 0
size_clock_drivers 42
detailed_placement

# After the resizing, any estimate or repair in this session stops with EST-0104 (inconsistent
# parasitics state), and an incremental route stopped with GRT-0229. The final route and its
# repair therefore run in a session of their own, flow/slice/grt_repair.tcl.
write_db $build/grt_sized.odb
exec openroad -no_init -no_splash -threads $::env(SLICE_THREADS) -exit flow/slice/grt_repair.tcl >@ stdout 2>@ stderr
