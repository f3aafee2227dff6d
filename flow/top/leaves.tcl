# Leaf balancing of the top's core_clk tree. The tree builder balances gated against free branches
# coarsely, which spread the registers' arrivals far past the port skew limit. Each leaf net whose
# registers come early gets a delay buffer between its driver and its registers, one buffer a
# round, each round measured, until its mean arrival lies within half a step of the target.

# estimate_fresh: placement parasitics, and every delay and arrival computed anew. After buffers
# go in on the clock tree, incremental timing keeps stale arrivals on part of it, and the
# balancing then aims at wrong figures.
proc estimate_fresh {} {
  estimate_parasitics -placement
  sta::delays_invalid
}

# leaf_nets CLOCK: {net_name {pin ...}} of every clock net that drives register clock pins of CLOCK,
# the pins as the timer's objects; clock gates are not registers here, since their own leaves follow
# them. The database escapes brackets and slashes inside flat names (gen_gbx\[0\].u_gbx\/_0771_)
# and the timer does not, so names are compared without the escapes.
proc leaf_nets {clock} {
  set registers [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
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

# leaf_arrival PINS: the mean latest arrival at PINS (the timer's pin objects), in ps (the kit's time unit)
proc leaf_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# arrival_quantile LEAVES FRACTION: the arrival below which FRACTION of the leaves' registers lie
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

# delay_leaf NET PINS NAME: one buffer of the leaf cell beside NET's driver, between it and PINS (pin objects)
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

# balance_leaves CLOCK FRACTION STEP ROUNDS: delay buffers on every leaf whose registers' mean
# arrival lies more than half a step before the FRACTION quantile of all registers' arrivals.
# STEP is the first guess of one buffer's delay; each leaf's step is then its last buffer's measure.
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

# report_leaf_spread CLOCK TAG: the 0, 5, 50, 95 and 100% quantiles of the registers' arrivals
proc report_leaf_spread {clock tag} {
  set leaves [leaf_nets $clock]
  set figures {}
  foreach fraction {0.0 0.05 0.5 0.95 1.0} {
    lappend figures [format %.1f [arrival_quantile $leaves $fraction]]
  }
  puts "leaves: $tag: $clock register arrivals at 0/5/50/95/100%: [join $figures { / }] ps"
}

# gate_leaves: {gate {net {pin ...}}} of every clock gate, the gate as its database instance: the
# leaf nets behind it, through clock buffers and inverters but not through a further gate, each
# with its registers' clock pins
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

# gate_lead LEAVES: the earliest mean arrival among a gate's leaf nets, in ps
proc gate_lead {leaves} {
  set earliest 1e9
  dict for {net pins} $leaves {
    set earliest [expr {min($earliest, [leaf_arrival $pins])}]
  }
  return $earliest
}

# mark_gate_delay GATE: both nets of the delay buffer that now drives GATE's clock pin marked as
# clock nets. The buffer is found from the pin: the timer names it inside the gate's module, which
# the flat database does not know by that name.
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

# balance_gates CLOCK FRACTION STEP ROUNDS: delay buffers ahead of each clock gate whose every
# leaf comes more than half a step before the FRACTION quantile of the registers' arrivals. The
# gate's clock then comes as late as its leaves allow: a delay behind the gate (balance_leaves)
# leaves the gate's own clock early, and each enable check at the gate loses that delay, since
# the enables start from registers or from ports budgeted at the registers' mean arrival.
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
