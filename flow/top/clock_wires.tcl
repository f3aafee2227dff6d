# Clock links: each clock buffer that is the only load of another clock buffer stands against it.
#
# Trunk wire must lie on M6-M7, and a piece under M6 counts only as a pin landing up to 0.5 um. The
# global router gives a trunk net M6-M7 with a via stack in each pin's gcell, and where two pins
# lie in neighbouring gcells the detailed router joins the stacks on M2 or M3 instead. Most such
# nets are the short links of the leaf, port and slice-pin delay chains, whose buffers
# legalisation sets in different rows. A link between abutting cells is a landing.

# clock_repeater INST: a buffer or inverter of the clock tree that placement may move
proc clock_repeater {inst} {
  return [expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"}]
}

# link_load INST: the clock repeater that is the only load of INST's clock net, or ""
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

# close_clock_links: every chain of such links is laid out from its head along the head's row,
# each cell against the one before. A cell whose new place lies in a row and clear of fixed cells
# and of the chains laid out before is held FIRM through the next legalisation, which moves the
# other cells out of its way; free_clock_links releases them. Returns the cells held.
proc close_clock_links {} {
  set block [ord::get_db_block]

  # rows by their bottom edge, and the spans taken on each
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

# span_free ROWS TAKEN Y X1 X2: whether X1..X2 on the row at Y lies in a row and overlaps no taken span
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

# free_clock_links CELLS: the held cells may move again
proc free_clock_links {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}
