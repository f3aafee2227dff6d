# Placement of wce_top

source flow/top/setup.tcl
open_top_stage scan
set block [ord::get_db_block]

# port buffers held at their pins
# Repair then sees the long wires behind the buffers and none on the port nets.
buffer_ports -inputs -outputs
set pinned {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$pin xMin] [$pin yMin]
  $inst setPlacementStatus FIRM
  lappend pinned $inst
}

# global placement
# Low target, since tree, repair and hold buffers crowd the fence's south-west corner, where the
# slices' buses enter, well past what placement sees.
global_placement -timing_driven -routability_driven -skip_io -density 0.45 -bin_grid_count 256
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# groups removed
# Legalisation keeps every cell outside a group out of its region, repair's repeaters too, so the
# groups go once global placement has placed their cells.
set fence {}
foreach group [$block getGroups] {
  if {[$group getName] eq "top_logic"} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set fence [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
}
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# program stages into their row channels
# They keep clear of the slices' two-row cell halo and one more row.
source flow/top/stages.tcl
place_program_stages 3

# driver of a pin's net
proc driver_of {term} {
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "place: [[$term getNet] getName] has no driver"
}

# reset register and its inverter
proc reset_cells {slice} {
  set cells {}
  set inst [driver_of [$slice findITerm rst_n]]
  while {![[$inst getMaster] isSequential]} {
    lappend cells $inst
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1 || [llength $cells] > 2} {
      error "place: the reset pin of [$slice getName] is not driven by a register through a buffer or inverter"
    }
    set inst [driver_of [lindex $inputs 0]]
  }
  lappend cells $inst
  return $cells
}

# reset registers beside the slices
# The slice's reset budget leaves no time for a top route, so the long route from the synchroniser
# lies ahead of the register, which has the whole cycle for it.
proc place_reset_registers {} {
  set block [ord::get_db_block]
  set gap [expr {[$block getDbUnitsPerMicron] * 3 / 2}]
  foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock]} {
      continue
    }
    set pin_box [[$slice findITerm rst_n] getBBox]
    set slice_box [$slice getBBox]
    foreach cell [reset_cells $slice] {
      if {[$pin_box xMin] - [$slice_box xMin] > [$slice_box xMax] - [$pin_box xMax]} {
        set x [expr {[$slice_box xMax] + $gap}]
      } else {
        set x [expr {[$slice_box xMin] - $gap - [[$cell getMaster] getWidth]}]
      }
      $cell setLocation $x [$pin_box yMin]
      puts "place: [$cell getName] beside the reset pin of [$slice getName]"
    }
  }
}
place_reset_registers

# cells that form a register's data input, the register first
proc input_cone {register} {
  set cells [list $register]
  set driver [driver_of [$register findITerm D]]
  if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    return $cells
  }
  lappend cells $driver
  foreach term [$driver getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL" || [llength [[$term getNet] getBTerms]] > 0} {
      continue
    }
    set inst [driver_of $term]
    if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
      lappend cells $inst
    }
  }
  return $cells
}

# taken registers beside the program pins
# Slices 0 to 5 get their two taken pulses from registers of the port's handshake. They stand below
# the slice's program pins, which the slice's own stream and prog_ready pass anyway, and not in the
# top-logic fence, from where both routes would cross the die.
proc place_taken_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo [expr {3.0 * $row_height / $dbu}]
  set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock]} {
      continue
    }
    set cells {}
    foreach pin {prog_read_taken prog_program_taken} {
      set register [driver_of [$slice findITerm $pin]]
      set output_cells {}
      while {[regexp {^(INV|BUF)} [[$register getMaster] getName]]} {
        lappend output_cells $register
        set register [driver_of [$register findITerm A]]
      }
      if {![string match "port_*_taken*" [$register getName]]} {
        continue
      }
      lappend cells {*}[input_cone $register] {*}$output_cells
    }
    if {$cells eq {}} {
      continue
    }
    set slice_box [$slice getBBox]
    set pin_box [[$slice findITerm prog_valid] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set top [expr {[$slice_box yMin] / double($dbu) - $halo}]
    set bottom $core_bottom
    foreach other [$block getInsts] {
      if {![[$other getMaster] isBlock] || $other eq $slice} {
        continue
      }
      set box [$other getBBox]
      if {[$box xMax] > [$slice_box xMin] && [$box xMin] < [$slice_box xMax] && [$box yMax] <= [$slice_box yMin]} {
        set bottom [expr {max($bottom, [$box yMax] / double($dbu) + $halo)}]
      }
    }
    move_cells $cells [list [expr {$x - 4.0}] $bottom [expr {$x + 4.0}] $top] 0.0
    puts [format "place: %d taken-register cells of %s below its program pins at x %.2f um" [llength $cells] [$slice getName] $x]
  }
}

