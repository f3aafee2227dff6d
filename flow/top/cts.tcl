# Clock trees of wce_top

source flow/top/setup.tcl
source flow/common/clock.tcl
source flow/top/leaves.tcl
source flow/top/clock_wires.tcl
source flow/common/eco.tcl
open_top_stage place

# planned repeaters released
# Kept repeaters stop repair_timing (ODB-0372, rebuffering a kept net) and repair_design (RSZ-3006,
# a buffer ahead of a kept pin). Buffer removal stays off from here on.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match plan* [lindex [split [$inst getName] /] end]]} {
    $inst setDoNotTouch 0
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        [$term getNet] setDoNotTouch 0
      }
    }
  }
}

# channel a-b's mouth kept clear
# Channel a-b's buses turn east into the top logic at the north-west corner of the upper slice in
# column b. Repeaters in the rows at that corner take the tracks that the turning wires need, and
# the detailed route left shorts against the slice's obstruction there. A hard blockage keeps cells
# off the first 2.7 um of rows above the slice's halo, from 1.8 um west to 4.5 um east of the
# corner; legalisation moves those already there. It stops short of taps and end caps, which
# check_placement would count inside it.
proc block_channel_mouth {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slices {}
  set west_edge 1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices $inst
      set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
    }
  }
  # column b: the westmost slice edge east of column a
  set column_b 1e12
  foreach inst $slices {
    set x [[$inst getBBox] xMin]
    if {$x > $west_edge} {
      set column_b [expr {min($column_b, $x)}]
    }
  }
  set upper ""
  foreach inst $slices {
    set box [$inst getBBox]
    if {[$box xMin] == $column_b && ($upper eq "" || [$box yMax] > [[$upper getBBox] yMax])} {
      set upper $inst
    }
  }
  set box [$upper getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # first row above the slice's two-row halo
  set bottom [$block getDieArea]
  set bottom [$bottom yMax]
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= [$box yMax] + 2 * $row_height && $y < $bottom} {
      set bottom $y
    }
  }
  set left [expr {[$box xMin] - 18 * $dbu / 10}]
  set right [expr {[$box xMin] + 9 * $dbu / 2}]
  set top [expr {$bottom + 10 * $row_height}]
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      set left [expr {max($left, [$cell xMax])}]
    }
  }
  odb::dbBlockage_create $block $left $bottom $right $top
  puts [format "cts: cells kept off %.3f-%.3f x %.3f-%.3f um at the north-west corner of %s" \
    [expr {$left / double($dbu)}] [expr {$right / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$top / double($dbu)}] [$upper getName]]
}
block_channel_mouth

# root cells west of the port
proc hold_root_at_port {port} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port]
  set box [$term getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {[$box xMin] - 3 * $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach load [[$term getNet] getITerms] {
    set inst [$load getInst]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
    puts "cts: [$inst getName] moved beside $port"
  }
}

# slice clock pins
proc slice_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# mean clock arrival
proc clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# clock nets of an inserted buffer
# insert_buffer adds a number to the name asked for, so its returned name is used.
proc mark_clock_buffer {name} {
  foreach term [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] eq "SIGNAL"} {
      [$term getNet] setSigType CLOCK
    }
  }
}

# delay chain at a clock port
proc delay_chain {port count name side} {
  set block [ord::get_db_block]
  for {set step 0} {$step < $count} {incr step} {
    set loads {}
    foreach term [[[$block findBTerm $port] getNet] getITerms] {
      set on_slice_side [expr {[[$term getInst] getName] eq "slice_clkroot"}]
      set wanted [expr {$side eq "all" || $on_slice_side == ($side eq "slices")}]
      if {[$term isInputSignal] && $wanted} {
        lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
      }
    }
    set box [[$block findBTerm $port] getBBox]
    set x [expr {[$box xMin] / 1000.0 - 4.0}]
    set y [expr {[$box yMin] / 1000.0}]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $loads] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    mark_clock_buffer [get_full_name $buffer]
  }
}

