# ECO on the routed wce_slice

source flow/slice/settings.tcl
source flow/common/clock.tcl
source flow/common/clock_layers.tcl
source flow/common/eco.tcl
source flow/common/supply_clearance.tcl
source flow/slice/eco_route.tcl

# margins over sign-off limits
set setup_margin 5.0
set hold_margin 4.0
# Nets rerouted beside the changed ones come out longer than estimated, so the slew target keeps 10%.
set slew_margin 10.0
set skew_margin 3.0

# The SPEF is read before the SDC, since the port budgets follow the register nearest the mean clock
# arrival on the extracted tree, as in sign-off.
read_repair_corners $vt_tags $macros
read_db $build/split.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/split.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics $clock_estimate_layer
set_dont_use $dont_use

# Changed nets are estimated from placement and the rest keep their extraction. Without a source,
# repair times new nets by wire-load models (EST-0027).
est::set_parasitics_src placement

# state report
proc report_state {tag} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew misses" $tag $setup $hold [sta::max_slew_violation_count]]
}
report_state before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical_before.rpt

set before [net_signatures]
set footprints [inst_footprints]

# incremental global route from here
global_route -start_incremental

# clock drivers on the extracted tree
# The timer does not apply the SDC's clock-path slew limit, and the tree's estimate at the clock
# tree stage reads some branches lower than the extraction does, so the drivers of branches over
# the limit step up here, ahead of the setup and hold repair.
size_clock_drivers [expr {$::kit(max_transition_clock) - 3.0}]
report_state "after clock drivers"

# flavour swaps
set period [get_property [get_clocks core_clk] period]
set skew_limit [expr {0.05 * $period - $skew_margin}]
set slew_target [expr {$::kit(max_transition_data) * (1.0 - $slew_margin / 100.0)}]
set swapped [lvt_setup $setup_margin 10]
lappend swapped {*}[lvt_late_gates core_clk slow $skew_limit]
lappend swapped {*}[lvt_slew_drivers $build/reports/eco_slew_swaps.rpt $slew_target]
report_state "after flavour swaps"

# stronger drivers
set resized [upsize_slew_drivers $build/reports/eco_slew_sizes.rpt $slew_target]
report_state "after resizing"

# hold buffers with setup reserve
# BUFx2 LVT adds some 8 ps at FF for 21 ps at SS, and the reserve keeps 5 ps of setup after it.
set hold_cells [hold_buffers $hold_margin BUFx2_ASAP7_75t_L 26.0 6]
report_state "after hold buffers"

# setup back by flavour swaps
lappend swapped {*}[lvt_setup $setup_margin 10]
write_swaps $build/reports/eco_swaps.txt $swapped
puts "eco: [llength $swapped] flavour swaps, [llength $resized] resized drivers, [llength $hold_cells] hold buffers and flops"

# repair_design for long nets
# It runs last and with no slew margin. Path searches after its edits crash this OpenSTA build, and
# with a margin it would also rebuild nets that meet the limit.
repair_design -slew_margin 0 -cap_margin 5
report_state "after repair_design"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end \
  -from [concat [all_registers -clock_pins] [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_en]]]

if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)} {
  report_check_types -max_slew -violators > $build/reports/eco_electrical_plan.rpt
  foreach name [dict keys [net_signatures]] {}
  lassign [cell_counts] cells area slvt
  puts "eco: plan only, $cells cells"
  exit
}

# legalisation
place_changed_cells $footprints eco

# changed nets lose their wires
set block [ord::get_db_block]
set rerouted {}

# The M5 program pins reach the first row's rail, where VSS stack landings can short them, so the
# supply keeps 0.3 um from every M5 pin and those nets route again.
foreach port [clear_port_edges 0.3 $::kit(pin_layer_vertical)] {
  set net [[$block findBTerm $port] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
lappend rerouted {*}[unroute_changed_nets $before]
# These pins had no access point (DRT-1231) in earlier ECO routes, so their nets route from scratch.
foreach pin_name {{u_logst/g_bank\[5\].bank_row\[2\]$_DFFE_PP_/SI} {u_asm/write_data\[43\]$_DFFE_PP_/SE}} {
  set term [$block findITerm $pin_name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    continue
  }
  set net [$term getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt -allow_congestion
place_clock_guides clk $::kit(slice_clock_trunk_layers) $::kit(clock_leaf_layers)

set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(slice_clock_trunk_layers) -]

route_eco $build/reports/eco_violations.rpt $build/logs/eco.log eco
set off [route_clock_layers $rerouted $build/eco_clock.def $build/reports/eco_violations.rpt $build/logs/eco.log eco]

set markers [marker_count $build/reports/eco_violations.rpt]
puts "eco: $markers violations left"
puts "eco: changed clock nets off their layers: [llength $off] [join $off]"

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

foreach entry [late_port_registers core_clk slow [expr {0.05 * $period}]] {
  puts "eco: port register over the skew limit: $entry"
}

record_stage $build eco "drc $markers"
save_picture $build/images/eco.png
