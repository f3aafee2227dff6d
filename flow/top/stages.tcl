# Program stage areas of slices 6 and 7
# Each stage stands in column a's row channel nearest halfway between its slice's program pins and
# the south edge, so the slice's stream and the port's stream each cross about half the distance.

# slice feeding a program stage
proc stage_slice {block number} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm prog_valid] getNet]
    foreach term [$net getITerms] {
      if {[string match "u_pstage${number}/*" [[$term getInst] getName]]} {
        return $inst
      }
    }
  }
  error "stages: no slice feeds u_pstage$number"
}

# program stage area
proc program_stage_area {block number halo} {
  set dbu [$block getDbUnitsPerMicron]
  set slice [stage_slice $block $number]
  set slice_box [$slice getBBox]

  # x: the span of the slice's program pins, at least 40 um wide
  set pins_left 1e12
  set pins_right -1e12
  foreach term [$slice getITerms] {
    if {![string match prog_* [[$term getMTerm] getName]]} {
      continue
    }
    set box [$term getBBox]
    set pins_left [expr {min($pins_left, [$box xMin] / double($dbu))}]
    set pins_right [expr {max($pins_right, [$box xMax] / double($dbu))}]
  }
  set centre [expr {($pins_left + $pins_right) / 2}]
  set half_width [expr {max(20.0, ($pins_right - $pins_left) / 2)}]

  # y: the channels between the slices of the same column, below the slice
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$slice_box xMin] || [$box xMin] >= [$slice_box xMax]} {
      continue
    }
    lappend spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set spans [lsort -real -index 0 $spans]
  set pins_y [expr {[$slice_box yMin] / double($dbu)}]
  set halfway [expr {$pins_y / 2}]
  set best {}
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set lower [lindex $spans [expr {$index - 1}] 1]
    set upper [lindex $spans $index 0]
    if {$upper > $pins_y + 1e-6} {
      continue
    }
    set distance [expr {abs(($lower + $upper) / 2 - $halfway)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $lower $upper]
    }
  }
  if {$best eq ""} {
    error "stages: no row channel below [$slice getName]"
  }
  lassign $best distance lower upper
  return [list [expr {$centre - $half_width}] [expr {$lower + $halo}] [expr {$centre + $half_width}] [expr {$upper - $halo}]]
}

# slices with a program stage
set ::program_stages {6 7}

# program stage cells into their areas
# Their order by x is kept, filling the rows from the south-west.
proc place_program_stages {halo_rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [expr {$halo_rows * $row_height / double($dbu)}]
  foreach number $::program_stages {
    set cells {}
    foreach inst [$block getInsts] {
      if {[string match "u_pstage${number}/*" [$inst getName]]} {
        lappend cells [list [lindex [$inst getLocation] 0] $inst]
      }
    }
    set cells [lsort -integer -index 0 $cells]
    lassign [program_stage_area $block $number $halo] left bottom right top
    set rows [expr {int(($top - $bottom) * $dbu / $row_height)}]
    set per_row [expr {int(ceil([llength $cells] / double($rows)))}]
    set step [expr {($right - $left) * $dbu / $per_row}]
    set index 0
    foreach entry $cells {
      set inst [lindex $entry 1]
      set row [expr {$index % $rows}]
      set column [expr {$index / $rows}]
      set x [expr {int([dbu_of $left $dbu] + $column * $step)}]
      set y [expr {int([dbu_of $bottom $dbu] + $row * $row_height)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
    }
    puts [format "place: %d cells of program stage %d in %d rows of x %.2f-%.2f um, y %.2f-%.2f um" \
      [llength $cells] $number $rows $left $right $bottom $top]
  }
}

# um to database units
proc dbu_of {microns dbu} {
  return [expr {round($microns * $dbu)}]
}
