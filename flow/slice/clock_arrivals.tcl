# Register clock arrivals of wce_slice

source flow/slice/settings.tcl

set source $::env(SOURCE_STAGE)
set corner $::env(VIEW_CORNER)

source $::platform_dir/liberty_suppressions.tcl
read_kit_liberty "" $corner $vt_tags $macros
read_db $build/$source.odb
set ::clock_tree_built 1
read_sdc $sdc
unset_timing_derate
read_spef $build/$source.spef

set arrivals {}
# flops only, no gates or SRAMs
foreach pin [all_registers -clock_pins] {
  if {[regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + $arrival}]
}
puts [format "clock_arrivals: %s %s, %d register clock pins: min %.1f ps, mean %.1f ps, max %.1f ps" \
  $source $corner [llength $arrivals] [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end]]
