# Clock branch splitting on the routed slice

# load pin centre
proc term_centre {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# second driver for a slow branch
# A clock buffer over the target at its largest size gets a copy of itself on the same input net,
# which takes the half of its loads that lies farther from it along the branch's longer side. The
# copy keeps the branch's depth, where a repeater would add a stage to the latency of those loads.
# It stands the given fraction of the way from the driver to those loads, since at the loads it
# would lengthen the input net as much as it shortens the branch.
proc split_clock_driver {inst index reach} {
  set block [ord::get_db_block]
  set output [$inst findITerm Y]
  set input [[$inst findITerm A] getNet]
  set loads {}
  foreach term [[$output getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [list $term {*}[term_centre $term]]
    }
  }
  if {[llength $loads] < 2 || $input eq "NULL"} {
    return ""
  }
  set xs [lmap entry $loads {lindex $entry 1}]
  set ys [lmap entry $loads {lindex $entry 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  lassign [term_centre $output] drive_x drive_y
  set drive [expr {$axis == 1 ? $drive_x : $drive_y}]
  set mean_low [expr {[tcl::mathop::+ {*}[lmap entry $low {lindex $entry $axis}]] / double([llength $low])}]
  set mean_high [expr {[tcl::mathop::+ {*}[lmap entry $high {lindex $entry $axis}]] / double([llength $high])}]
  set moved [expr {abs($mean_high - $drive) >= abs($mean_low - $drive) ? $high : $low}]

  set name clocksplit_$index
  set far_x [expr {[tcl::mathop::+ {*}[lmap entry $moved {lindex $entry 1}]] / double([llength $moved])}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap entry $moved {lindex $entry 2}]] / double([llength $moved])}]
  lassign [$inst getLocation] x y
  make_instance $name [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  # The net's name takes a number from odb's name maker.
  set net [make_net ${name}_net]
  set copy [$block findInst $name]
  $copy setLocation [expr {int($x + $reach * ($far_x - $drive_x))}] [expr {int($y + $reach * ($far_y - $drive_y))}]
  $copy setPlacementStatus PLACED
  [$block findNet [get_full_name $net]] setSigType CLOCK
  set old_net [get_nets -of_objects [get_pins [string map {\\ ""} [$inst getName]/Y]]]
  connect_pin [get_nets -of_objects [get_pins [string map {\\ ""} [$inst getName]/A]]] [get_pins $name/A]
  foreach entry $moved {
    set term [lindex $entry 0]
    set pin [get_pins [string map {\\ ""} "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
    disconnect_pin $old_net $pin
    connect_pin $net $pin
  }
  connect_pin $net [get_pins $name/Y]
  return $name
}

# split branches over the target
# Drivers step up first, and a branch still over the target at its largest size is split. The
# parasitics of the edited nets are stale until they are routed and extracted, so one pass is made.
proc split_clock_branches {target reach} {
  set block [ord::get_db_block]
  size_clock_drivers $target
  set added {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUFx\w+_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [string match clocksplit_* [$inst getName]]} {
      continue
    }
    set slew [branch_slew $inst Y]
    if {$slew <= $target} {
      continue
    }
    set loads [llength [lsearch -all -inline -not [lmap term [$net getITerms] {$term isInputSignal}] 0]]
    set name [split_clock_driver $inst [llength $added] $reach]
    if {$name eq ""} {
      puts [format "clock: %s at %.1f ps drives one load, not split" [$inst getName] $slew]
      continue
    }
    lappend added $name
    puts [format "clock: %s at %.1f ps split, %s takes the far half of its %d loads" [$inst getName] $slew $name $loads]
  }
  puts "clock: [llength $added] clock branches split"
  return $added
}