# port registers at the heads of their routes
source flow/top/repeaters.tcl
place_taken_registers

# write bus copy for slices 2 and 5
set far_slices {u_slice2 u_slice5}
set head [channel_head $far_slices]
set copy_cells {}
foreach name $far_slices {
  foreach term [[$block findInst $name] getITerms] {
    if {[regexp {^in_(data|hdr|valid)} [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
      foreach cell [register_cells $term] {
        if {$cell ni $copy_cells} {
          lappend copy_cells $cell
        }
      }
    }
  }
}
move_cells $copy_cells $head 1.0

# host read registers at the fence's west edge
# At the ports themselves, the upper data word's path from the slices, which has little slack, would
# take the whole route instead.
set host_ports {}
foreach bterm [$block getBTerms] {
  if {[string match host_rd_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    lappend host_ports $bterm
  }
}
set port_low 1e9
set port_high -1e9
foreach bterm [concat $host_ports [$block findBTerm host_rd_ready]] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_low [expr {min($port_low, [um_of [$box yMin]])}]
  set port_high [expr {max($port_high, [um_of [$box yMax]])}]
}
set host_middle [expr {($port_low + $port_high) / 2}]
lassign $fence fence_left fence_bottom fence_right fence_top
set host_area [list $fence_left [expr {max($fence_bottom, $host_middle - 11.0)}] [expr {$fence_left + 14.0}] \
  [expr {min($fence_top, $host_middle + 11.0)}]]
set host_cells {}
foreach bterm $host_ports {
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  foreach cell [register_cells [$buffer findITerm A]] {
    if {$cell ni $host_cells} {
      lappend host_cells $cell
    }
  }
}
move_cells $host_cells $host_area 1.0

# ties of held port buffers
proc port_ties {pinned} {
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        foreach load [[$term getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [$load getInst]
          }
        }
      }
    }
    set at_ports [expr {[llength $loads] > 0}]
    foreach load $loads {
      if {$load ni $pinned} {
        set at_ports 0
      }
    }
    if {$at_ports} {
      dict set ties $inst $loads
    }
  }
  return $ties
}

# A tie that holds only ports stands among their buffers, since repair leaves constant nets alone
# and its wire from the fence would reach the edge far over the slew limit.
dict for {tie loads} [port_ties $pinned] {
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $tie setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  puts "place: [$tie getName] moved beside the [llength $loads] port buffers that it drives"
}
detailed_placement

# planned repeaters on the long wires of the moved registers
set planned {}
set head_x [lindex [middle $head] 0]
set head_y [lindex [middle $head] 1]
foreach term [[$block findInst u_slice2] getITerms] {
  if {![regexp {^in_(data|hdr|valid)} [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} {
    continue
  }
  set driver [term_driver $term]
  set near {}
  foreach other [[$term getNet] getITerms] {
    if {$other ne $term && [$other isInputSignal]} {
      lappend near $other
    }
  }
  set box [$term getBBox]
  lappend planned {*}[plan_chain $driver [list $term] [list [list $head_x $head_y] [list $head_x [um_of [$box yMin]]]] \
    $near]
}
foreach cell $copy_cells {
  set master [[$cell getMaster] getName]
  set pin [expr {[string match ICG* $master] ? "ENA" : "D"}]
  if {![[$cell getMaster] isSequential]} {
    continue
  }
  set term [$cell findITerm $pin]
  set driver [term_driver $term]
  lassign [[$driver getInst] getLocation] x y
  lappend planned {*}[plan_chain $driver [list $term] [list [list [um_of $x] $head_y] [list $head_x $head_y]]]
}
set row_low [expr {$host_middle - 5.0}]
set row_high [expr {$host_middle + 5.0}]
foreach bterm [concat $host_ports [$block findBTerm host_rd_ready]] {
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set pin_y [um_of [lindex [$buffer getLocation] 1]]
  set lane [expr {min($row_high, max($row_low, $pin_y))}]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set term [$buffer findITerm A]
    set driver [term_driver $term]
    lappend planned {*}[plan_chain $driver [list $term] [list [list $fence_left $lane]]]
  } else {
    set driver [$buffer findITerm Y]
    set loads {}
    foreach other [[$driver getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads $other
      }
    }
    lappend planned {*}[plan_chain $driver $loads [list [list $fence_left $lane]]]
  }
}

# loads of a port buffer
proc port_loads {driver} {
  set loads {}
  foreach other [[$driver getNet] getITerms] {
    if {[$other isInputSignal]} {
      lappend loads $other
    }
  }
  return $loads
}

# slice outlines in um
proc slice_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set boxes [$inst getName] [list [um_of [$box xMin]] [um_of [$box yMin]] [um_of [$box xMax]] [um_of [$box yMax]]]
    }
  }
  return $boxes
}

