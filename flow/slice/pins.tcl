# Pin groups of wce_slice

# ports matching patterns
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# edge shared by pin count
proc constrain_edge {edge from to groups} {
  set total 0
  foreach group $groups {
    incr total [llength [port_names $group]]
  }
  set start $from
  foreach group $groups {
    set names [port_names $group]
    set end [expr {$start + ($to - $from) * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $start $end]
    set start $end
  }
}

# pin regions from the SRAM row
proc constrain_slice_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set row [sram_row]
  set assembly [lrange $row end-1 end]

  # regions bounded by the macros
  set sram_bottom [expr {[[[lindex $row 0] getBBox] yMin] / double($dbu)}]
  set assembly_left [expr {[[[lindex $assembly 0] getBBox] xMin] / double($dbu)}]
  set assembly_right [expr {[[[lindex $assembly 1] getBBox] xMax] / double($dbu)}]
  set die_top [expr {[$die yMax] / double($dbu)}]

  constrain_edge bottom $assembly_left $assembly_right {{prog_*}}
  constrain_edge right 1.0 $sram_bottom {{scan_* test_mode} {cfg_*} {sts_*} {rst_n clk} {in_*} {rq_*} {rr_*}}
  constrain_edge right $sram_bottom [expr {$die_top - 1.0}] {{fill_*}}
}

# port buffers inside their pins
# The placer pulls port buffers towards their logic, and the port net's own wire then breaks the
# 75 ps slew limit at the pin.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set moved 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$port getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMax] >= [$die xMax]} {
      set x [expr {[$core xMax] - $dbu - $width}]
      set y [expr {$y - $height / 2}]
    } elseif {[$pin yMin] <= [$die yMin]} {
      set y [expr {[$core yMin] + $dbu}]
      set x [expr {$x - $width / 2}]
    } else {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "place: $moved port buffers moved beside their pins"
}

# output cone back to the registers
proc port_cone {buffer} {
  set cone {}
  set visited {}
  set frontier [list [list $buffer 0]]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier entry]
    lassign $entry inst level
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$term getNet] getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set cell [$driver getInst]
        set master [$cell getMaster]
        set name [$master getName]
        if {[dict exists $visited [$cell getName]] || [$master isBlock] || [string match ICG* $name]} {
          continue
        }
        dict set visited [$cell getName] 1
        if {[$master isSequential]} {
          lappend cone $cell
        } elseif {[string match BUF* $name] || [string match INV* $name]} {
          lappend cone $cell
          lappend frontier [list $cell $level]
        } elseif {$level < 2} {
          lappend cone $cell
          lappend frontier [list $cell [expr {$level + 1}]]
        }
      }
    }
  }
  return $cone
}

# port registers beside their buffers
# Global placement leaves them with their sources, far from the pins. Only outputs whose buffers
# load from registers and their own port's ready are moved, since only those have the whole cycle
# for the distance.
proc place_port_registers {patterns} {
  set block [ord::get_db_block]
  set sums {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getIoType] ne "OUTPUT"} {
      continue
    }
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    if {[llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    lassign [$buffer getLocation] x y
    foreach cell [port_cone $buffer] {
      set key [$cell getName]
      if {[dict exists $sums $key]} {
        lassign [dict get $sums $key] sum_x sum_y count
      } else {
        lassign {0 0 0} sum_x sum_y count
      }
      dict set sums $key [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }
  }
  set registers 0
  dict for {name sum} $sums {
    lassign $sum sum_x sum_y count
    set cell [$block findInst $name]
    $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    if {[[$cell getMaster] isSequential]} {
      incr registers
    }
  }
  puts "place: [dict size $sums] cells behind the outputs moved beside their port buffers, $registers of them registers"
}

# pin access bands
# Only the pins are routed in the east and south bands, so the abstract's obstructions can stop at
# the core's edge and the top reaches each pin anywhere along its length.

# band depth
# The band stops 0.05 um short of the core's edge, because pdngen cuts the outer rows' rails and
# leaves their taps unconnected (PSM-0069) when the band covers the whole margin.
proc pin_band_depth {margin} {
  return [expr {$margin - 0.05}]
}

# band boxes and open layers
proc pin_bands {depth} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band [expr {round($depth * [$block getDbUnitsPerMicron])}]
  return [list \
    [list east $::kit(pin_layer_horizontal) [list [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]]] \
    [list south $::kit(pin_layer_vertical) [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]]]]
}

# band obstructions
proc block_pin_bands {depth} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set count 0
  foreach entry [pin_bands $depth] {
    lassign $entry side open_layer box
    lassign $box x_min y_min x_max y_max
    foreach name [concat M1 $::kit(slice_signal_layers)] {
      if {$name eq $open_layer} {
        continue
      }
      odb::dbObstruction_create $block [$tech findLayer $name] $x_min $y_min $x_max $y_max
      incr count
    }
  }
  puts "floorplan: $count routing obstructions in the pin access bands"
}
