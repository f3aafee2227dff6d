# Pin groups of the slice, by interface. The program stream leaves on the south edge under the
# assembly banks; every interface to the top, the fill stream, clock, reset and scan enter at the
# east end, the fill stream level with the assembly banks that it feeds.

# port_names PATTERNS: the names of the ports that match any pattern
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# constrain_edge EDGE FROM TO GROUPS: share the edge segment FROM..TO (um) among the groups,
# each a list of port patterns, in proportion to their pin counts and in the order given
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

# constrain_slice_pins: the pin regions, from the placed SRAM row
proc constrain_slice_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set row [sram_row]
  set assembly [lrange $row end-1 end]

  # Bound the regions by the macros' outlines, 1 um inside the die's corners.
  set sram_bottom [expr {[[[lindex $row 0] getBBox] yMin] / double($dbu)}]
  set assembly_left [expr {[[[lindex $assembly 0] getBBox] xMin] / double($dbu)}]
  set assembly_right [expr {[[[lindex $assembly 1] getBBox] xMax] / double($dbu)}]
  set die_top [expr {[$die yMax] / double($dbu)}]

  constrain_edge bottom $assembly_left $assembly_right {{prog_*}}
  constrain_edge right 1.0 $sram_bottom {{scan_* test_mode} {cfg_*} {sts_*} {rst_n clk} {in_*} {rq_*} {rr_*}}
  constrain_edge right $sram_bottom [expr {$die_top - 1.0}] {{fill_*}}
}

# place_port_buffers: move the buffer of every signal port to the inside of its pin, 1 um in from
# the core's edge. The placer pulls port buffers towards their logic, up to 55 um from the pin,
# and the port net's own wire then broke the 75 ps slew limit at the pin.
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

# port_cone BUFFER: the cells behind an output port's buffer back to the registers that launch
# the port: buffers and inverters, at most two levels of other logic (a buffer's output select),
# and the registers. Nothing is taken past a macro, a clock gate or a third level of logic.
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

# place_port_registers PATTERNS: the registers behind the outputs that match PATTERNS, and their
# output logic, move beside the port's buffer. A cell behind several ports goes to the mean of
# their buffers. Global placement leaves them with their sources: on 2026-12-23 rr_valid's register
# stood seven repeaters from its pin, 340 ps from the slice's clock pin to the port at SS, and the
# top's read arbiter and program ports missed setup behind such arcs. The output buffers of the
# read-return and program ports load from registers and from their own port's ready, so their
# inputs have the whole cycle for that distance. Other outputs stay: rq_ready, moved so, missed
# setup by 650 ps on its way from rq_valid through the read path's state and back to its pin.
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

# Pin access bands. The east and south pin edges keep a band as deep as the core's margin in which
# the slice routes nothing but its pins, which span the band: every other signal layer of the slice
# is blocked there. The abstract's obstructions then stop at the core's edge on those sides
# (flow/slice/abstract.tcl), and the top reaches each pin by a via anywhere along its length. With
# obstructions over the whole outline, the pins lay inside them: the top's detailed route of
# 2026-12-24 00:09 left 528 of its 801 violations within 1.2 um of the slices' pin edges, and its
# global route saw no capacity in the gcells over the pins (730 overflowing gcells).

# pin_band_depth MARGIN: the band's depth in um, short of the core's edge by 0.05 um, so that the
# outer rows' rails on M1 and M2 (0.018 um wide on the core's edge) stay clear of the obstructions:
# over the whole margin, pdngen cut the south row's rails and left its taps unconnected (PSM-0069).
proc pin_band_depth {margin} {
  return [expr {$margin - 0.05}]
}

# pin_bands DEPTH: {side layer box} of each band, box in database units; side is east or south, and
# layer the one pin layer that the band leaves open
proc pin_bands {depth} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band [expr {round($depth * [$block getDbUnitsPerMicron])}]
  return [list \
    [list east $::kit(pin_layer_horizontal) [list [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]]] \
    [list south $::kit(pin_layer_vertical) [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]]]]
}

# block_pin_bands DEPTH: routing obstructions on every slice signal layer but the pin layer in each band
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
