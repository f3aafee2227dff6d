# wce_slice constraints for the modes func and shift, in ps and fF.
#
# MODE selects the mode. The implementation flow uses MODE = flow: the func clock and budgets
# with scan_en and test_mode left free, so that shift paths get hold repair too. PORT_DRIVERS = 0
# leaves out the port drivers, for the slice's timing views.

if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "wce_slice.sdc: MODE is $mode, not func, shift or flow"
}

set port_drivers 1
if {[info exists ::env(PORT_DRIVERS)]} {
  set port_drivers $::env(PORT_DRIVERS)
}

# derates, slew limits and port figures derived from the kit; SDCs are read from the project root
source scripts/kit/asap7.tcl

# clocks
if {$mode eq "shift"} {
  set clock_name scan_clk
  set period 10000
} else {
  set clock_name core_clk
  set period 1176
}
create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# modes
if {$mode eq "func"} {
  # Functional mode holds the test controls low.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Shift mode holds the test controls high, so every scan flop takes its scan input
  # and every clock gate is open.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# derates: OCV on cells and nets, aging on late cells
set_timing_derate -early -cell_delay $::kit(derate_early_cell)
set_timing_derate -late -cell_delay $::kit(derate_late_cell)
set_timing_derate -early -net_delay $::kit(derate_early_net)
set_timing_derate -late -net_delay $::kit(derate_late_net)

# The SRAMs have a typical view only, so their arcs carry the wider derate.
foreach macro $::kit(typical_only_macros) {
  set_timing_derate -early -cell_delay $::kit(derate_early_typical) [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay $::kit(derate_late_typical) [get_lib_cells */$macro]
}

# slew limits at SS
set_max_transition $::kit(max_transition_data) [current_design]
set_max_transition -clock_path $::kit(max_transition_clock) [all_clocks]

# drivers and loads
# Every slice output ends on a top flop across a channel of at most 12 um.
set port_load [expr {$::kit(channel_cap) + $::kit(port_flop_data_cap)}]
if {$port_drivers} {
  set_driving_cell -lib_cell $::kit(port_driver) -pin $::kit(port_driver_to) [all_inputs]
}
set_load $port_load [all_outputs]

# port budgets
# Both sides of every slice port are registered. An input leaves a top flop, an output ends on one,
# and the top flops are held within 5% of the period of the slice's mean clock arrival. Each budget
# also keeps the top's longest route between a slice port and the top logic: slice 2's pins lie some
# 400 um of repeated wire from the inner corner, 592 ps at SS in the top's clock-tree run, so the
# slice's port registers must stand at their pins.
# Outputs keep 100 ps more for the top. With 600 ps, the routed slice of 2026-12-23 placed its
# rr_valid, rr_data and in_ready registers seven repeaters from their pins (340 ps from the clock
# pin to the port), and at the top the read arbiter's grant and slice 3's program port missed
# setup by 266 and 297 ps behind those arcs. 310 ps inside is one register, its output select
# with the select's fan-out, and the port buffer beside the pin.
set boundary_skew [expr {0.05 * 1176}]
set top_route 600
set top_route_out 700
set launch [expr {$::kit(port_flop_clock_to_output) * $::kit(derate_late_cell)}]
set capture [expr {$::kit(port_flop_setup) * $::kit(derate_late_cell)}]
set input_budget [expr {10 * ceil(($launch + $boundary_skew + $top_route) / 10.0)}]
set output_budget [expr {10 * ceil(($capture + $boundary_skew + $top_route_out) / 10.0)}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

set data_inputs [all_inputs -no_clocks]
set_input_delay -max $input_budget {*}$outside $data_inputs
set_input_delay -min 0 {*}$outside $data_inputs

# The top places each slice's reset register beside the slice's pins, so the reset has no top
# route to allow for and keeps the time to reach every register of the slice.
set register_budget [expr {10 * ceil(($launch + $boundary_skew) / 10.0)}]
set_input_delay -max $register_budget {*}$outside [get_ports rst_n]

# The flow leaves the test controls free only so that shift paths get hold repair. They switch in
# shift mode alone, whose period is 10 ns, so at the func clock they keep the top flop's own budget
# and setup repair does not buffer their fan-out for a route that they never need in one cycle.
if {$mode eq "flow"} {
  set_input_delay -max $register_budget {*}$outside [get_ports {scan_en test_mode}]
}
set_output_delay -max $output_budget {*}$outside [all_outputs]
set_output_delay -min 0 {*}$outside [all_outputs]
