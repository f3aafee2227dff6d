# Clock wire by layer, trunk and leaf nets

# trunk and leaf net names
# Clock gates are sequential to odb, but their CLK pins are not register clocks in the Liberty
# sense, and the global router counts leaves by Liberty.
proc clock_nets {} {
  set trunk {}
  set leaf {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set is_leaf 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [is_register_clock $term]} {
        set is_leaf 1
        break
      }
    }
    if {$is_leaf} {
      lappend leaf [$net getName]
    } else {
      lappend trunk [$net getName]
    }
  }
  return [list $trunk $leaf]
}

# register or macro clock pin
proc is_register_clock {term} {
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  return [get_property $pin is_register_clock]
}

# routed wire length by layer
proc def_wire_lengths {def names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set channel [open $def]
  set text [read $channel]
  close $channel
  regexp {\nUNITS DISTANCE MICRONS (\d+)} $text -> dbu
  set nets_section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]

  set lengths [dict create]
  foreach statement [split $nets_section ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
      continue
    }
    set name [string map {\\ ""} $name]
    if {![dict exists $wanted $name]} {
      continue
    }
    foreach segment [regexp -all -inline {(?:ROUTED|NEW)\s+\S+[^\n]*} $statement] {
      set layer [lindex $segment 1]
      set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $segment]
      set previous ""
      foreach {whole x y} $points {
        if {$previous ne ""} {
          lassign $previous last_x last_y
          set x [expr {$x eq "*" ? $last_x : $x}]
          set y [expr {$y eq "*" ? $last_y : $y}]
          dict incr lengths $layer 0
          dict set lengths $layer [expr {[dict get $lengths $layer] + abs($x - $last_x) + abs($y - $last_y)}]
        }
        set previous [list $x $y]
      }
    }
  }
  return [dict map {layer length} $lengths {expr {$length / double($dbu)}}]
}

# clock layer report
proc report_clock_layers {def file trunk_layers leaf_layers} {
  lassign [clock_nets] trunk leaf
  set channel [open $file w]
  foreach kind {trunk leaf} names [list $trunk $leaf] allowed [list $trunk_layers $leaf_layers] {
    set lengths [def_wire_lengths $def $names]
    set total 0.0
    set off 0.0
    puts $channel [format "%s nets: %d, stated layers %s" $kind [llength $names] [join $allowed -]]
    foreach layer [lsort [dict keys $lengths]] {
      set length [dict get $lengths $layer]
      set total [expr {$total + $length}]
      if {$layer ni $allowed} {
        set off [expr {$off + $length}]
      }
      puts $channel [format "  %-4s %10.1f um" $layer $length]
    }
    set share [expr {$total > 0 ? 100.0 * $off / $total : 0.0}]
    puts $channel [format "  off the stated layers: %.1f um of %.1f um (%.1f%%)" $off $total $share]
  }
  close $channel
  puts [read [open $file]]
}

# leaf nets with high guides
proc high_leaf_nets {leaf_layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer [lindex $leaf_layers end]] getRoutingLevel]
  lassign [clock_nets] trunk leaf
  set high {}
  foreach name $leaf {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $top_level} {
        lappend high $net
        break
      }
    }
  }
  return $high
}

# leaf guides moved down
# The router gives leaf nets the whole signal range, and an incremental route keeps the range of
# every net it already knows, so moving the guides is the only way to set a leaf's layers.
proc lower_leaf_guides {leaf_layers layer_map} {
  set tech [[ord::get_db] getTech]
  set high [high_leaf_nets $leaf_layers]
  set moved 0
  foreach net $high {
    set guides {}
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set via [[$guide getViaLayer] getName]
      if {[dict exists $layer_map $layer]} {
        set layer [dict get $layer_map $layer]
        incr moved
      }
      if {[dict exists $layer_map $via]} {
        set via [dict get $layer_map $via]
      }
      lappend guides [list $layer $via [$guide getBox] [$guide isCongested] [$guide isConnectedToTerm]]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via box congested on_term
      set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box $congested]
      $made setIsConnectedToTerm $on_term
    }
  }
  puts "clock: $moved guides of [llength $high] leaf nets moved to [join [dict values $layer_map] {, }],\
    [llength [high_leaf_nets $leaf_layers]] leaf nets still above [lindex $leaf_layers end]"
}

