# Flavour swaps on the routed ECO database, timed on its extracted wires (eco.spef). A swap changes
# no outline and no wire, so the database is written again without routing. This runs in a session
# of its own: path searches after repair_design's edits crashed this OpenSTA build, and the ECO's
# own session holds such edits.
#
# The ECO's trial of 2026-12-24 00:36 left 20 pins over the 75 ps slew limit on ten nets that the
# detailed route had rerouted beside the changed ones; six had RVT drivers.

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

# report_swap_state TAG: worst slacks and slew misses at this point
proc report_swap_state {tag} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco_swaps: %s: setup %.1f ps, hold %.1f ps, %d slew misses" $tag $setup $hold [sta::max_slew_violation_count]]
}
report_swap_state before

# The target is the limit less 2%: the wires are final, so only the limit and a rounding margin count.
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
