# Flavour swaps on the routed ECO database

source flow/slice/settings.tcl
source flow/common/eco.tcl

set setup_margin 5.0

read_repair_corners $vt_tags $macros
read_db $build/eco.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics $clock_estimate_layer
set_dont_use $dont_use

# state report
proc report_swap_state {tag} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco_swaps: %s: setup %.1f ps, hold %.1f ps, %d slew misses" $tag $setup $hold [sta::max_slew_violation_count]]
}
report_swap_state before

# The wires are final, so the slew target keeps only a rounding margin.
set target [expr {$::kit(max_transition_data) * 0.98}]
report_check_types -max_slew -violators > $build/reports/eco_swaps_slew_before.rpt
set swapped [lvt_slew_drivers $build/reports/eco_swaps_slew_before.rpt $target]
lappend swapped {*}[lvt_setup $setup_margin 10]
write_swaps $build/reports/eco_swaps_routed.txt $swapped
report_swap_state after
puts "eco_swaps: [llength $swapped] flavour swaps on the routed database"

report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/eco_hold.rpt

if {[llength $swapped] > 0} {
  save_stage $build eco
}