# trunk and leaf nets below the ports
# Nets are sorted by the clock layer check's rule (scripts/checks/clock_layers.tcl). The router
# counts a clock gate's pin as a register clock and so routes the nets into the gates on the signal
# layers.
proc clock_tree_nets {ports} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    set term [$block findBTerm $port]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend pending [$term getNet]
    }
  }
  set seen [dict create]
  set trunk {}
  set leaf {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set is_leaf 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        set is_leaf 1
      } elseif {[regexp {^ICG} $name]} {
        if {[[$term getMTerm] getName] eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$is_leaf} {
      lappend leaf $net
    } else {
      lappend trunk $net
    }
  }
  return [list $trunk $leaf]
}

# pin boxes of a net
proc pin_boxes {net} {
  set boxes {}
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# gcells of a guide at a pin
# A guide is one gcell wide, so its short side gives the gcell's size.
proc pin_cells {box pin} {
  lassign $pin px1 py1 px2 py2
  if {$px1 > [$box xMax] || [$box xMin] > $px2 || $py1 > [$box yMax] || [$box yMin] > $py2} {
    return {}
  }
  set size [expr {min([$box dx], [$box dy])}]
  set cells {}
  set first_x [expr {([$box xMin] + $size * ((max($px1, [$box xMin]) - [$box xMin]) / $size))}]
  set first_y [expr {([$box yMin] + $size * ((max($py1, [$box yMin]) - [$box yMin]) / $size))}]
  for {set x $first_x} {$x <= min($px2, [$box xMax]) && $x < [$box xMax]} {incr x $size} {
    for {set y $first_y} {$y <= min($py2, [$box yMax]) && $y < [$box yMax]} {incr y $size} {
      lappend cells [list $x $y [expr {min($x + $size, [$box xMax])}] [expr {min($y + $size, [$box yMax])}]]
    }
  }
  return $cells
}

# guides moved to other layers
# Gcells that hold a pin keep their old guides and gain one on every layer of the stack, so that the
# via stack from the pin reaches the moved wires.
proc move_net_guides {net layer_map stack} {
  set tech [[ord::get_db] getTech]
  set pins [expr {[llength $stack] ? [pin_boxes $net] : {}}]
  set guides {}
  set cells {}
  set moved 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set via [[$guide getViaLayer] getName]
    set congested [$guide isCongested]
    set on_term [$guide isConnectedToTerm]
    foreach pin $pins {
      foreach cell [pin_cells $box $pin] {
        lappend guides [list $layer $layer $cell $congested $on_term]
        if {$cell ni $cells} {
          lappend cells $cell
        }
      }
    }
    if {[dict exists $layer_map $layer]} {
      set layer [dict get $layer_map $layer]
      set via [expr {[dict exists $layer_map $via] ? [dict get $layer_map $via] : $layer}]
      incr moved
    }
    lappend guides [list $layer $via [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $congested $on_term]
  }
  foreach cell $cells {
    foreach layer $stack {
      lappend guides [list $layer $layer $cell 0 0]
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set made [dict create]
  foreach guide $guides {
    lassign $guide layer via key congested on_term
    if {[dict exists $made "$layer $key"]} {
      continue
    }
    dict set made "$layer $key" 1
    set new [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect {*}$key] $congested]
    $new setIsConnectedToTerm $on_term
  }
  return $moved
}

# guides of a net
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isConnectedToTerm]]
  }
  return $guides
}

# guides put back
proc restore_net_guides {net guides} {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via box congested on_term
    set new [odb::dbGuide_create $net $layer $via $box $congested]
    $new setIsConnectedToTerm $on_term
  }
}

