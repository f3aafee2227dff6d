# Planned repeaters on the long top wires
# At the kit's M6 and M7 RC a BUFx12f meets 67.5 ps of slew over at most 145 um of M6 or 155 um of
# M7, where repair, at the platform's mean RC, strings BUFx3 every 35 um. The 100 um spacing leaves
# room for bends and for stretches on M4 and M5.
set ::plan_cell BUFx12f_ASAP7_75t_L
set ::plan_spacing 100.0

# The host request inputs are planned at 60 um. The tree stage times them at the platform's mean RC,
# where a 100 um span breaks the slew limit, and its repair then puts a buffer in every span.
set ::plan_short_spacing 60.0

# database units to um
proc um_of {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# um to database units
proc dbu_at {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# driver of a net
proc term_driver {term} {
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# slice boxes in um
proc slice_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [um_of [$box xMin]] [um_of [$box yMin]] [um_of [$box xMax]] [um_of [$box yMax]]]
    }
  }
  return $boxes
}

# channel head beside the slices
proc channel_head {slices} {
  set block [ord::get_db_block]
  set pin_x {}
  set top 0.0
  foreach name $slices {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lappend pin_x [um_of [expr {[$inst getOrient] eq "R0" ? [$box xMax] : [$box xMin]}]]
    set top [expr {max($top, [um_of [$box yMax]])}]
  }
  set edge [lindex $pin_x 0]

  # nearest slice edges either side
  set left 0.0
  set right [um_of [[$block getDieArea] xMax]]
  set above [um_of [[$block getDieArea] yMax]]
  foreach box [slice_boxes] {
    lassign $box x1 y1 x2 y2
    if {$x2 <= $edge + 1e-3 && $x2 > $left} {
      set left $x2
    }
    if {$x1 >= $edge - 1e-3 && $x1 < $right} {
      set right $x1
    }
    if {$y1 >= $top - 1e-3 && $y1 < $above && $x2 > $edge - 20 && $x1 < $edge + 20} {
      set above $y1
    }
  }

  # the notch's blockage on M1 closes the row channel from above
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1" && [um_of [$box xMin]] < $right && [um_of [$box xMax]] > $left} {
      set above [expr {min($above, [um_of [$box yMin]])}]
    }
  }
  return [list $left $top $right $above]
}

# cells spread over an area
proc move_cells {cells area halo} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign $area left bottom right top
  set left [expr {$left + $halo}]
  set right [expr {$right - $halo}]
  set bottom [expr {$bottom + $halo}]
  set top [expr {$top - $halo}]
  set rows [expr {max(1, int([dbu_at [expr {$top - $bottom}]] / $row_height))}]
  set per_row [expr {int(ceil([llength $cells] / double($rows)))}]
  set step [expr {[dbu_at [expr {$right - $left}]] / max(1, $per_row)}]
  set index 0
  foreach inst [lsort -command by_x $cells] {
    set x [expr {[dbu_at $left] + ($index / $rows) * $step}]
    set y [expr {[dbu_at $bottom] + ($index % $rows) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
  puts [format "repeaters: %d cells moved into x %.2f-%.2f um, y %.2f-%.2f um" [llength $cells] $left $right $bottom $top]
}

proc by_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

# register with its buffers and gate
proc register_cells {term} {
  set cells {}
  set driver [term_driver $term]
  while {$driver ne ""} {
    set inst [$driver getInst]
    lappend cells $inst
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      set clock [term_driver [$inst findITerm CLK]]
      if {$clock ne "" && [string match ICG* [[[$clock getInst] getMaster] getName]]} {
        lappend cells [$clock getInst]
      }
      return $cells
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return {}
    }
    set driver [term_driver [$inst findITerm A]]
  }
  return {}
}

# planned repeater chain
# The buffers and their nets are kept from repair.
set ::plan_chains 0
proc plan_chain {driver loads corners {near {}} {spacing ""}} {
  global plan_cell
  set plan_spacing [expr {$spacing eq "" ? $::plan_spacing : $spacing}]
  set prefix plan[incr ::plan_chains]
  set block [ord::get_db_block]
  set start [[$driver getInst] getLocation]
  set points [list [list [um_of [lindex $start 0]] [um_of [lindex $start 1]]]]
  foreach corner $corners {
    lappend points $corner
  }
  set x 0.0
  set y 0.0
  foreach load $loads {
    set box [$load getBBox]
    set x [expr {$x + [um_of [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {$y + [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  lappend points [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]

  # positions along the path
  set total 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x1 y1
    lassign [lindex $points $index] x2 y2
    set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set places {}
  for {set distance 0.0} {$total - $distance > $plan_spacing / 3} {set distance [expr {$distance + $plan_spacing}]} {
    lappend places [point_at $points $distance]
  }

  # from the loads back to the driver
  set names {}
  set pins [lmap load $loads {term_name $load}]
  set count [llength $places]
  foreach place [lreverse $places] {
    incr count -1
    set name [get_full_name [insert_buffer -buffer_cell $plan_cell -load_pins $pins -location $place \
      -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net]]
    set pins [list $name/A]
    lappend names $name
  }
  set first_net [[[ord::get_db_block] findInst [lindex $names end]] findITerm Y]
  foreach term $near {
    $term disconnect
    $term connect [$first_net getNet]
  }
  foreach name $names {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
  }
  set_dont_touch [get_nets -of_objects [get_pins [lindex $pins 0]]]
  return $names
}

# timer name of a terminal
proc term_name {term} {
  return "[string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

# point along a path
proc point_at {points distance} {
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x1 y1
    lassign [lindex $points $index] x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length || $index == [llength $points] - 1} {
      set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# centre of an area
proc middle {area} {
  lassign $area left bottom right top
  return [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}
