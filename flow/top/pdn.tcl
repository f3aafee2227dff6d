# Power grid of wce_top

source flow/top/setup.tcl
source flow/common/supply_clearance.tcl
open_top_stage floorplan
set block [ord::get_db_block]

# rows
# The core is the die, so the outer rail of a row at the south or north edge, or under the notch's
# south edge, lies half outside the die or in the notch's blockage. No via fits on that half rail,
# so no cell may stand there.

# blockage boxes on a layer
proc routing_blockages {layer} {
  set boxes {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# row copy between two x
proc remake_row {row x_min x_max name} {
  set site [$row getSite]
  set width [$site getWidth]
  set sites [expr {($x_max - $x_min) / $width}]
  set y [[$row getBBox] yMin]
  return [odb::dbRow_create [ord::get_db_block] $name $site $x_min $y [$row getOrient] HORIZONTAL $sites $width]
}

# edge rows trimmed
proc trim_edge_rows {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set blockages [routing_blockages M1]
  set removed 0
  set cuts {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set name [$row getName]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
      odb::dbRow_destroy $row
      incr removed
      continue
    }
    foreach blockage $blockages {
      lassign $blockage left bottom right top
      set touches [expr {[$box yMax] == $bottom || [$box yMin] == $top}]
      set overlaps [expr {[$box xMax] > $left && [$box xMin] < $right}]
      if {!$touches || !$overlaps} {
        continue
      }
      if {[$box xMin] < $left} {
        lappend cuts [list [remake_row $row [$box xMin] $left $name] $left east]
      }
      if {[$box xMax] > $right} {
        lappend cuts [list [remake_row $row $right [$box xMax] ${name}_past_blockage] $right west]
      }
      odb::dbRow_destroy $row
      break
    }
  }
  puts "pdn: $removed rows on the die's edges removed, [llength $cuts] row ends cut at blockages"
  return $cuts
}

# row spans
proc row_spans {} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# cells left without a row
# The logic is placed from the scan stage on, so only taps and end caps stand in rows yet.
proc remove_rowless_cells {} {
  set spans [row_spans]
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match *WELLTAP $type] && ![string match ENDCAP* $type]} {
      continue
    }
    set box [$inst getBBox]
    set inside 0
    if {[dict exists $spans [$box yMin]]} {
      foreach span [dict get $spans [$box yMin]] {
        lassign $span left right
        if {[$box xMin] >= $left && [$box xMax] <= $right} {
          set inside 1
          break
        }
      }
    }
    if {!$inside} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "pdn: $removed cells outside the rows removed"
}

# end caps at cut row ends
proc cap_row_ends {cuts master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  foreach cut $cuts {
    lassign $cut row x side
    set name [$row getName]
    set y [[$row getBBox] yMin]
    set cap_x [expr {$side eq "east" ? $x - [$master getWidth] : $x}]
    set cap [odb::dbInst_create $block $master PHY_EDGE_${name}_cut]
    $cap setOrient [$row getOrient]
    $cap setLocation $cap_x $y
    $cap setPlacementStatus LOCKED
  }
}

set cuts [trim_edge_rows]
remove_rowless_cells
cap_row_ends $cuts TAPCELL_ASAP7_75t_L

# grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Each M9 strap lands on M7 under every slice supply pin it crosses, which blocks M7 tracks over the
# slices. A 1.6 um pair every 21.6 um keeps that loss near 15% of the tracks.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break cut spacing above M6 and between M8 and M9, so the stacks keep a cut
# pitch of 0.114 um. At most four columns of cuts keep the M7 landing under M7's 0.64 um width limit
# (M7.W.2).
set stack_columns 4
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns $stack_columns

# M8 runs parallel to M6, so on one grid pdngen takes every channel between slices as cut off. A
# grid of its own joins M8 to M9 alone.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices
# The halo keeps the cell grid's straps off the slices, 1.0 um across the rows as the rows' own
# halo. Above and below it is 0.4 um, since the nearest rows start two rows from a slice and a
# larger halo stops the M5 straps short of their rails. At 0.4 um each strap passes the nearest rail
# by more than a via's half height (0.023 um).
set slice_halo_across 1.0
set slice_halo_along 0.4
define_pdn_grid -name slices -macro -cells wce_slice -voltage_domains CORE \
  -halo [list $slice_halo_across $slice_halo_along $slice_halo_across $slice_halo_along]
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns $stack_columns

pdngen

# port edges
# Supply shapes from the layer under a pin's layer upwards keep 2 um from the pin, since straps and
# stacks beside it leave port wires no room. The M1 and M2 rails stay whole, and so do the M5 straps
# under the south ports, which feed the rows there.
set port_clearance 2.0

clear_port_edges $port_clearance {}

# pdngen draws a supply pin wherever a strap meets the die's edge, and the cuts above move some
# strap ends away. A pin that no wire touches is cut off from the grid and stops the IR analysis, so
# it goes.

# boxes touching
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

# supply pins without a wire
proc remove_orphan_pins {} {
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
        puts [format "pdn: %s pin on %s at (%.3f, %.3f)-(%.3f, %.3f) touches no wire" $net_name $layer \
          [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
        odb::dbBox_destroy $box
        incr removed
      }
    }
  }
  return $removed
}

puts "pdn: [remove_orphan_pins] supply pin shapes without a wire removed"

save_stage $build pdn
record_stage $build pdn -
save_picture $build/pdn.png
