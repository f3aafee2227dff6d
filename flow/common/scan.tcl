# Scan insertion by database edits

# scan twin of a flop
proc scan_twin {master} {
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# flops to scan twins
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }

    # The database swaps only masters with equal pins, so the twin is a new instance.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
  }
  puts "scan: $swapped flops swapped to their scan twins"
  return $swapped
}

# port net, made if missing
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# scan enable onto SE pins
proc connect_scan_enable {port} {
  set enable [port_net $port]
  set connected 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match ICG* $master]} {
      continue
    }
    set pin [$inst findITerm SE]
    if {[$pin getNet] eq $enable} {
      continue
    }
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $enable
    incr connected
  }
  puts "scan: $connected scan enables joined to $port"
}

# idle tie cells removed
proc remove_idle_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net "NULL"
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set net [$term getNet]
      }
    }
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  puts "scan: $removed idle tie cells removed"
}

# QN output net
# ASAP7's scan flops have only QN, so every chain inverts at each stage.
proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# serpentine chain order
# The lane count is even and the first lane runs west, so a chain starts and ends at the east end.
# Flops of one clock net stay together, since a link between gated and free branches is a hold risk.
proc chain_order {flops lane} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend placed [list $x $y $flop]
  }
  set placed [lsort -integer -index 1 $placed]
  set bottom [lindex $placed 0 1]
  set top [lindex $placed end 1]
  set lanes [expr {max(2, 2 * round(($top - $bottom) / ($lane * $dbu) / 2.0))}]
  set lane_height [expr {max(1.0, ($top - $bottom + 1) / double($lanes))}]

  set by_lane [dict create]
  foreach entry $placed {
    set index [expr {min($lanes - 1, int(([lindex $entry 1] - $bottom) / $lane_height))}]
    dict lappend by_lane $index $entry
  }

  set by_clock [dict create]
  for {set index 0} {$index < $lanes} {incr index} {
    if {![dict exists $by_lane $index]} {
      continue
    }
    set direction [expr {$index % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer -index 0 $direction [dict get $by_lane $index]] {
      set flop [lindex $entry 2]
      set clock [[[$flop findITerm CLK] getNet] getName]
      dict lappend by_clock $clock $flop
    }
  }

  set order {}
  dict for {clock members} $by_clock {
    lappend order {*}$members
  }
  return $order
}

# idle driver removed
proc remove_idle_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
  }
  # Only ties and buffers go. Any other driver of an idle net stays and is named in the log.
  set drivers {}
  foreach term [$net getITerms] {
    set master [[[$term getInst] getMaster] getName]
    if {![regexp {^(TIE|BUF|HB)} $master]} {
      puts "scan: idle net [$net getName] keeps its driver [[$term getInst] getName] ($master)"
      return
    }
    lappend drivers [$term getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    puts "scan: idle driver [$inst getName] ([[$inst getMaster] getName]) removed"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_idle_driver $input
    }
  }
}

# chains stitched by location
proc stitch_chains {count lane} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $y $x $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]

  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $flops $first $last] {
      lappend members [lindex $entry 2]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop [chain_order $members $lane] {
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [output_net $flop]
    }

    # The port's old net and its tie go, since a written netlist would show them as a second driver
    # of scan_out.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old_net ne "NULL"} {
      remove_idle_driver $old_net
    }
    puts "scan: chain $chain has [llength $members] flops"
  }
}
