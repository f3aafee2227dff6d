# Clock tree finishing

# root beside the clock pin
proc hold_root_at_pin {port} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port]
  set box [$term getBBox]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {[$die xMax] - 3 * $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach load [[$term getNet] getITerms] {
    set inst [$load getInst]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "clock: [$inst getName] moved beside $port"
  }
}

# worst slew at a branch's loads
proc branch_slew {inst pin} {
  set worst 0.0
  set net [[$inst findITerm $pin] getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
    }
  }
  return $worst
}

# clock drive ladders
set ::clock_ladders {
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx8DC}
  BUF {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
}

# clock drivers sized per branch
proc size_clock_drivers {target} {
  set resized 0
  set short 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^((ICG|BUF)x\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size kind vt]} {
      continue
    }
    set output [expr {$kind eq "ICG" ? "GCLK" : "Y"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set ladder [dict get $::clock_ladders $kind]
    set step [lsearch -exact $ladder $size]
    while {[branch_slew $inst $output] > $target && $step >= 0 && $step < [llength $ladder] - 1} {
      incr step
      replace_cell [$inst getName] [lindex $ladder $step]_ASAP7_75t_$vt
      incr resized
    }
    if {[branch_slew $inst $output] > $target} {
      incr short
      puts [format "clock: %s reaches %.1f ps at its largest size" [$inst getName] [branch_slew $inst $output]]
    }
  }
  puts "clock: $resized drive steps up, $short clock drivers still over $target ps"
}

# clock gates beside their macros
proc place_gates_at_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      set macro [$load getInst]
      if {![$load isInputSignal] || ![[$macro getMaster] isBlock]} {
        continue
      }
      set pin [$load getBBox]
      set outline [$macro getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set centre_x [expr {([$outline xMin] + [$outline xMax]) / 2}]
      if {$pin_x > $centre_x} {
        set x [expr {[$outline xMax] + 2 * $dbu}]
      } else {
        set x [expr {[$outline xMin] - 2 * $dbu - [[$inst getMaster] getWidth]}]
      }
      $inst setLocation $x [expr {([$pin yMin] + [$pin yMax]) / 2}]
      $inst setPlacementStatus PLACED
    }
  }
}

# worst clock slew
proc worst_clock_slew {} {
  set worst 0.0
  set where ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach term [$net getITerms] {
      set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where $name
      }
    }
  }
  return [list $worst $where]
}

# buffers at macro clock pins
# An SRAM clock pin loads 25 fF, which even the largest clock gate drives at 54 ps at SS, over the
# 45 ps limit. A buffer beside the pin takes that load off the gate.
proc buffer_macro_clocks {buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || ![$term isInputSignal] || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set pin [$term getBBox]
      set outline [$inst getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set centre_x [expr {([$outline xMin] + [$outline xMax]) / 2}]
      if {$pin_x > $centre_x} {
        set x [expr {[$outline xMax] + 2 * $dbu}]
      } else {
        set x [expr {[$outline xMin] - 4 * $dbu}]
      }
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set name "[$inst getName]/[[$term getMTerm] getName]"
      # Names are given, since odb's name maker stops the command otherwise.
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name macro_clkbuf_$count -net_name macro_clknet_$count
      incr count
    }
  }
  puts "clock: $count macro clock pins buffered with $buffer"
}

# gated and free branches below a port
proc clock_branches {port} {
  set block [ord::get_db_block]
  set branches [dict create]
  set pending [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set free {}
    set driver ""
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$term isOutputSignal]} {
        set driver $inst
        continue
      }
      if {![$term isInputSignal]} {
        continue
      }
      set name [$master getName]
      if {[string match ICG* $name]} {
        dict set branches [$inst getName]/CLK [list gated [gate_sinks $inst]]
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend free [$inst getName]/[[$term getMTerm] getName]
      } elseif {[string match BUF* $name] || [string match INV* $name]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $free] && $driver ne ""} {
      dict set branches [$driver getName] [list free $free]
    }
  }
  return $branches
}

# sinks below a clock gate
proc gate_sinks {gate} {
  set sinks {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend sinks [$inst getName]/[[$term getMTerm] getName]
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

# mean latest arrival
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Every delay is computed anew, since after edits of the tree incremental timing can keep stale
# arrivals on part of it.
proc estimate_fresh {} {
  estimate_parasitics -placement
  sta::delays_invalid
}

# clock buffer beside an instance
proc clock_buffer_at {cell pins name inst load} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  # Escapes are dropped, since the timer misses some escaped names in a list.
  insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap pin $pins {string map {\\ ""} $pin}]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  foreach term [[$load getNet] getITerms] {
    if {[$term isOutputSignal]} {
      foreach buffer_term [[$term getInst] getITerms] {
        if {[$buffer_term getNet] ne "NULL" && [[$buffer_term getMTerm] getSigType] eq "SIGNAL"} {
          [$buffer_term getNet] setSigType CLOCK
        }
      }
    }
  }
}

