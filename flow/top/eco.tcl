# ECO on the routed wce_top

source flow/top/setup.tcl
source flow/common/clock_layers.tcl
source flow/common/eco.tcl
source flow/top/spans.tcl

# margins over sign-off limits
set setup_margin 5.0
set hold_margin 4.0
set slew_margin 10.0

# The detailed route's SPEF is read, since extraction here would reorder the wires that the ECO's
# route starts from.
read_top_views
read_db $build/drt.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/drt.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics $trunk_layer
set_dont_use $dont_use

# changed nets estimated from placement
est::set_parasitics_src placement

# state report
proc report_state {tag} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew misses" $tag $setup $hold [sta::max_slew_violation_count]]
}
report_state before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical_before.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/eco_setup_before.rpt

# Slew misses alone make no edits: after sizing, the whole reroute twice stalled at some 30
# violations at column b's west edge, and stage swap brings slew drivers under the limit with SLVT,
# which moves no wire. Without a hold miss the detailed route stands as it is, since a new route of
# even one net there rose to some 600 violations.
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$hold_slack >= 0.0} {
  puts "eco: no hold miss on the detailed route, no edits"
  save_stage $build eco
  file copy -force $build/drt.spef $build/eco.spef
  # the detailed route's own count, from its report
  set channel [open $build/reports/drt_violations.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  record_stage $build eco "drc $markers"
  save_picture $build/eco.png
  exit
}

# planned repeaters released
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

set before [net_signatures]
set footprints [inst_footprints]

# incremental global route from here
# The slice master is shown as CORE to the router, as in stage grt.
set slice_master [[ord::get_db] findMaster wce_slice]
$slice_master setType CORE
global_route -start_incremental
$slice_master setType BLOCK
est::set_parasitics_src placement

# flavour swaps
set slew_target [expr {$::kit(max_transition_data) * (1.0 - $slew_margin / 100.0)}]
set swapped [lvt_setup $setup_margin 20]
lappend swapped {*}[lvt_slew_drivers $build/reports/eco_slew_swaps.rpt $slew_target]
report_state "after flavour swaps"

# stronger drivers
set resized [upsize_slew_drivers $build/reports/eco_slew_sizes.rpt $slew_target]
size_slice_spans
report_state "after resizing"

# setup back by flavour swaps
lappend swapped {*}[lvt_setup $setup_margin 20]
write_swaps $build/reports/eco_swaps.txt $swapped
puts "eco: [llength $swapped] flavour swaps, [llength $resized] resized drivers"

# hold by repair_timing
# The top's paths fall into several groups, which the single-path search of hold_buffers misses.
# Path searches after these edits crash this OpenSTA build, so only whole-design figures follow.
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
report_state "after hold repair"

# repair_design stays out, since here it stops with RSZ-0074, building a net's tree from global
# routes that no longer reach its resized driver's pins.

# legalisation
# Unchanged cells stay. New and resized cells keep a site clear on each side, since the router
# otherwise finds no pin access on untouched neighbours (DRT-1231).
set locked {}
set moving {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $footprints $name] && [dict get $footprints $name] eq [footprint [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend moving [string map {\\ ""} $name]
  }
}
puts "eco: [llength $moving] new or resized cells to place"
if {[llength $moving] > 0} {
  set_placement_padding -instances [get_cells $moving] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells $moving] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed nets
set block [ord::get_db_block]
set after [net_signatures]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
puts "eco: $changed nets changed"
$slice_master setType CORE
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt -allow_congestion
$slice_master setType BLOCK
lower_leaf_guides $::kit(clock_leaf_layers) {M5 M3 M6 M4 M7 M3}

# whole detailed route from the new guides
# Routing only the changed nets ran full passes over the top, stopped at DRT-1231 on untouched
# neighbours and did not converge, so every signal and clock wire is routed again, as in stage drt.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $destroyed nets to route again"

# Up to 30 passes: at the 12th, the passes still cleared violations at one to two minutes each.
set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(top_clock_trunk_layers) -]
detailed_route -output_drc $build/reports/eco_violations.rpt -drc_report_iter_step 4 -droute_end_iter 29 -verbose 1

set markers [detailed_route_num_drvs]
puts "eco: $markers violations left"

save_stage $build eco

# timing on the new extraction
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
report_state after

record_stage $build eco "drc $markers"
save_picture $build/eco.png
