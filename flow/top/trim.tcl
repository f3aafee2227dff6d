# Supply pins cut off on the routed wce_top. pdngen draws a VDD or VSS pin wherever a strap meets
# the die's edge, and cutting straps at the port keep-outs (flow/common/supply_clearance.tcl, stage
# pdn) moved some strap ends away from the edge and left their pins behind: sign-off's grid check
# of 2026-12-24 08:30 found an M6 pin at the east edge and an M8 pin at the west edge cut off from
# each supply, and its IR check could then not run. This stage removes every supply pin shape that
# no wire of its net touches. The pdn stage is to drop them itself at the next rebuild of the top;
# this stage then finds none.

source flow/top/setup.tcl
open_top_stage drt

# touching BOX BOXES: whether any of BOXES touches or overlaps BOX
proc touching {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$a1 <= $x2 && $a2 >= $x1 && $b1 <= $y2 && $b2 >= $y1} {
      return 1
    }
  }
  return 0
}

# trim_orphan_pins: every VDD or VSS pin shape that no wire of its net touches on its layer is
# destroyed and named; returns how many. Wires are binned on a 10 um grid per layer first.
proc trim_orphan_pins {} {
  set block [ord::get_db_block]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set removed 0
  foreach net_name {VDD VSS} {
    set wires [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        for {set bx [expr {[$sbox xMin] / $bin}]} {$bx <= [$sbox xMax] / $bin} {incr bx} {
          for {set by [expr {[$sbox yMin] / $bin}]} {$by <= [$sbox yMax] / $bin} {incr by} {
            dict lappend wires [list $layer $bx $by] $box
          }
        }
      }
    }
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set touched 0
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin && !$touched} {incr bx} {
          for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin && !$touched} {incr by} {
            set key [list $layer $bx $by]
            if {[dict exists $wires $key] && [touching $corners [dict get $wires $key]]} {
              set touched 1
            }
          }
        }
        if {$touched} {
          continue
        }
        puts [format "trim: %s pin on %s at (%.3f, %.3f)-(%.3f, %.3f) touches no wire" $net_name $layer \
          [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
        odb::dbBox_destroy $box
        incr removed
      }
    }
  }
  return $removed
}

puts "trim: [trim_orphan_pins] supply pin shapes removed"
save_stage $build trim
record_stage $build trim -