# delay buffer at a slice clock pin
proc delay_slice_pin {pin} {
  set slice [lindex [split $pin /] 0]
  set box [[[[ord::get_db_block] findInst $slice] findITerm clk] getBBox]
  set x [expr {[$box xMin] / 1000.0}]
  set y [expr {[$box yMin] / 1000.0}]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name ${slice}_clkdelay -net_name ${slice}_clkdelay_net]
  mark_clock_buffer [get_full_name $buffer]
}

# slice pins equalized
# The target stays the first latest arrival, since chasing whichever pin led after a round makes
# every pin overshoot in turn. Each pin's step is its last buffer's measured delay.
proc equalize_slices {pins step} {
  set counts {}
  set steps {}
  set arrivals {}
  foreach pin $pins {
    dict set counts $pin 0
    dict set steps $pin $step
    dict set arrivals $pin [clock_arrival [list $pin]]
  }
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  for {set round 0} {$round < 30} {incr round} {
    set grown 0
    foreach pin $pins {
      if {$target - [dict get $arrivals $pin] > [dict get $steps $pin] / 2} {
        delay_slice_pin $pin
        dict incr counts $pin
        incr grown
      }
    }
    if {$grown == 0} {
      break
    }
    estimate_fresh
    foreach pin $pins {
      set arrival [clock_arrival [list $pin]]
      set change [expr {$arrival - [dict get $arrivals $pin]}]
      if {$change > 1.0} {
        dict set steps $pin $change
      }
      dict set arrivals $pin $arrival
    }
  }
  foreach pin $pins {
    puts [format "cts: %s clock pin %d delay buffers, %+.1f ps from the target %.1f ps" \
      [lindex [split $pin /] 0] [dict get $counts $pin] [expr {[dict get $arrivals $pin] - $target}] $target]
  }
}

# driver of a pin's net
proc driver_of {term} {
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "cts: [[$term getNet] getName] has no driver"
}

# reset register of a slice
proc slice_reset_register {slice} {
  set inst [driver_of [$slice findITerm rst_n]]
  for {set step 0} {$step < 8 && ![[$inst getMaster] isSequential]} {incr step} {
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      error "cts: the reset pin of [$slice getName] is not driven by a register through buffers or inverters"
    }
    set inst [driver_of [lindex $inputs 0]]
  }
  if {![[$inst getMaster] isSequential]} {
    error "cts: no register within 8 cells of the reset pin of [$slice getName]"
  }
  return $inst
}

# reset registers off the builder's sinks
# A slice's reset register stands beside its reset pin, far from the top logic, and comes far too
# late on the top's tree. It hangs on the slice's own clock net behind a delay chain instead.
set reset_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set register [slice_reset_register $inst]
    dict set reset_registers [$inst getName] $register
    [$register findITerm CLK] disconnect
    puts "cts: [$register getName] resets [$inst getName]; its clock waits for the slice tree"
  }
}

# port registers beside the slices
# A port register that feeds one slice and stands within 15 um below that slice's bottom edge, at
# its program pins, would be the top tree's farthest sink: the builder's branch to it came some
# 250 ps after the mean, against sign-off's port skew limit of 5% of the period. It hangs on that
# slice's clock net behind a measured chain instead, as the reset registers do.
proc slice_fed_by {inst} {
  set slices {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      set other [$load getInst]
      if {![$load isInputSignal] || $other eq $inst} {
        continue
      }
      if {[[$other getMaster] isBlock]} {
        if {$other ni $slices} {
          lappend slices $other
        }
      } elseif {[regexp {^(INV|BUF)} [[$other getMaster] getName]]} {
        foreach slice [slice_fed_by $other] {
          if {$slice ni $slices} {
            lappend slices $slice
          }
        }
      } else {
        return {}
      }
    }
  }
  return $slices
}

