# ECO on the routed wce_slice: slew, setup and hold repair on extracted parasitics, then the nets
# that the repair changed are routed again, globally and in detail. Cells that repair leaves
# alone keep their places.

source flow/slice/settings.tcl
source flow/common/clock_layers.tcl

open_slice_stage drt
set_dont_use $dont_use

# extracted parasitics of the routed wires, read into both timing corners
foreach corner {slow fast} {
  read_spef -corner $corner $build/drt.spef
}
puts "eco: before, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical_before.rpt

# net_signatures: for every signal net, its pins with their cells and places
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Cells that repair leaves as they are stay locked for legalisation, so only new and resized
# cells move.
set before [net_signatures]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 3 -repair_tns 100
repair_timing -hold -hold_margin 5 -setup_margin 0

set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net whose pins, cells or places changed loses its detailed wires and is routed again.
set block [ord::get_db_block]
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt -allow_congestion
lower_leaf_guides $::kit(clock_leaf_layers) {M5 M3 M6 M4}

# With only the changed nets unrouted, the router stopped with DRT-1231 (a pin without access
# point) on flops whose nets the repair had not touched (2026-12-23 09:00). Every net therefore
# loses its detailed wires and is routed again along its guides.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(slice_clock_trunk_layers) -]
detailed_route -output_drc $build/reports/eco_violations.rpt -droute_end_iter 64 -verbose 1

set markers 0
if {[file exists $build/reports/eco_violations.rpt]} {
  set channel [open $build/reports/eco_violations.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "eco: $markers violations left"

save_stage $build eco

# timing of the repaired layout, extracted again now that the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/eco_hold.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

record_stage $build eco "drc $markers"
save_picture $build/images/eco.png
