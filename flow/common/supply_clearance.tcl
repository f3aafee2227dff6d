# Supply shapes kept clear of port pins

# port keep-out boxes
proc port_keepouts {distance layers} {
  set block [ord::get_db_block]
  set bloat [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[llength $layers] > 0 && [[$box getTechLayer] getName] ni $layers} {
          continue
        }
        set level [expr {[[$box getTechLayer] getRoutingLevel] - 1}]
        lappend boxes [list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
          [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}] $level [$bterm getName]]
      }
    }
  }
  return $boxes
}

# overlapping boxes
proc overlapping {box boxes} {
  lassign $box x1 y1 x2 y2
  set hits {}
  foreach other $boxes {
    lassign [lrange $other 0 3] a1 b1 a2 b2
    if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} {
      lappend hits $other
    }
  }
  return $hits
}

# interval less its cuts
proc cut_interval {low high cuts} {
  set parts [list [list $low $high]]
  foreach cut $cuts {
    lassign $cut from to
    set next {}
    foreach part $parts {
      lassign $part a b
      if {$to <= $a || $from >= $b} {
        lappend next $part
        continue
      }
      if {$from > $a} {
        lappend next [list $a $from]
      }
      if {$to < $b} {
        lappend next [list $to $b]
      }
    }
    set parts $next
  }
  return $parts
}

# metal layers of a via
proc via_layers {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# top routing level of a via
proc via_top_level {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return [[$via getTopLayer] getRoutingLevel]
}

# keep-outs at one level
proc reaching {hits level} {
  set kept {}
  foreach hit $hits {
    if {$level >= [lindex $hit 4]} {
      lappend kept $hit
    }
  }
  return $kept
}

# supply shapes off the port keep-outs
# Port wires leave a pin on its own layer and the layers next to it, and a strap or via stack beside
# the pin leaves them no room. Straps are cut at a keep-out, and a piece left without a via goes.
proc clear_port_edges {distance layers} {
  set block [ord::get_db_block]
  set keepouts [port_keepouts $distance $layers]
  set touched {}
  set removed_vias 0
  set cut_straps 0
  set pieces {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        set hits [overlapping $box $keepouts]
        if {[llength $hits] == 0} {
          continue
        }
        if {[$sbox isVia]} {
          set top_level [via_top_level $sbox]
          set reached [reaching $hits $top_level]
          if {$top_level > 2 && [llength $reached] > 0} {
            odb::dbSBox_destroy $sbox
            incr removed_vias
            foreach hit $reached {
              lappend touched [lindex $hit 5]
            }
          }
          continue
        }
        set layer [$sbox getTechLayer]
        set hits [reaching $hits [$layer getRoutingLevel]]
        if {[$layer getRoutingLevel] <= 2 || [llength $hits] == 0} {
          continue
        }
        foreach hit $hits {
          lappend touched [lindex $hit 5]
        }
        lassign $box x1 y1 x2 y2
        set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
        set cuts {}
        foreach hit $hits {
          lassign $hit a1 b1 a2 b2
          lappend cuts [expr {$horizontal ? [list $a1 $a2] : [list $b1 $b2]}]
        }
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        incr cut_straps
        if {$horizontal} {
          set parts [cut_interval $x1 $x2 $cuts]
        } else {
          set parts [cut_interval $y1 $y2 $cuts]
        }
        foreach part $parts {
          lassign $part low high
          if {$horizontal} {
            set piece [odb::dbSBox_create $swire $layer $low $y1 $high $y2 $type]
          } else {
            set piece [odb::dbSBox_create $swire $layer $x1 $low $x2 $high $type]
          }
          lappend pieces [list $swire $piece [$layer getName]]
        }
      }
    }
  }
  set floating [remove_unvia_pieces $pieces]
  set touched [lsort -unique $touched]
  puts "supply: port clearance $distance um: $removed_vias supply vias removed, $cut_straps straps cut,\
    [llength $pieces] pieces kept, $floating of them without a via removed, [llength $touched] ports cleared"
  return $touched
}

# pieces without a via removed
proc remove_unvia_pieces {pieces} {
  set bin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set vias [dict create]
  set binned {}
  foreach entry $pieces {
    set swire [lindex $entry 0]
    if {$swire in $binned} {
      continue
    }
    lappend binned $swire
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      foreach layer [via_layers $sbox] {
        for {set bx [expr {[$sbox xMin] / $bin}]} {$bx <= [$sbox xMax] / $bin} {incr bx} {
          for {set by [expr {[$sbox yMin] / $bin}]} {$by <= [$sbox yMax] / $bin} {incr by} {
            dict lappend vias [list $swire $layer $bx $by] $box
          }
        }
      }
    }
  }
  set removed 0
  foreach entry $pieces {
    lassign $entry swire piece layer
    set box [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
    set landed 0
    for {set bx [expr {[$piece xMin] / $bin}]} {$bx <= [$piece xMax] / $bin && !$landed} {incr bx} {
      for {set by [expr {[$piece yMin] / $bin}]} {$by <= [$piece yMax] / $bin && !$landed} {incr by} {
        set key [list $swire $layer $bx $by]
        if {[dict exists $vias $key] && [llength [overlapping $box [dict get $vias $key]]] > 0} {
          set landed 1
        }
      }
    }
    if {!$landed} {
      odb::dbSBox_destroy $piece
      incr removed
    }
  }
  return $removed
}