set slice_port_registers {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach pin [port_register_clocks] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set slices [slice_fed_by $inst]
  if {[llength $slices] != 1} {
    continue
  }
  set slice [lindex $slices 0]
  set box [$slice getBBox]
  lassign [$inst getLocation] x y
  if {$x >= [$box xMin] && $x <= [$box xMax] && $y < [$box yMin] && $y > [$box yMin] - 15 * $dbu} {
    dict lappend slice_port_registers [$slice getName] $inst
    [$inst findITerm CLK] disconnect
    puts "cts: [$inst getName] feeds [$slice getName] at its program pins; its clock waits for the slice tree"
  }
}

# slice pins off the builder's net
# On one tree with the clock gates, the tree spans the die to reach the slices, and the gates and
# their flops come out late against the ungated flops. The slices get a tree of their own.
set slice_pins [slice_clock_pins]
foreach pin $slice_pins {
  $pin disconnect
}

# top logic tree
# Clock gates are clustered as macros, at most 8 within 40 um.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 40

# slice tree
set block [ord::get_db_block]
set slice_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] slice_clkroot]
set slice_net [odb::dbNet_create $block slice_clk]
$slice_net setSigType CLOCK
[$slice_root findITerm A] connect [[$block findBTerm clk] getNet]
[$slice_root findITerm Y] connect $slice_net
foreach pin $slice_pins {
  $pin connect $slice_net
}
hold_root_at_port clk
clear_slices
detailed_placement

# Port budgets count from the mean register arrival, so the SDC is read again with the trees.
set ::clock_tree_built 1
read_sdc $sdc
estimate_fresh

# clock slew
# Drivers are sized to 40 ps, which leaves 5 ps of the 45 ps limit for routing.
hold_root_at_port clk
hold_root_at_port axil_clk
detailed_placement
repair_clock_nets -max_wire_length 60
clear_slices
detailed_placement
estimate_fresh
size_clock_drivers 40
estimate_fresh

# register balancing
# Gates go first, whose every leaf is early, then the leaves. Three quarters of the registers hang
# on the free branches, which come well before the gated gearbox and write-bus branches, so the
# target is the 95% quantile. The step is one BUFx4, some 27 ps at SS.
set leaf_delay_cell BUFx4_ASAP7_75t_L
report_leaf_spread core_clk "after the builder"
balance_gates core_clk 0.95 27.0 12
balance_leaves core_clk 0.95 27.0 8
clear_slices
detailed_placement
estimate_fresh

# middle of the slice insertion delay
proc slice_insertion {corner} {
  global abstract
  set channel [open $abstract/wce_slice_$corner.lib]
  set text [read $channel]
  close $channel
  set delays {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> delay]} {
      error "cts: no ${kind}_clock_tree_path arc in the slice's $corner Liberty"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

# top flops against slice flops
# A slice's port arcs carry its insertion delay, so the slice pins must lead the top's flops by that
# delay for paths both ways to see the skew of one flat tree. A chain of BUFx4 at the pin delays the
# earlier side.
set slice_pin_names {}
foreach pin $slice_pins {
  lappend slice_pin_names "[[$pin getInst] getName]/clk"
}
set flop_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set name [get_full_name $pin]
  if {$name ni $slice_pin_names} {
    lappend flop_pins $name
  }
}
set step_delay 18.0

# Every slice clock pin gets a driver of its own, since the long-wire repeaters alone drive the pins
# over the 45 ps clock slew limit.
foreach pin $slice_pin_names {
  delay_slice_pin $pin
}
estimate_fresh
equalize_slices $slice_pin_names $step_delay
clear_slices
detailed_placement
estimate_fresh
set insertion [slice_insertion SS]

# gap from top flops to slice flops
proc slice_flop_gap {} {
  global slice_pin_names flop_pins insertion
  return [expr {[clock_arrival $slice_pin_names] + $insertion - [clock_arrival $flop_pins]}]
}

# The chain grows one measured buffer at a time, since a count from an assumed step overshoots.
set gap [slice_flop_gap]
set side [expr {$gap > 0 ? "top" : "slices"}]
puts [format "cts: slice insertion %.1f ps; slices' flops %.1f ps after the top's; the chain goes on the %s side" \
  $insertion $gap $side]
