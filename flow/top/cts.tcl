# Clock trees of wce_top: core_clk from the inner corner to the top logic's flops and clock gates
# and to the eight slices' clock pins, axil_clk to the control port's flops. The builder reads each
# slice's clock insertion delay from its Liberty and balances the top's flops against the slices'
# own flops behind it. Port budgets are then read against the built trees, and setup and hold are
# repaired at SS and FF.

source flow/top/setup.tcl
source flow/common/clock.tcl
source flow/top/leaves.tcl
source flow/top/clock_wires.tcl
open_top_stage place

# The planned repeaters are freed for the tree's repairs: kept, their nets and pins stopped
# repair_timing (ODB-0372, rebuffering a kept net) and repair_design (RSZ-3006, a buffer ahead of a
# kept pin), where both should pass them by. Buffer removal stays off from here on.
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

# hold_root_at_port PORT: the cells on PORT's net beside its pin, inside the die. The clock pins
# sit on the notch's west edge, so the cells go 3 um west of the pin.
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

# slice_clock_pins: the clock pin of every slice
proc slice_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

# clock_arrival PINS: the mean of the latest clock arrivals at PINS, in ps
proc clock_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# mark_clock_buffer NAME: both nets of an inserted clock buffer marked as clock nets. The buffer's
# name is the one that insert_buffer returns, which adds a number to the name asked for.
proc mark_clock_buffer {name} {
  foreach term [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] eq "SIGNAL"} {
      [$term getNet] setSigType CLOCK
    }
  }
}

# delay_chain PORT COUNT NAME SIDE: COUNT buffers in series, beside the pin, between PORT's net
# and its loads on one side: the slice tree's root (slices), every other load (top) or all (all)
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

# delay_slice_pin PIN: one more BUFx4 in front of the slice clock pin PIN, beside it
proc delay_slice_pin {pin} {
  set slice [lindex [split $pin /] 0]
  set box [[[[ord::get_db_block] findInst $slice] findITerm clk] getBBox]
  set x [expr {[$box xMin] / 1000.0}]
  set y [expr {[$box yMin] / 1000.0}]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name ${slice}_clkdelay -net_name ${slice}_clkdelay_net]
  mark_clock_buffer [get_full_name $buffer]
}

# equalize_slices PINS STEP: delay buffers in front of each slice clock pin until it meets the
# pin that came latest within half a step. Each round adds one buffer to every pin still early and
# measures again, and each pin's step is its last buffer's measured delay, STEP until then. The
# target stays that first latest arrival: chasing whichever pin led after a round let every pin
# overshoot in turn (9 to 13 buffers on each). Counting the buffers from an assumed 18 ps step
# left the pins 99 ps apart at SS, since a BUFx4 here is some 27 ps.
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

# driver_of TERM: the instance that drives the net of TERM
proc driver_of {term} {
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "cts: [[$term getNet] getName] has no driver"
}

# slice_reset_register SLICE: the register that drives the slice's reset pin, back through the
# inverter behind it (the scan flops have only QN) and any repeaters that repair put on the wire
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

# Each slice's reset register stands beside the slice's reset pin, 0.1 um from its clock pin, far
# from the top logic. On the top's tree it came 284.4 ps after the mean arrival at SS (sign-off's
# port skew, limit 58.8 ps). It leaves the builder's sinks here and hangs on the slice's own clock
# net at the pin, behind a delay chain, once the slice tree is built.
set reset_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set register [slice_reset_register $inst]
    dict set reset_registers [$inst getName] $register
    [$register findITerm CLK] disconnect
    puts "cts: [$register getName] resets [$inst getName]; its clock waits for the slice tree"
  }
}

# The builder would put the slices on one tree with the clock gates. That tree spans the die to
# reach the slices, so the gates and their flops come out some 200 ps later than the ungated flops.
# The slices therefore get a tree of their own from the pin, built after the top logic's.
set slice_pins [slice_clock_pins]
foreach pin $slice_pins {
  $pin disconnect
}

# LVT buffers, as the flops; BUFx12f drives each root from its pin. Clock gates are clustered as
# macros, at most 8 within 40 um.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 40

# Slice tree: a BUFx12f at the pin drives a net to the eight clock pins. Clock net repair puts
# repeaters on its long wires, and delay buffers at the nearer pins then bring every slice to the
# latest one.
# Each slice's Liberty carries its own insertion delay inside its port arcs: a path into a slice
# ends that delay after the pin, a path out of it starts that delay after the pin. The top is
# placed and repaired with the slices' pins and its own flops clocked alike, and the paths both
# ways close near zero slack there. So the slices' pins are balanced with the top's flops.
# Balancing the slices' own flops with the top's instead (the tree builder's default for macros)
# puts each slice pin about 250 ps early, which takes that from every path into a slice.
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

# Port budgets count from the mean arrival at the registers, so the SDC is read again with the trees.
set ::clock_tree_built 1
read_sdc $sdc
estimate_fresh

# The clock slew limit is 45 ps at SS: roots beside their pins, repeaters on long clock wires,
# and clock drivers sized for their branches, with 5 ps left for routing.
hold_root_at_port clk
hold_root_at_port axil_clk
detailed_placement
repair_clock_nets -max_wire_length 60
clear_slices
detailed_placement
estimate_fresh
size_clock_drivers 40
estimate_fresh

