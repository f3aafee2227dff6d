# Scan insertion at the top: flops to their scan twins, scan_en onto every scan flop and clock
# gate, a first global placement in the fence, and the top's flops stitched into the eight chains
# behind the slices: scan_in[k] -> u_slice<k> chains 0 to 3 as the RTL wires them -> the top's
# flops of group k -> scan_out[k]. The slices' scan inputs keep their synthesised drivers, and
# only the scan_out ports change theirs.

source flow/top/setup.tcl
source flow/common/scan.tcl

open_top_stage pdn
set block [ord::get_db_block]

# synchroniser_first_stages PORT: flops whose data input PORT drives, through buffers or not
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

# plain_twin MASTER: the plain flop with the scan flop MASTER's drive and threshold
proc plain_twin {master} {
  if {[regexp {^SDFHx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    return DFFHQNx${drive}_ASAP7_75t_$vt
  }
  error "scan: $master is no scan flop"
}

# restore_plain_flop NAME: the scan flop NAME back to its plain twin, with name, place and nets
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

# clock_root FLOP: the clock port that reaches FLOP's clock pin through clock gates and buffers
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

# centre BOX: the box's centre, in database units
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# slice_chain_tails: the scan_out[3] pin of each slice, the end of its last chain, by the number
# of the scan_out port that it drives after synthesis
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

# assign_groups FLOPS PINS: FLOPS split into as many equal groups as PINS, nearest pin first.
# Pairs go by distance, shortest first, and a group takes no more than its share.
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

# link_chain CHAIN FLOPS TAIL: the slice pin TAIL through FLOPS in order to scan_out[CHAIN]. The
# tail pin gets a net of its own into the first flop, and the port moves onto the last flop's output.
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

# check_chain_end FLOPS FIRST_STAGES: a chain must not end on a synchroniser's first stage, whose
# output feeds its second stage alone. The first stages stay plain flops, so none should be here.
proc check_chain_end {flops first_stages} {
  if {[llength $flops] > 0 && [[lindex $flops end] getName] in $first_stages} {
    error "scan: a chain ends on the synchroniser first stage [[lindex $flops end] getName]"
  }
}

# join_fence GROUP: every standard cell that belongs to no group into GROUP. A swapped flop is a
# new instance, and without this it would leave the top-logic fence.
proc join_fence {group} {
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *WELLTAP [$master getType]] || [string match ENDCAP* [$master getType]]} {
      continue
    }
    # The program stages' cells stand in their row channels, outside the fence (flow/top/stages.tcl).
    if {[$inst getGroup] eq "NULL" && ![string match u_pstage* [$inst getName]]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "scan: $joined cells joined the fence [$group getName]"
}

# swap and scan enable
# The synchronisers' first stages stay plain flops: a scan input there would be a second signal
# into a synchroniser, and its output must feed the second stage alone.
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

# A quick placement without timing gives the locations that the chains follow.
global_placement -skip_io -density 0.6

# chains
# Each chain takes the flops nearest its slice's chain tail. Within a chain, the core_clk flops
# come first, since they share their clock with the slice, then the axil_clk flops: one crossing
# between the trees per chain. Lanes of 3 um keep each link a few um long.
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
