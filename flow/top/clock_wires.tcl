# Clock links between abutting buffers

# movable clock repeater
proc clock_repeater {inst} {
  return [expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"}]
}

# sole clock repeater load
proc link_load {inst} {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$term getNet]
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [$other getInst]
      }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [clock_repeater [lindex $loads 0]]} {
      return [lindex $loads 0]
    }
  }
  return ""
}

# clock links closed
# The detailed router joins the via stacks of neighbouring trunk pins on M2 or M3, which counts as
# wire off the trunk layers unless the cells abut. Each chain is laid out along its head's row, and
# cells placed clear are held FIRM through the next legalisation. A link longer than the reach is a
# long wire's repeater and stays where it is, since pulled to its driver it leaves the whole wire
# unbuffered behind the chain.
proc close_clock_links {{reach 10.0}} {
  set block [ord::get_db_block]
  set reach_dbu [expr {$reach * [$block getDbUnitsPerMicron]}]

  # rows and taken spans
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set followers [dict create]
  foreach inst [$block getInsts] {
    if {[clock_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      set next [link_load $inst]
      if {$next ne ""} {
        dict set followers $inst $next
      }
    }
  }
  set targets [dict values $followers]
  set held {}
  dict for {head next} $followers {
    if {$head in $targets} {
      continue
    }
    set current $head
    while {[dict exists $followers $current]} {
      set next [dict get $followers $current]
      if {[manhattan $current $next] > $reach_dbu} {
        set current $next
        continue
      }
      set box [$current getBBox]
      set x [$box xMax]
      set y [$box yMin]
      set width [[$next getMaster] getWidth]
      if {![span_free $rows $taken $y $x [expr {$x + $width}]]} {
        break
      }
      $next setOrient [$current getOrient]
      $next setLocation $x $y
      $next setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      lappend held $next
      set current $next
    }
  }
  puts "clock: [llength $held] clock buffers held against their drivers"
  return $held
}

# free span on a row
proc span_free {rows taken y x1 x2} {
  if {![dict exists $rows $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $rows $y] {
    lassign $span left right
    if {$x1 >= $left && $x2 <= $right} {
      set inside 1
    }
  }
  if {!$inside || ![dict exists $taken $y]} {
    return $inside
  }
  foreach span [dict get $taken $y] {
    lassign $span left right
    if {$x1 < $right && $x2 > $left} {
      return 0
    }
  }
  return 1
}

# held cells released
proc free_clock_links {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}
