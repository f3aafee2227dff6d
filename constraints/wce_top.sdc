# wce_top constraints for the modes func and shift, in ps and fF.
#
# MODE selects the mode. The implementation flow uses MODE = flow: the func clocks and budgets
# with scan_en and test_mode left free, so that shift paths get hold repair too.

if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "wce_top.sdc: MODE is $mode, not func, shift or flow"
}

# derates, slew limits and the port driver derived from the kit; SDCs are read from the project root
source scripts/kit/asap7.tcl

# ports of one direction whose names match a pattern
proc wce_top_ports {direction pattern} {
  return [get_ports -quiet -filter "direction == $direction" $pattern]
}

# clocks
if {$mode ne "shift"} {
  create_clock -name core_clk -period 1176 [get_ports clk]

  # axil_clk is a synchronous divide-by-two of the chip clock, its rising edges on every second
  # core_clk rising edge. Both clocks start at time 0, so paths between them are timed as synchronous.
  create_clock -name axil_clk -period 2352 -waveform {0 1176} [get_ports axil_clk]
} else {
  # One scan clock drives both clock ports during shift.
  create_clock -name scan_clk -period 10000 [get_ports {clk axil_clk}]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# modes
if {$mode eq "func"} {
  # Functional mode holds the test controls low.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # Shift mode holds test_mode and scan_en high, so every scan flop takes its scan input.
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# derates: OCV on cells and nets, aging on late cells. The slice's views carry no derate of their
# own, so these cover the slices' arcs too.
set_timing_derate -early -cell_delay $::kit(derate_early_cell)
set_timing_derate -late -cell_delay $::kit(derate_late_cell)
set_timing_derate -early -net_delay $::kit(derate_early_net)
set_timing_derate -late -net_delay $::kit(derate_late_net)

# slew limits at SS
set_max_transition $::kit(max_transition_data) [current_design]
set_max_transition -clock_path $::kit(max_transition_clock) [all_clocks]

# drivers and loads
set_driving_cell -lib_cell $::kit(port_driver) -pin $::kit(port_driver_to) [all_inputs]
set_load 10 [wce_top_ports output host_*]
set_load 10 [wce_top_ports output s_axil_*]
set_load 5 [wce_top_ports output prog*]
set_load 3 [wce_top_ports output fill*]
set_load 10 [get_ports scan_out*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# port_reference CLOCK: the budgets' reference register. A flat session with the slices' netlists
# also sees the slices' own registers, a slice's insertion delay deeper than the top's, so it names
# the register that the top's own session chose in ::wce_top_reference ({clock pin ...}).
proc port_reference {clock} {
  if {[info exists ::wce_top_reference] && [dict exists $::wce_top_reference $clock]} {
    return [list -clock $clock -reference_pin [get_pins [dict get $::wce_top_reference $clock]]]
  }
  return [at_mean_arrival $clock]
}

if {$mode ne "shift"} {
  set core_outside [port_reference core_clk]
  set axil_outside [port_reference axil_clk]

  # host write, read request and read data
  set host_inputs [wce_top_ports input host_*]
  set host_outputs [wce_top_ports output host_*]
  set_input_delay -max 590 {*}$core_outside $host_inputs
  set_input_delay -min 0 {*}$core_outside $host_inputs
  set_output_delay -max 590 {*}$core_outside $host_outputs
  set_output_delay -min 0 {*}$core_outside $host_outputs

  # program streams
  set prog_inputs [wce_top_ports input prog*]
  set prog_outputs [wce_top_ports output prog*]
  set_input_delay -max 470 {*}$core_outside $prog_inputs
  set_input_delay -min 0 {*}$core_outside $prog_inputs
  set_output_delay -max 470 {*}$core_outside $prog_outputs
  set_output_delay -min 0 {*}$core_outside $prog_outputs

  # fill streams
  set fill_inputs [wce_top_ports input fill*]
  set fill_outputs [wce_top_ports output fill*]
  set_input_delay -max 420 {*}$core_outside $fill_inputs
  set_input_delay -min 0 {*}$core_outside $fill_inputs
  set_output_delay -max 420 {*}$core_outside $fill_outputs
  set_output_delay -min 0 {*}$core_outside $fill_outputs

  # AXI4-Lite, against its own divided clock
  set axil_inputs [wce_top_ports input s_axil_*]
  set axil_outputs [wce_top_ports output s_axil_*]
  set_input_delay -max 1200 {*}$axil_outside $axil_inputs
  set_input_delay -min 0 {*}$axil_outside $axil_inputs
  set_output_delay -max 1200 {*}$axil_outside $axil_outputs
  set_output_delay -min 0 {*}$axil_outside $axil_outputs

  # The chain ends carry nothing in func mode, where the tester neither drives nor samples them.
  # A nominal 100 ps outside leaves them a whole core_clk cycle, so they stay timed.
  set scan_inputs [get_ports scan_in*]
  set scan_outputs [get_ports scan_out*]
  set_input_delay -max 100 {*}$core_outside $scan_inputs
  set_input_delay -min 0 {*}$core_outside $scan_inputs
  set_output_delay -max 100 {*}$core_outside $scan_outputs
  set_output_delay -min 0 {*}$core_outside $scan_outputs
} else {
  set scan_outside [port_reference scan_clk]

  # During shift the outside logic keeps its functional budgets, now against the scan clock.
  set_input_delay -max 590 {*}$scan_outside [wce_top_ports input host_*]
  set_output_delay -max 590 {*}$scan_outside [wce_top_ports output host_*]
  set_input_delay -max 470 {*}$scan_outside [wce_top_ports input prog*]
  set_output_delay -max 470 {*}$scan_outside [wce_top_ports output prog*]
  set_input_delay -max 420 {*}$scan_outside [wce_top_ports input fill*]
  set_output_delay -max 420 {*}$scan_outside [wce_top_ports output fill*]
  set_input_delay -max 1200 {*}$scan_outside [wce_top_ports input s_axil_*]
  set_output_delay -max 1200 {*}$scan_outside [wce_top_ports output s_axil_*]

  # The tester drives and samples the chains with 4 ns of the 10 ns shift cycle each.
  set_input_delay -max 4000 {*}$scan_outside [get_ports scan_in*]
  set_output_delay -max 4000 {*}$scan_outside [get_ports scan_out*]

  set data_inputs [wce_top_ports input {host_* prog* fill* s_axil_* scan_in*}]
  set data_outputs [wce_top_ports output {host_* prog* fill* s_axil_* scan_out*}]
  set_input_delay -min 0 {*}$scan_outside $data_inputs
  set_output_delay -min 0 {*}$scan_outside $data_outputs
}

# reset
# rst_n is asynchronous at the pin and enters a two-flop synchroniser in each domain. A bound of
# one core cycle keeps the wire to the first stage short.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n]
# The asynchronous reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
