# Clock branch split on the routed wce_slice

source flow/slice/settings.tcl
source flow/common/clock.tcl
source flow/common/clock_layers.tcl
source flow/common/eco.tcl
source flow/slice/clock_split.tcl
source flow/slice/eco_route.tcl

# margin under the clock slew limit, as the ECO's driver sizing
set clock_slew_margin 3.0
# copy's place between driver and far loads
set clock_split_reach 0.5

read_repair_corners $vt_tags $macros
read_db $build/bands.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/bands.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics $clock_estimate_layer
set_dont_use $dont_use
est::set_parasitics_src placement

set before [net_signatures]
set footprints [inst_footprints]
global_route -start_incremental

# split branches
# The timer's graph after these edits crashes later path searches (Path::prevArc), so the split has
# a session of its own, and the ECO reads it routed and extracted. This session's timing after the
# edits is an estimate.
set added [split_clock_branches [expr {$::kit(max_transition_clock) - $clock_slew_margin}] $clock_split_reach]

place_changed_cells $footprints split
set rerouted [unroute_changed_nets $before]
puts "split: [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/split_congestion.rpt -allow_congestion
place_clock_guides clk $::kit(slice_clock_trunk_layers) $::kit(clock_leaf_layers)
set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(slice_clock_trunk_layers) -]
route_eco $build/reports/split_violations.rpt $build/logs/split.log split
set off [route_clock_layers $rerouted $build/split_clock.def $build/reports/split_violations.rpt $build/logs/split.log split]
set markers [marker_count $build/reports/split_violations.rpt]
puts "split: [llength $added] clock buffers added, $markers violations left"
puts "split: changed clock nets off their layers: [llength $off] [join $off]"

save_stage $build split
record_stage $build split "drc $markers"
