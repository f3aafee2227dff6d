# Leaf balancing of the core_clk tree

# Every delay is computed anew, since after buffers go in on the tree incremental timing keeps stale
# arrivals on part of it.
proc estimate_fresh {} {
  estimate_parasitics -placement
  sta::delays_invalid
}

# leaf nets of a clock
# The database escapes brackets and slashes in flat names and the timer does not, so names are
# compared without the escapes. The slices' clock pins are no leaves: delayed to the top's
# registers, they would push the top's chain out by the slice's whole insertion.
proc leaf_nets {clock} {
  set registers [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "wce_slice"} {
      continue
    }
    dict set registers [get_full_name $pin] $pin
  }
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set name [string map {\\ ""} "[$inst getName]/[[$term getMTerm] getName]"]
      if {[dict exists $registers $name]} {
        lappend sinks [dict get $registers $name]
      }
    }
    if {[llength $sinks] > 0} {
      dict set leaves [$net getName] $sinks
    }
  }
  return $leaves
}

# mean leaf arrival
proc leaf_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# arrival quantile
proc arrival_quantile {leaves fraction} {
  set arrivals {}
  dict for {net pins} $leaves {
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {int($fraction * ([llength $arrivals] - 1))}]]
}

# delay buffer on a leaf
proc delay_leaf {net_name pins name} {
  global leaf_delay_cell
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set dbu [$block getDbUnitsPerMicron]
  set location ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lassign [[$term getInst] getLocation] x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  if {$location eq ""} {
    error "leaves: $net_name has no driver"
  }
  set buffer [insert_buffer -buffer_cell $leaf_delay_cell -load_pins $pins -location $location \
    -buffer_name $name -net_name ${name}_net]
  mark_clock_buffer [get_full_name $buffer]
}

# leaf balancing
proc balance_leaves {clock fraction step rounds} {
  estimate_fresh
  set leaves [leaf_nets $clock]
  set target [arrival_quantile $leaves $fraction]
  set first [arrival_quantile $leaves 0.0]
  set buffers 0
  set steps [dict create]
  set before [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    dict for {net pins} $leaves {
      set key [lindex $pins 0]
      set leaf_step [expr {[dict exists $steps $key] ? [dict get $steps $key] : $step}]
      set arrival [leaf_arrival $pins]
      if {$target - $arrival > $leaf_step / 2} {
        dict set before $key $arrival
        delay_leaf $net $pins leafdelay_${round}_$added
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    incr buffers $added
    estimate_fresh
    set leaves [leaf_nets $clock]
    dict for {net pins} $leaves {
      set key [lindex $pins 0]
      if {[dict exists $before $key]} {
        set change [expr {[leaf_arrival $pins] - [dict get $before $key]}]
        if {$change > 1.0} {
          dict set steps $key $change
        }
      }
    }
    set before [dict create]
    puts [format "leaves: round %d, %d delay buffers" $round $added]
  }
  set last [arrival_quantile $leaves 0.0]
  set latest [arrival_quantile $leaves 1.0]
  puts [format "leaves: %s registers from %.1f ps to %.1f-%.1f ps against the target %.1f ps, %d delay buffers" \
    $clock $first $last $latest $target $buffers]
}

# spread of register arrivals
proc report_leaf_spread {clock tag} {
  set leaves [leaf_nets $clock]
  set figures {}
  foreach fraction {0.0 0.05 0.5 0.95 1.0} {
    lappend figures [format %.1f [arrival_quantile $leaves $fraction]]
  }
  puts "leaves: $tag: $clock register arrivals at 0/5/50/95/100%: [join $figures { / }] ps"
}

# leaves behind each clock gate
proc gate_leaves {clock} {
  set registers [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set registers [get_full_name $pin] $pin
  }
  set gates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set leaves [dict create]
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach term [$net getITerms] {
        set load [$term getInst]
        set master [$load getMaster]
        if {![$term isInputSignal] || [string match ICG* [$master getName]]} {
          continue
        }
        set name [string map {\\ ""} "[$load getName]/[[$term getMTerm] getName]"]
        if {[dict exists $registers $name]} {
          dict lappend leaves [$net getName] [dict get $registers $name]
        } elseif {![$master isSequential]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal]} {
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
    if {[dict size $leaves] > 0} {
      dict set gates $inst $leaves
    }
  }
  return $gates
}

# earliest leaf of a gate
proc gate_lead {leaves} {
  set earliest 1e9
  dict for {net pins} $leaves {
    set earliest [expr {min($earliest, [leaf_arrival $pins])}]
  }
  return $earliest
}

# clock nets of a gate's delay buffer
# The buffer is found from the pin, since the timer names it inside the gate's module, which the
# flat database does not know.
proc mark_gate_delay {gate} {
  set net [[$gate findITerm CLK] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      foreach other [[$term getInst] getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          [$other getNet] setSigType CLOCK
        }
      }
    }
  }
}

# gate balancing
# The delay goes ahead of the gate, not behind it, so the gate's own clock comes late too. Each
# enable check at the gate would otherwise lose the delay, since the enables start from registers or
# from ports budgeted at the mean arrival.
proc balance_gates {clock fraction step rounds} {
  global leaf_delay_cell
  estimate_fresh
  set target [arrival_quantile [leaf_nets $clock] $fraction]
  set gates [gate_leaves $clock]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set steps [dict create]
  set before [dict create]
  set buffers 0
  set moved [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    dict for {gate leaves} $gates {
      set gate_step [expr {[dict exists $steps $gate] ? [dict get $steps $gate] : $step}]
      set lead [gate_lead $leaves]
      if {$target - $lead > $gate_step / 2} {
        dict set before $gate $lead
        lassign [$gate getLocation] x y
        set name gatedelay_${round}_$added
        set buffer [insert_buffer -buffer_cell $leaf_delay_cell -load_pins [get_pins [string map {\\ ""} [$gate getName]]/CLK] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net]
        mark_gate_delay $gate
        dict incr moved $gate
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    incr buffers $added
    estimate_fresh
    set gates [gate_leaves $clock]
    dict for {gate lead} $before {
      set change [expr {[gate_lead [dict get $gates $gate]] - $lead}]
      if {$change > 1.0} {
        dict set steps $gate $change
      }
    }
    set before [dict create]
    puts [format "leaves: gate round %d, %d delay buffers" $round $added]
  }
  puts [format "leaves: %d of %d clock gates of %s moved later by %d delay buffers against the target %.1f ps" \
    [dict size $moved] [dict size $gates] $clock $buffers $target]
}
