# Floorplan check of a wce_top database

set odb_path $::env(CHECK_ODB)
set abstract $::env(SLICE_ABSTRACT)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $abstract/wce_slice.lef
foreach flavour {LVT RVT} {
  foreach path [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_*.lib*] {
    read_liberty $path
  }
}
read_db $odb_path

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_limit 12.0
set misses 0

proc miss {text} {
  global misses
  incr misses
  puts "check_channels: MISS $text"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# outline
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
if {abs($die_width - 2 * $die_height) > 0.01} {
  miss [format "die %.3f x %.3f um is not 2:1" $die_width $die_height]
}
set notch [list [expr {$die_width / 2}] [expr {$die_height / 2}] $die_width $die_height]
set fence [list [expr {$die_height * 2 / 3}] [expr {$die_height / 2}] $die_height $die_height]
set edge_room 1.0
puts [format "check_channels: die %.3f x %.3f um" $die_width $die_height]

# point inside a rectangle
proc inside {rect x y} {
  lassign $rect left bottom right top
  return [expr {$x >= $left - 1e-6 && $x <= $right + 1e-6 && $y >= $bottom - 1e-6 && $y <= $top + 1e-6}]
}

# rectangle and box overlap
proc overlaps {rect box} {
  lassign $rect left bottom right top
  return [expr {[microns [$box xMin]] < $right - 1e-6 && [microns [$box xMax]] > $left + 1e-6 &&
                [microns [$box yMin]] < $top - 1e-6 && [microns [$box yMax]] > $bottom + 1e-6}]
}

# buffer or inverter cell
proc repeater {name} {
  set cell [get_lib_cells -quiet */$name]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# port behind an output
proc port_behind {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach load [$net getITerms] {
      set inst [$load getInst]
      # a program stage stands for the port it drives
      if {[$load isInputSignal] && [regexp {^u_pstage(\d+)/} [$inst getName] -> number]} {
        return prog${number}_valid
      }
      if {[$load isInputSignal] && [repeater [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
        break
      }
    }
    set net $next
  }
  return ""
}

# tie that holds only ports
proc port_tie {inst} {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set repeater_inst [$load getInst]
      if {![repeater [[$repeater_inst getMaster] getName]]} {
        return 0
      }
      set reaches ""
      foreach output [$repeater_inst getITerms] {
        if {[$output isOutputSignal]} {
          set reaches [port_behind $output]
        }
      }
      if {$reaches eq ""} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# slices by program port
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^prog(\d+)_valid$} [port_behind [$inst findITerm prog_valid]] -> number]} {
    miss "[$inst getName] drives no program port"
    continue
  }
  dict set slices $number $inst
}
if {[dict size $slices] != 8} {
  miss "[dict size $slices] slices, not 8"
}