# own driver for each free branch
proc split_free_branches {port} {
  set block [ord::get_db_block]
  set split 0
  dict for {root entry} [clock_branches $port] {
    lassign $entry kind pins
    if {$kind ne "free"} {
      continue
    }
    set driver [$block findInst $root]
    set net [[$driver findITerm Y] getNet]
    set others 0
    set load ""
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        incr others
      } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        set load $term
      } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
        incr others
      }
    }
    if {$others == 0 || $load eq ""} {
      continue
    }
    clock_buffer_at [[$driver getMaster] getName] $pins freesplit_$split $driver $load
    incr split
  }
  puts "clock: $split free branches split from nets that drive gates or buffers"
}

# gate one tree level up
proc lift_gate {gate reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set term [$gate findITerm CLK]
  set net [$term getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  set parent [[$driver findITerm A] getNet]
  if {$parent eq "NULL" || [llength [$parent getBTerms]] > 0} {
    return 0
  }
  set source ""
  foreach other [$parent getITerms] {
    if {[$other isOutputSignal]} {
      set source [$other getInst]
    }
  }
  if {$source eq ""} {
    return 0
  }
  lassign [$source getLocation] source_x source_y
  lassign [$gate getLocation] x y
  if {(abs($source_x - $x) + abs($source_y - $y)) > $reach * $dbu} {
    return 0
  }
  $term disconnect
  $term connect $parent
  set left 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr left
    }
  }
  if {$left == 0} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return 1
}

# mean arrival per branch
proc branch_means {port} {
  set means [dict create]
  dict for {root entry} [clock_branches $port] {
    lassign $entry kind pins
    if {[llength $pins]} {
      dict set means $root [list $kind $pins [mean_arrival $pins]]
    }
  }
  return $means
}

# driver of these pins alone
# Buffers with open outputs are the tree builder's dummy loads and do not count.
proc drives_only {driver pins} {
  set count 0
  foreach term [[[$driver findITerm Y] getNet] getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set output [[$term getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
      continue
    }
    incr count
  }
  return [expr {$count == [llength $pins]}]
}

# macro among the pins
proc clocks_macro {pins} {
  foreach pin $pins {
    if {[[[[[ord::get_db_block] findITerm $pin] getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# branch balancing
proc balance_branches {port fraction delay_cell step reach rounds} {
  set block [ord::get_db_block]
  split_free_branches $port
  detailed_placement
  set added 0
  set lifted {}
  set steps [dict create]
  set delays [dict create]
  set before [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_fresh
    set means [branch_means $port]
    # The first buffer also eases the root's slew, so only later buffers give the step.
    dict for {root entry} $before {
      lassign $entry mean count earlier
      if {[dict exists $means $root] && $count > 0 && $earlier > 0} {
        set change [expr {([lindex [dict get $means $root] 2] - $mean) / $count}]
        dict set steps $root [expr {min(2.0 * $step, max(0.5 * $step, $change))}]
      }
    }
    set before [dict create]
    set sorted [lsort -real [lmap entry [dict values $means] {lindex $entry 2}]]
    puts [format "clock: round %d, branch means %.1f / %.1f / %.1f ps" $round [lindex $sorted 0] \
      [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
    if {$round == 0} {
      set target [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
      puts [format "clock: %d branches, means %.1f-%.1f ps, target %.1f ps" [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $target]
    }
    set changes 0
    set lifts 0
    dict for {root entry} $means {
      lassign $entry kind pins mean
      set own_step [expr {[dict exists $steps $root] ? [dict get $steps $root] : $step}]
      if {$target - $mean > $own_step / 2 && ($kind eq "gated" || [drives_only [$block findInst $root] $pins])} {
        # one buffer until the branch is measured
        set count [expr {[dict exists $steps $root] ? min(6, max(1, int(($target - $mean) / $own_step + 0.3))) : 1}]
        set inst [$block findInst [expr {$kind eq "gated" ? [file dirname $root] : $root}]]
        set load [$inst findITerm [expr {$kind eq "gated" ? "CLK" : "A"}]]
        set pin [expr {$kind eq "gated" ? $root : "$root/A"}]
        for {set index 0} {$index < $count} {incr index} {
          clock_buffer_at $delay_cell $pin branchdelay_$added $inst $load
          incr added
        }
        set earlier [expr {[dict exists $delays $root] ? [dict get $delays $root] : 0}]
        dict set before $root [list $mean $count $earlier]
        dict set delays $root [expr {$earlier + $count}]
        incr changes
      } elseif {$kind eq "gated" && $mean - $target > $step && $root ni $lifted
                && [clocks_macro $pins]} {
        if {[lift_gate [$block findInst [file dirname $root]] $reach]} {
          lappend lifted $root
          incr changes
          incr lifts
        }
      }
    }
    detailed_placement
    if {$lifts} {
      estimate_fresh
      size_clock_drivers 40
    }
    puts "clock: round $round, $changes branches changed"
    if {$changes == 0} {
      break
    }
  }
  estimate_fresh
  puts "clock: $added delay buffers, [llength $lifted] gates hung one level up"
}

# spread of sink arrivals
proc report_branch_spread {port tag} {
  set arrivals {}
  dict for {root entry} [clock_branches $port] {
    foreach pin [lindex $entry 1] {
      lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set figures {}
  foreach fraction {0.0 0.05 0.5 0.95 1.0} {
    lappend figures [format %.1f [lindex $arrivals [expr {int($fraction * ([llength $arrivals] - 1))}]]]
  }
  puts "clock: $tag: [llength $arrivals] sink arrivals at 0/5/50/95/100%: [join $figures { / }] ps"
}