# column a row channel around a y
proc row_channel {y} {
  set low 0.0
  set high 1e9
  dict for {name box} [slice_boxes] {
    lassign $box left bottom right top
    if {$left > 1.0} {
      continue
    }
    if {$top <= $y} {
      set low [expr {max($low, $top)}]
    }
    if {$bottom >= $y} {
      set high [expr {min($high, $bottom)}]
    }
  }
  return [list $low $high]
}

# host request inputs
# Planned along their row channel to the fence's west edge at the short spacing, since repair spaces
# its buffers too closely for the port budget.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^host_(wr_valid|rreq_)} [$bterm getName]]} {
    continue
  }
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set pin_y [um_of [lindex [$buffer getLocation] 1]]
  lassign [row_channel $pin_y] channel_low channel_high
  set lane [expr {min($channel_high - 1.0, max($channel_low + 1.0, $pin_y))}]
  set driver [$buffer findITerm Y]
  lappend planned {*}[plan_chain $driver [port_loads $driver] [list [list $fence_left $lane]] {} $::plan_short_spacing]
}

# scan inputs
# Each crosses the die from the north-west corner, so the plan follows the channels: east along the
# top one, down channel a-b, and for column c along the row channel above the slice and down b-c.
set boxes [slice_boxes]
lassign [dict get $boxes u_slice0] a_left a_bottom a_right a_top
lassign [dict get $boxes u_slice1] b_left b_bottom b_right b_top
lassign [dict get $boxes u_slice2] c_left c_bottom c_right c_top
set channel_ab [expr {($a_right + $b_left) / 2}]
set channel_bc [expr {($b_right + $c_left) / 2}]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  if {[[$buffer getMaster] isBlock]} {
    continue
  }
  set driver [$buffer findITerm Y]
  set loads [port_loads $driver]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set slice [[lindex $loads 0] getInst]
  lassign [dict get $boxes [$slice getName]] left bottom right top
  set pin_y [um_of [[[lindex $loads 0] getBBox] yMin]]
  set port_y [um_of [lindex [$buffer getLocation] 1]]
  set corners [list [list $channel_ab $port_y]]
  if {$left > $channel_bc} {
    set row_y [expr {($top + [lindex [row_channel [expr {$top + 1.0}]] 1]) / 2}]
    lappend corners [list $channel_ab $row_y] [list $channel_bc $row_y] [list $channel_bc $pin_y]
  } else {
    lappend corners [list $channel_ab $pin_y]
  }
  lappend planned {*}[plan_chain $driver $loads $corners]
}
puts "place: [llength $planned] planned repeaters"
detailed_placement
estimate_parasitics -placement

# slew repair rounds
# Repair puts repeaters over the slices too, and clear_slices moves them into the channels, which
# can stretch a wire again, so a second round repairs what the moves broke. Further rounds only
# stack repeaters. The piles that the moves leave in a channel go (collapse_chains), and the next
# repair sizes the repeater kept for the crossing.
set chain_radius 15.0
foreach round {1 2} {
  repair_design -slew_margin 10 -cap_margin 10
  clear_slices
  collapse_chains $chain_radius
  detailed_placement
  estimate_parasitics -placement
}

# setup only, hold after the tree
# The first pass may remove repeaters on critical nets, and the slew repair after it puts back those
# that the limit needs.
repair_timing -setup -repair_tns 100
clear_slices
collapse_chains $chain_radius
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
clear_slices
detailed_placement
estimate_parasitics -placement

# second setup pass, repeaters kept
repair_timing -setup -repair_tns 100 -skip_buffer_removal
clear_slices
collapse_chains $chain_radius
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
clear_slices
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage $build place

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
report_tns -digits 1
report_worst_slack -max -digits 1

record_stage $build place -
save_picture $build/place.png
