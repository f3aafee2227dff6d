# Integration figures of one level

set level $::env(HANDOFF_LEVEL)
read_db build/$level/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# outline
set die [$block getDieArea]
puts "figure outline $level bbox [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]], [um [$die dx]] x [um [$die dy]] um"

# obstructions at the die's edges
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts "figure obstruction $level [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts "figure blockage $level [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# notch left by the M1 obstructions
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M1" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
    set notch [list [$box xMin] [$box yMin]]
    puts "figure notch $level x [um [$box xMin]] to [um [$box xMax]], y [um [$box yMin]] to [um [$box yMax]], [um [$box getDX]] x [um [$box getDY]] um"
  }
}

# edge that a pin touches
proc edge {box} {
  global die notch
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[llength $notch]} {
    lassign $notch notch_x notch_y
    if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} { return notch_west }
    if {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} { return notch_south }
  }
  return inner
}

# signal pins by group, edge and layer
set groups {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set type [$bterm getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set name [$bterm getName]
      if {$type in {POWER GROUND}} {
        dict lappend supply "$name $layer" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      regsub {(\[\d+\])+$} $name {} group
      set key "$group [edge $box] $layer"
      dict lappend groups $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
dict for {key boxes} $groups {
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  puts "figure pins $level $key [llength $boxes] x [um [tcl::mathfunc::min {*}$xs]]-[um [tcl::mathfunc::max {*}$xs]] y [um [tcl::mathfunc::min {*}$ys]]-[um [tcl::mathfunc::max {*}$ys]]"
}

# supply pins
dict for {key boxes} $supply {
  set widths {}
  set starts {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend widths [um [expr {min($x2 - $x1, $y2 - $y1)}]]
    lappend starts [expr {($x2 - $x1) < ($y2 - $y1) ? $x1 : $y1}]
  }
  set starts [lsort -integer -unique $starts]
  set pitches {}
  for {set index 1} {$index < [llength $starts]} {incr index} {
    lappend pitches [um [expr {[lindex $starts $index] - [lindex $starts [expr {$index - 1}]]}]]
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  puts "figure supply $level $key [llength $boxes] shapes, widths [lsort -unique $widths] um, first at [um [lindex $starts 0]] um, pitches [lsort -unique $pitches] um, x [um [tcl::mathfunc::min {*}$xs]]-[um [tcl::mathfunc::max {*}$xs]] y [um [tcl::mathfunc::min {*}$ys]]-[um [tcl::mathfunc::max {*}$ys]]"
}

# special wires by net and layer
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set lengths {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      dict incr lengths $layer [expr {max([$wire getDX], [$wire getDY])}]
    }
  }
  dict for {layer length} $lengths {
    puts "figure supply_wire $level [$net getName] $layer [format %.0f [expr {$length / double($dbu)}]] um"
  }
}
