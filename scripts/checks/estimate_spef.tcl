# Parasitics estimated from a placed database
# The estimator leaves out the nets of ideal clocks, so a database with its tree is read with
# propagated clocks.

source scripts/kit/asap7.tcl
source flow/common/libraries.tcl

set level $::env(CHECK_LEVEL)
if {$level ni {slice top} || ![file exists $::env(CHECK_ODB)]} {
  puts "estimate_spef: FAIL, needs CHECK_LEVEL slice or top and an existing CHECK_ODB"
  exit 1
}
set ::env(MODE) func
set clocks [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "ideal"}]
if {$clocks ni {ideal propagated}} {
  puts "estimate_spef: FAIL, CHECK_CLOCKS is $clocks, not ideal or propagated"
  exit 1
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]

read_db $::env(CHECK_ODB)
source $::platform_dir/liberty_suppressions.tcl
read_kit_liberty "" SS {L R SL} {fakeram_256x64}
if {$level eq "top"} {
  read_liberty build/wce_slice/abstract/wce_slice_SS.lib
}
read_sdc constraints/wce_$level.sdc
set_kit_parasitics [lindex $::kit(${level}_clock_trunk_layers) 0]
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
if {![file exists $::env(CHECK_SPEF)]} {
  puts "estimate_spef: FAIL, no SPEF was written"
  exit 1
}
puts "estimate_spef: $::env(CHECK_SPEF) from $::env(CHECK_ODB), $clocks clocks"
