# Scan insertion of wce_top

source flow/top/setup.tcl
source flow/common/scan.tcl

open_top_stage pdn
set block [ord::get_db_block]

# first synchroniser stages of a port
proc synchroniser_first_stages {port} {
  set block [ord::get_db_block]
  set stages {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match DFF* $master] && [[$term getMTerm] getName] eq "D"} {
        lappend stages $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $stages
}

# plain twin of a scan flop
proc plain_twin {master} {
  if {[regexp {^SDFHx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    return DFFHQNx${drive}_ASAP7_75t_$vt
  }
  error "scan: $master is no scan flop"
}

# scan flop back to plain
proc restore_plain_flop {name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set master [plain_twin [[$inst getMaster] getName]]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster $master] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  $flop setOrient $orientation
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
}

# clock port of a flop
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set step 0} {$step < 20} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set driver [$term getInst]
      foreach input {CLK A} {
        set pin [$driver findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
          break
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "scan: no clock port reaches [$flop getName]"
}

# box centre
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# last chain tail of each slice
proc slice_chain_tails {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm "scan_out\[3\]"]
    set port [lindex [[$pin getNet] getBTerms] 0]
    if {$port eq "" || ![regexp {^scan_out\[(\d+)\]$} [$port getName] -> chain]} {
      error "scan: [$inst getName] scan_out\[3\] is not on a scan_out port"
    }
    dict set pins $chain $pin
  }
  if {[dict size $pins] != 8} {
    error "scan: found [dict size $pins] slice chain tails, not 8"
  }
  return $pins
}

# flops grouped by nearest pin
proc assign_groups {flops pins} {
  set share [expr {int(ceil(double([llength $flops]) / [dict size $pins]))}]
  set heads {}
  dict for {chain pin} $pins {
    dict set heads $chain [centre [$pin getBBox]]
  }
  set pairs {}
  foreach flop $flops {
    lassign [centre [$flop getBBox]] x y
    dict for {chain head} $heads {
      lassign $head pin_x pin_y
      lappend pairs [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $chain $flop]
    }
  }
  set groups {}
  set count {}
  set taken {}
  dict for {chain pin} $pins {
    dict set groups $chain {}
    dict set count $chain 0
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance chain flop
    if {[dict exists $taken $flop] || [dict get $count $chain] >= $share} {
      continue
    }
    dict set taken $flop 1
    dict lappend groups $chain $flop
    dict incr count $chain
  }
  return $groups
}

# chain linked to scan_out
proc link_chain {chain flops tail} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]

  set previous [odb::dbNet_create $block "[[$tail getInst] getName]_scan_tail"]
  $tail disconnect
  $tail connect $previous
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $flop]
  }
  $port disconnect
  $port connect $previous
  remove_idle_driver $port_net
}

# chain end check
# A chain must not end on a synchroniser's first stage, whose output feeds its second stage alone.
proc check_chain_end {flops first_stages} {
  if {[llength $flops] > 0 && [[lindex $flops end] getName] in $first_stages} {
    error "scan: a chain ends on the synchroniser first stage [[lindex $flops end] getName]"
  }
}

# unfenced cells into the fence
# A swapped flop is a new instance and would otherwise leave the fence.
proc join_fence {group} {
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *WELLTAP [$master getType]] || [string match ENDCAP* [$master getType]]} {
      continue
    }
    # program stages stay outside the fence
    if {[$inst getGroup] eq "NULL" && ![string match u_pstage* [$inst getName]]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "scan: $joined cells joined the fence [$group getName]"
}

# swap and scan enable
# The synchronisers' first stages stay plain flops, since a scan input there would be a second
# signal into a synchroniser.
set first_stages {}
foreach flop [synchroniser_first_stages rst_n] {
  lappend first_stages [$flop getName]
}
puts "scan: synchroniser first stages kept plain: [join $first_stages {, }]"
swap_scan_flops
foreach name $first_stages {
  restore_plain_flop $name
}
connect_scan_enable scan_en
remove_idle_ties
join_fence [$block findGroup top_logic]

# quick placement for the chains
global_placement -skip_io -density 0.6

# chains
# Each chain runs from its slice's last chain through the top's flops nearest that tail to its
# scan_out port. The core_clk flops come first, since they share the slice's clock, so each chain
# crosses between the trees once. Lanes of 3 um keep each link a few um long.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set tails [slice_chain_tails]
set groups [assign_groups $flops $tails]

set report [open $build/reports/scan_chains.rpt w]
puts $report "chain  top_flops  core_clk  axil_clk  tail_pin"
dict for {chain members} $groups {
  set by_root {clk {} axil_clk {}}
  foreach flop $members {
    set root [clock_root $flop]
    if {![dict exists $by_root $root]} {
      error "scan: [$flop getName] is clocked from $root, neither clk nor axil_clk"
    }
    dict lappend by_root $root $flop
  }
  set order {}
  foreach root {clk axil_clk} {
    set domain [dict get $by_root $root]
    if {[llength $domain] > 0} {
      lappend order {*}[chain_order $domain 3.0]
    }
  }
  check_chain_end $order $first_stages
  set tail [dict get $tails $chain]
  link_chain $chain $order $tail
  set line [format "%5d  %9d  %8d  %8d  %s/scan_out\[3\]" $chain [llength $order] \
    [llength [dict get $by_root clk]] [llength [dict get $by_root axil_clk]] [[$tail getInst] getName]]
  puts $report $line
  puts "scan: chain $line"
}
close $report
remove_idle_ties

save_stage $build scan
record_stage $build scan -
save_picture $build/scan.png