set step $step_delay
set count 0
while {abs($gap) > $step / 2 && $count < 60} {
  delay_chain clk 1 clkdelay $side
  estimate_fresh
  set next [slice_flop_gap]
  set step [expr {abs($gap - $next)}]
  set gap $next
  incr count
}
puts [format "cts: %d delay buffers on the %s side, last step %.1f ps, gap left %.1f ps" $count $side $step $gap]

# The port's driver sees one small buffer, since both tree roots together break the slew limit.
delay_chain clk 1 clkport all
detailed_placement
estimate_fresh
puts [format "cts: mean clock arrival %.1f ps at the slices' pins (%.1f ps at their flops), %.1f ps at the top's flops" \
  [clock_arrival $slice_pin_names] [expr {[clock_arrival $slice_pin_names] + $insertion}] [clock_arrival $flop_pins]]

# reset register lead over slice flops
proc reset_clock_gaps {} {
  global reset_registers insertion
  set gaps {}
  dict for {slice register} $reset_registers {
    set flops [expr {[clock_arrival [list $slice/clk]] + $insertion}]
    dict set gaps $slice [expr {$flops - [clock_arrival [list [$register getName]/CLK]]}]
  }
  return $gaps
}

# delay buffer at a reset register
proc delay_reset_clock {slice register} {
  lassign [$register getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$register getName]/CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${slice}_rstclk -net_name ${slice}_rstclk_net]
  mark_clock_buffer [get_full_name $buffer]
}

# reset registers on the slice tree
# Each chain grows one measured buffer a round until the register's clock meets the slice's own
# flops, so the reset path sees the skew of one flat tree.
dict for {slice register} $reset_registers {
  set slice_pin [[[ord::get_db_block] findInst $slice] findITerm clk]
  [$register findITerm CLK] connect [$slice_pin getNet]
}
estimate_fresh
set reset_steps {}
dict for {slice register} $reset_registers {
  dict set reset_steps $slice $step_delay
}
set gaps [reset_clock_gaps]
for {set round 0} {$round < 40} {incr round} {
  set grown 0
  dict for {slice register} $reset_registers {
    if {[dict get $gaps $slice] > [dict get $reset_steps $slice] / 2} {
      delay_reset_clock $slice $register
      incr grown
    }
  }
  if {$grown == 0} {
    break
  }
  estimate_fresh
  set next [reset_clock_gaps]
  dict for {slice gap} $next {
    set change [expr {[dict get $gaps $slice] - $gap}]
    if {$change > 1.0} {
      dict set reset_steps $slice $change
    }
  }
  set gaps $next
}
detailed_placement
estimate_fresh
set top_mean [clock_arrival $flop_pins]
dict for {slice register} $reset_registers {
  set arrival [clock_arrival [list [$register getName]/CLK]]
  puts [format "cts: %s reset register clock %.1f ps, %.1f ps before the slice's flops, %+.1f ps from the top's flops' mean" \
    $slice $arrival [dict get [reset_clock_gaps] $slice] [expr {$arrival - $top_mean}]]
}

# port registers on the slice tree
# Each slice's chain grows one measured buffer a round until its port registers meet the top's
# flops' mean, which sign-off's port skew counts from.
proc slice_port_gaps {} {
  global slice_port_registers flop_pins
  set mean [clock_arrival $flop_pins]
  set gaps {}
  dict for {slice registers} $slice_port_registers {
    set pins {}
    foreach register $registers {
      lappend pins [string map {\\ ""} [$register getName]]/CLK
    }
    dict set gaps $slice [expr {$mean - [clock_arrival $pins]}]
  }
  return $gaps
}

proc delay_port_registers {slice registers} {
  set pins {}
  foreach register $registers {
    lappend pins [string map {\\ ""} [$register getName]]/CLK
  }
  lassign [[lindex $registers 0] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pins] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${slice}_portclk -net_name ${slice}_portclk_net]
  mark_clock_buffer [get_full_name $buffer]
}