# guides joined to every pin
# The detailed router stops with DRT-0218 on guides that a pin does not reach.
proc guides_joined {net} {
  set nodes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend nodes [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend nodes [list pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count [llength $nodes]
  if {$count == 0} {
    return 1
  }
  set reached [lrepeat $count 0]
  lset reached 0 1
  set pending {0}
  while {[llength $pending]} {
    set pending [lassign $pending index]
    lassign [lindex $nodes $index] level x1 y1 x2 y2
    for {set other 0} {$other < $count} {incr other} {
      if {[lindex $reached $other]} {
        continue
      }
      lassign [lindex $nodes $other] other_level u1 v1 u2 v2
      if {$x1 > $u2 || $u1 > $x2 || $y1 > $v2 || $v1 > $y2} {
        continue
      }
      if {$level eq "pin" || $other_level eq "pin"} {
        set joined [expr {$level eq "pin" ? $other_level in {1 2} : $level in {1 2}}]
      } else {
        set joined [expr {abs($level - $other_level) <= 1}]
      }
      if {$joined} {
        lset reached $other 1
        lappend pending $other
      }
    }
  }
  return [expr {[lsearch -exact $reached 0] < 0}]
}

# clock guides onto their layers
# Trunk guides rise to the trunk layer of the same direction, and leaf guides drop two layers, so
# each guide stays joined to its neighbours.
proc place_clock_guides {ports trunk_layers leaf_layers} {
  lassign [clock_tree_nets $ports] trunk leaf
  set trunk_moved 0
  set kept 0
  foreach net $trunk {
    set original [net_guides $net]
    set moved [move_net_guides $net {M2 M6 M3 M5 M4 M6} {M2 M3 M4 M5 M6}]
    if {[guides_joined $net]} {
      incr trunk_moved $moved
    } else {
      restore_net_guides $net $original
      incr kept
    }
  }
  set leaf_moved 0
  foreach net $leaf {
    incr leaf_moved [move_net_guides $net {M5 M3 M6 M4} {}]
  }
  puts "clock: $trunk_moved guides of [llength $trunk] trunk nets raised to [join $trunk_layers -],\
    $leaf_moved guides of [llength $leaf] leaf nets lowered to [join $leaf_layers -];\
    $kept trunk nets keep their own, where raised guides would have left a piece apart"
}

# clock nets off their layers
# As in the clock layer check, a segment of at most 0.5 um under the net's layers, and every patch,
# counts as a via landing.
proc off_layer_clock_nets {def ports trunk_layers leaf_layers} {
  lassign [clock_tree_nets $ports] trunk leaf
  set allowed [dict create]
  foreach net $trunk {
    dict set allowed [string map {\\ ""} [$net getName]] $trunk_layers
  }
  foreach net $leaf {
    dict set allowed [string map {\\ ""} [$net getName]] $leaf_layers
  }
  set channel [open $def]
  set text [read $channel]
  close $channel
  regexp {\nUNITS DISTANCE MICRONS (\d+)} $text -> dbu
  set nets_section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
  set order $::kit(routing_layers)
  set off {}
  foreach statement [split $nets_section ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
      continue
    }
    set name [string map {\\ ""} $name]
    if {![dict exists $allowed $name]} {
      continue
    }
    set layers [dict get $allowed $name]
    set lowest [lsearch -exact $order [lindex $layers 0]]
    foreach element [regexp -all -inline {(?:ROUTED|FIXED|NEW)\s+[^\n]*} $statement] {
      set layer [lindex $element 1]
      if {$layer in $layers || [regexp {RECT\s*\(} $element]} {
        continue
      }
      set points [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)} $element]
      set previous ""
      set length 0.0
      foreach {whole x y} $points {
        if {$previous ne ""} {
          lassign $previous last_x last_y
          set x [expr {$x eq "*" ? $last_x : $x}]
          set y [expr {$y eq "*" ? $last_y : $y}]
          set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
        }
        set previous [list $x $y]
      }
      if {$length > 0.5 || ($length > 0.0 && [lsearch -exact $order $layer] > $lowest)} {
        lappend off $name
        break
      }
    }
  }
  return $off
}

# off-layer clock wires removed
proc reroute_off_layer_clock_nets {def ports trunk_layers leaf_layers} {
  set block [ord::get_db_block]
  set names [off_layer_clock_nets $def $ports $trunk_layers $leaf_layers]
  lassign [clock_tree_nets $ports] trunk leaf
  foreach net [concat $trunk $leaf] {
    if {[string map {\\ ""} [$net getName]] in $names && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength $names]
}