# The top's registers come to within half a step of the 95% quantile of their arrivals, before
# the slices are balanced against them: clock gates first, whose every leaf is early, then the
# leaves. Three quarters of them hang on the free branches, which
# come well before the gated gearbox and write-bus branches, and a lower quantile left them where
# they were. BUFx4 as in the slices' chains, some 27 ps at SS.
set leaf_delay_cell BUFx4_ASAP7_75t_L
report_leaf_spread core_clk "after the builder"
balance_gates core_clk 0.95 27.0 12
balance_leaves core_clk 0.95 27.0 8
clear_slices
detailed_placement
estimate_fresh

# slice_insertion CORNER: the middle of a slice's clock insertion delay in ps, from its Liberty's
# min_clock_tree_path and max_clock_tree_path arcs (rising edge) at that corner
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

# The earlier side waits for the other: a chain of BUFx4 at the pin delays its whole tree until
# the mean arrival at the top's flops meets the slices' own flops behind their pins. A slice's port
# arcs carry its insertion delay, so the slice pins must lead the top's flops by that delay for
# paths both ways to see the skew of one flat tree; the middle of the slice's range stands for
# the mean of its registers, as in the slice's own port budgets.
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

# Every slice clock pin gets a driver of its own beside it first: without one, the slice net's
# long-wire repeaters drove the pins well over the 45 ps clock slew limit.
foreach pin $slice_pin_names {
  delay_slice_pin $pin
}
estimate_fresh
equalize_slices $slice_pin_names $step_delay
clear_slices
detailed_placement
estimate_fresh
set insertion [slice_insertion SS]

# slice_flop_gap: ps by which the slices' own flops, their pins' arrival plus the insertion delay,
# follow the top's flops
proc slice_flop_gap {} {
  global slice_pin_names flop_pins insertion
  return [expr {[clock_arrival $slice_pin_names] + $insertion - [clock_arrival $flop_pins]}]
}

# The chain grows one buffer at a time, each step measured on the estimated wires, until the gap
# lies within half a step. Counting the buffers from an assumed 18 ps step overshot by 207 ps:
# each BUFx4 of the chain came to some 28 ps at SS.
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

# The port's driver sees one small buffer, not the roots of both trees: with the roots alone, the
# slew at their inputs came to 49 ps against the 45 ps limit.
delay_chain clk 1 clkport all
detailed_placement
estimate_fresh
puts [format "cts: mean clock arrival %.1f ps at the slices' pins (%.1f ps at their flops), %.1f ps at the top's flops" \
  [clock_arrival $slice_pin_names] [expr {[clock_arrival $slice_pin_names] + $insertion}] [clock_arrival $flop_pins]]

# reset_clock_gaps: {slice ps} by which each reset register's clock arrives before the slice's own
# flops (its clock pin's arrival plus the insertion delay)
proc reset_clock_gaps {} {
  global reset_registers insertion
  set gaps {}
  dict for {slice register} $reset_registers {
    set flops [expr {[clock_arrival [list $slice/clk]] + $insertion}]
    dict set gaps $slice [expr {$flops - [clock_arrival [list [$register getName]/CLK]]}]
  }
  return $gaps
}

# delay_reset_clock SLICE REGISTER: one more BUFx4 in front of the register's clock pin, beside it
proc delay_reset_clock {slice register} {
  lassign [$register getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$register getName]/CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${slice}_rstclk -net_name ${slice}_rstclk_net]
  mark_clock_buffer [get_full_name $buffer]
}

# Reset registers on the slice tree: each one's clock starts at its slice's clock pin, and a chain
# of BUFx4 grows, one buffer a round and each round measured, until the register's clock meets the
# slice's own flops within half a step. The reset path then sees the skew of one flat tree, as a
# path from any top flop into the slice does, and the register stands at the mean arrival of the
# top's flops, which the chain on the clock port has brought to the slices' flops.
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

# axil_clk is the chip clock divided by two with coinciding rising edges, and the control port's
# registers exchange data with core_clk's. Its own small tree comes far earlier than the balanced
# core tree, which breaks hold on the crossings from the control port's request registers. A
# chain of BUFx4 at its port grows, each step measured, until its registers' mean arrival meets
# the top's flops' within half a step.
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

# The delay buffers on the leaves, pins and reset registers are BUFx4: those whose branch misses
# 40 ps take a larger size. A larger buffer is faster by a few ps, which the balance above allows
# for.
size_clock_drivers 40
estimate_fresh
lassign [worst_clock_slew] slew pin
puts [format "cts: worst clock slew %.1f ps at %s" $slew $pin]

report_clock_skew -digits 1
report_clock_latency -digits 1 > $build/reports/cts_latency.rpt
report_leaf_spread core_clk "trees built"

# Slew left by the last moves of placement, then setup, then hold at SS and FF with a margin for
# routing. Buffer removal stays off: it takes out channel repeaters that the slew limit needs.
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

# Hold buffers and their legalisation cost setup paths some ps; a second setup pass wins them back.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
clear_slices
set links [close_clock_links]
detailed_placement
free_clock_links $links
check_placement -verbose
estimate_fresh

save_stage $build cts

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

record_stage $build cts -
save_picture $build/cts.png