# slot of each slice
set slots {0 {0 0} 1 {0 1} 2 {0 2} 3 {1 0} 4 {1 1} 5 {1 2} 6 {2 0} 7 {3 0}}
set row_pitch [expr {$die_height / 4}]
set column_pitch [expr {$die_width / 3}]
dict for {number inst} $slices {
  lassign [dict get $slots $number] row column
  set box [$inst getBBox]
  set slot [list [expr {$column * $column_pitch}] [expr {$row * $row_pitch}] \
    [expr {($column + 1) * $column_pitch}] [expr {($row + 1) * $row_pitch}]]
  if {![inside $slot [microns [$box xMin]] [microns [$box yMin]]] ||
      ![inside $slot [microns [$box xMax]] [microns [$box yMax]]]} {
    miss "slice $number ([$inst getName]) lies outside row [expr {$row + 1}] column [expr {$column + 1}]"
  }
  set orientation [expr {$column == 0 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $orientation} {
    miss "slice $number is [$inst getOrient], not $orientation"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    miss "slice $number is [$inst getPlacementStatus], not fixed"
  }
}

# channels to the nearest neighbours
set channels 0
dict for {number inst} $slices {
  set box [$inst getBBox]
  foreach direction {east north} {
    set nearest ""
    dict for {other other_inst} $slices {
      set other_box [$other_inst getBBox]
      if {$direction eq "east"} {
        set shared [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
        set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
      } else {
        set shared [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
        set gap [microns [expr {[$other_box yMin] - [$box yMax]}]]
      }
      if {$shared && $gap >= 0 && ($nearest eq "" || $gap < [lindex $nearest 1])} {
        set nearest [list $other $gap]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    lassign $nearest other gap
    incr channels
    puts [format "check_channels: channel slice %d to %d (%s): %.3f um" $number $other $direction $gap]
    if {$gap > $channel_limit + 1e-6} {
      miss [format "channel slice %d to %d is %.3f um, over %.1f um" $number $other $gap $channel_limit]
    }
  }
}
if {$channels != 9} {
  miss "$channels channels between slices, not 9"
}

# cells outside the top logic
# Legalisation may push a cell of the top logic across its edge, so the area counts 1 um wider on
# every side. A slice's reset register and its inverter stand beside the slice's reset pin.
proc driver_of {term} {
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
set reset_room 10.0
set reset_cells {}
dict for {number slice} $slices {
  set pin [$slice findITerm rst_n]
  set inst [driver_of $pin]
  set depth 0
  while {$inst ne "" && $depth < 4} {
    dict set reset_cells $inst $pin
    if {[[$inst getMaster] isSequential]} {
      break
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    set inst ""
    if {[llength $inputs] == 1} {
      set inst [driver_of [lindex $inputs 0]]
    }
    incr depth
  }
  if {$inst eq "" || ![[$inst getMaster] isSequential]} {
    miss "the reset pin of slice $number is not driven by a register through a buffer or inverter"
  }
}

dict for {inst pin} $reset_cells {
  set box [$inst getBBox]
  set pin_box [$pin getBBox]
  set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - [$pin_box xMin])}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - [$pin_box yMin])}]
  set distance [microns [expr {$dx + $dy}]]
  if {$distance > $reset_room} {
    miss [format "%s lies %.1f um from its slice's reset pin, over %.1f um" [$inst getName] $distance $reset_room]
  }
}

# program stage cells in their areas
source flow/top/stages.tcl
set stage_areas {}
foreach number $::program_stages {
  dict set stage_areas $number [program_stage_area $block $number 0.0]
}

set outside 0
set repeaters 0
set port_ties 0
set reset_placed 0
set stage_placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[overlaps $notch $box]} {
    miss "[$inst getName] ([$master getName]) lies in the notch"
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign $fence left bottom right top
  set reach [list [expr {$left - $edge_room}] [expr {$bottom - $edge_room}] [expr {$right + $edge_room}] [expr {$top + $edge_room}]]
  if {[overlaps $reach $box]} {
    continue
  }
  set type [$master getType]
  if {[$master isFiller] || [string match *WELLTAP $type] || [string match ENDCAP* $type]} {
    continue
  }
  if {[dict exists $reset_cells $inst]} {
    incr reset_placed
    continue
  }
  if {[repeater [$master getName]]} {
    incr repeaters
    continue
  }
  if {[regexp {^u_pstage(\d+)/} [$inst getName] -> number] && [dict exists $stage_areas $number]} {
    lassign [dict get $stage_areas $number] left bottom right top
    set reach [list [expr {$left - $edge_room}] [expr {$bottom - $edge_room}] [expr {$right + $edge_room}] [expr {$top + $edge_room}]]
    if {[inside $reach $x $y]} {
      incr stage_placed
    } else {
      miss [format "%s at %.1f %.1f um lies outside its program stage's area" [$inst getName] $x $y]
    }
    continue
  }
  # port ties beside their buffers
  if {[port_tie $inst]} {
    incr port_ties
    continue
  }
  incr outside
  if {$outside <= 10} {
    miss [format "%s (%s) at %.1f %.1f um is no repeater and lies outside the top logic" \
      [$inst getName] [$master getName] $x $y]
  }
}
if {$outside > 10} {
  miss "[expr {$outside - 10}] more cells outside the top logic"
}
puts "check_channels: $repeaters repeaters, $port_ties port ties, $reset_placed reset cells and $stage_placed program stage cells outside the top logic"

# port groups on their edges
proc port_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set edge_reach 0.5
set corner_reach 5.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    miss "port $name has no pin"
    continue
  }
  lassign [port_centre $bterm] x y
  set expected ""
  if {[regexp {^(host_|s_axil_|rst_n|scan_|test_mode)} $name]} {
    set expected "west edge"
    set good [expr {$x <= $edge_reach}]
  } elseif {[regexp {^prog(\d+)_} $name -> number]} {
    set column [lindex [dict get $slots $number] 1]
    set expected "south edge under column [expr {$column + 1}]"
    set good [expr {$y <= $edge_reach && $x >= $column * $column_pitch && $x <= ($column + 1) * $column_pitch}]
  } elseif {[regexp {^fill(\d+)_} $name -> number]} {
    set column [lindex [dict get $slots $number] 1]
    if {$column == 0} {
      set expected "notch west edge"
      set good [expr {abs($x - [lindex $notch 0]) <= $edge_reach && $y >= [lindex $notch 1]}]
    } else {
      set expected "notch south edge over column [expr {$column + 1}]"
      set good [expr {abs($y - [lindex $notch 1]) <= $edge_reach && $x >= max([lindex $notch 0], $column * $column_pitch) - 1e-6 &&
                      $x <= ($column + 1) * $column_pitch}]
    }
  } elseif {$name in {clk axil_clk}} {
    set expected "inner corner"
    set good [expr {hypot($x - [lindex $notch 0], $y - [lindex $notch 1]) <= $corner_reach}]
  }
  if {$expected eq ""} {
    miss "port $name belongs to no edge of the floorplan"
  } elseif {!$good} {
    miss [format "port %s at %.2f %.2f um is not on the %s" $name $x $y $expected]
  }
}

if {$misses > 0} {
  puts "check_channels: FAIL, $misses misses"
  exit 1
}
puts "check_channels: PASS"
