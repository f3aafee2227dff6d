# Global routing of wce_slice

source flow/slice/settings.tcl
source flow/common/clock.tcl
source flow/common/clock_layers.tcl

open_slice_stage cts
set_dont_use $dont_use

# The router gives the clock range only to clock nets that reach no register or clock gate, so the
# clock guides move to their own layers after the last route (grt_repair.tcl).
set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(slice_clock_trunk_layers) -]
# A larger reserve makes routes detour around the chain index's compare logic.
set_global_routing_layer_adjustment $min_layer-$max_layer 0.15

# Spacing rules come off the clock nets. With the tree builder's double spacing on its root nets,
# the incremental route in setup repair stops with GRT-0228 (edge usage underflow).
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

# overflowing gcells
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

# repair on routed wires
# The slew target keeps 20% back, since detailed routes come out longer where the chain index's
# logic crowds the routing. Setup repair keeps the slew buffers, since its buffer removal leaves the
# scan enable's branches far over the limit.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 5
setup_with_slvt -setup_margin 5 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10 -setup_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair.rpt -allow_congestion
puts "grt: [overflow_count $build/reports/grt_congestion_repair.rpt] overflowing gcells after repair"
estimate_parasitics -global_routing

# second repair round
# Nets routed again after legalisation come out longer than repair saw them.
repair_design -slew_margin 20 -cap_margin 5
setup_with_slvt -setup_margin 5 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 15 -setup_margin 0
size_clock_drivers 42
detailed_placement

# The final route and its repair run in a session of their own, since after the resizing any
# estimate or repair here stops with EST-0104 (inconsistent parasitics state).
write_db $build/grt_sized.odb
exec openroad -no_init -no_splash -threads $::env(SLICE_THREADS) -exit flow/slice/grt_repair.tcl >@ stdout 2>@ stderr
