# Worst slew on the clock network of one level, at SS in func mode by default

source scripts/kit/asap7.tcl
source flow/common/libraries.tcl

set odb_path $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
set corner SS
if {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne ""} {
  set corner $::env(CHECK_CORNER)
}
set limit $::kit(max_transition_clock)
if {[info exists ::env(CHECK_SLEW_MAX_PS)] && $::env(CHECK_SLEW_MAX_PS) ne ""} {
  set limit $::env(CHECK_SLEW_MAX_PS)
}
set mode func
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne ""} {
  set mode $::env(CHECK_MODE)
}
set ::env(MODE) $mode
set ::clock_tree_built 1

if {![file exists $odb_path] || $level ni {slice top} || $corner ni {SS TT FF} || $mode ni {func shift}} {
  puts "clock_slew: FAIL, needs CHECK_ODB (an existing database), CHECK_LEVEL slice or top, CHECK_CORNER SS, TT or FF, CHECK_MODE func or shift"
  exit 1
}

# views of the corner
read_db $odb_path
source $::platform_dir/liberty_suppressions.tcl
read_kit_liberty "" $corner {L R SL} {fakeram_256x64}
if {$level eq "top"} {
  read_liberty build/wce_slice/abstract/wce_slice_$corner.lib
}
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  read_sdc $::env(CHECK_SDC)
} else {
  read_sdc constraints/wce_$level.sdc
}

# parasitics
# Without CHECK_SPEF the parasitics, and so the figures, are estimates.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set source "extracted"
} else {
  set_kit_parasitics [lindex $::kit(${level}_clock_trunk_layers) 0]
  estimate_parasitics -placement
  set source "estimated from placement"
}

# slew of every pin on a clock network
# sta::is_clock takes the pins that the propagated clocks reach, the tree's buffer and gate
# outputs included, and stops at the register clock pins.
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
  }
}
if {[llength $slews] == 0} {
  puts "clock_slew: FAIL, no pin on a clock network"
  exit 1
}
set slews [lsort -real -decreasing -index 1 $slews]

set over 0
foreach entry $slews {
  if {[lindex $entry 1] > $limit} {
    incr over
  }
}

puts [format "%-50s %10s   (%s, %s mode, %s parasitics, limit %.1f ps)" pin slew $corner $mode $source $limit]
foreach entry [lrange $slews 0 9] {
  lassign $entry name slew
  puts [format "%-50s %7.1f ps %s" $name $slew [expr {$slew > $limit ? "OVER" : ""}]]
}
lassign [lindex $slews 0] worst_pin worst_slew
set key [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
puts [format "FIGURE wce_%s_clock_slew_max_%s %.1f ps worst of %d clock network pins at %s, %s mode, %s parasitics, %s" \
  $level $key $worst_slew [llength $slews] $worst_pin $mode $source $odb_path]
if {$over} {
  puts [format "clock_slew: FAIL, %d of %d clock pins over %.1f ps at %s in %s mode, worst %.1f ps at %s" $over [llength $slews] $limit $corner $mode $worst_slew $worst_pin]
  exit 1
}
puts [format "clock_slew: PASS, %d clock pins within %.1f ps at %s in %s mode, worst %.1f ps at %s" [llength $slews] $limit $corner $mode $worst_slew $worst_pin]