dict for {slice registers} $slice_port_registers {
  set slice_pin [[[ord::get_db_block] findInst $slice] findITerm clk]
  foreach register $registers {
    [$register findITerm CLK] connect [$slice_pin getNet]
  }
}
estimate_fresh
set port_steps {}
dict for {slice registers} $slice_port_registers {
  dict set port_steps $slice $step_delay
}
set gaps [slice_port_gaps]
for {set round 0} {$round < 40} {incr round} {
  set grown 0
  dict for {slice registers} $slice_port_registers {
    if {[dict get $gaps $slice] > [dict get $port_steps $slice] / 2} {
      delay_port_registers $slice $registers
      incr grown
    }
  }
  if {$grown == 0} {
    break
  }
  estimate_fresh
  set next [slice_port_gaps]
  dict for {slice gap} $next {
    set change [expr {[dict get $gaps $slice] - $gap}]
    if {$change > 1.0} {
      dict set port_steps $slice $change
    }
  }
  set gaps $next
}
detailed_placement
estimate_fresh
dict for {slice gap} [slice_port_gaps] {
  puts [format "cts: %s port registers %+.1f ps from the top's flops' mean" $slice [expr {-$gap}]]
}

# axil_clk chain
# axil_clk is the chip clock divided by two with coinciding rising edges. Its small tree comes far
# earlier than the balanced core tree and breaks hold on the crossings from the control port, so a
# measured chain of BUFx4 brings its registers to the top's flops.
set axil_pins {}
foreach pin [all_registers -clock axil_clk -clock_pins] {
  lappend axil_pins [get_full_name $pin]
}
set axil_step $step_delay
set axil_gap [expr {[clock_arrival $flop_pins] - [clock_arrival $axil_pins]}]
set axil_count 0
while {$axil_gap > $axil_step / 2 && $axil_count < 40} {
  delay_chain axil_clk 1 axilclkdelay all
  estimate_fresh
  set next [expr {[clock_arrival $flop_pins] - [clock_arrival $axil_pins]}]
  if {$axil_gap - $next > 1.0} {
    set axil_step [expr {$axil_gap - $next}]
  }
  set axil_gap $next
  incr axil_count
}
detailed_placement
estimate_fresh
puts [format "cts: axil_clk %d delay buffers, its registers %.1f ps before the top's flops" $axil_count $axil_gap]

# Delay buffers over 40 ps of branch slew take a larger size, a few ps faster.
size_clock_drivers 40
estimate_fresh
lassign [worst_clock_slew] slew pin
puts [format "cts: worst clock slew %.1f ps at %s" $slew $pin]

report_clock_skew -digits 1
report_clock_latency -digits 1 > $build/reports/cts_latency.rpt
report_leaf_spread core_clk "trees built"

# port registers against the top's flops
proc report_port_spread {} {
  global flop_pins
  set mean [clock_arrival $flop_pins]
  set limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  foreach pin [port_register_clocks] {
    set object [get_pins $pin]
    set master [get_property [get_cells -of_objects $object] ref_name]
    if {$master eq "wce_slice" || [string match ICG* $master]} {
      continue
    }
    set arrival [get_property $object arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      continue
    }
    incr count
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > $limit} {
      incr over
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
  }
  puts [format "cts: %d port registers, worst %+.1f ps at %s from the top's flops' mean %.1f ps, %d over %.1f ps" \
    $count $worst $worst_pin $mean $over $limit]
}
report_port_spread

# repair on the trees
# Buffer removal stays off, since it takes out channel repeaters that the slew limit needs.
collapse_chains 15.0
repair_design -slew_margin 10 -cap_margin 10
clear_slices
detailed_placement
estimate_fresh
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
clear_slices
collapse_chains 15.0
detailed_placement
estimate_fresh
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 15 -setup_margin 0
clear_slices
detailed_placement
estimate_fresh

# setup again after hold buffers
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
clear_slices
set links [close_clock_links]
detailed_placement
free_clock_links $links
check_placement -verbose
estimate_fresh

report_port_spread
save_stage $build cts

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

record_stage $build cts -
save_picture $build/cts.png
