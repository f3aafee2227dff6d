# Clock tree of wce_slice, and timing repair on it.

source flow/slice/settings.tcl
source flow/common/clock.tcl

open_slice_stage place
set_dont_use $dont_use

# Each SRAM's clock gate drives a 25 fF clock pin, so it stands beside that pin.
place_gates_at_macros
detailed_placement

# tree
# LVT buffers, as the flops. One tree takes gates and registers alike: with insertion delays on,
# the builder puts every clock gate on a tree of its own and pads the register tree to match with
# chains of delay buffers, which balance the two coarsely.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -no_insertion_delay \
  -sink_clustering_enable -sink_clustering_max_diameter 30

# Each SRAM clock pin gets a strong buffer after its gate.
buffer_macro_clocks BUFx12f_ASAP7_75t_L
detailed_placement

# Port budgets count from the mean arrival at the registers, so the SDC is read again with the tree.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# OpenSTA does not apply the SDC's clock-path slew limit, so the clock nets are held to it here:
# the root beside the pin, repeaters on long clock wires, and drivers sized for their branches.
hold_root_at_pin clk
detailed_placement
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60
detailed_placement
estimate_parasitics -placement
size_clock_drivers 40
estimate_parasitics -placement
report_branch_spread clk "before balancing"

# branch balancing
# Gated branches run three cells deeper than free ones. Early branches wait behind small buffers
# up to the 90% quantile of the branch means; late SRAM gates move one level up the tree.
balance_branches clk 0.9 BUFx2_ASAP7_75t_L 20.0 60.0 7
detailed_placement
estimate_fresh
size_clock_drivers 40
estimate_fresh
report_branch_spread clk "after balancing"
lassign [worst_clock_slew] slew pin
puts [format "cts: worst clock slew %.1f ps at %s" $slew $pin]

report_clock_skew -digits 1
report_clock_latency -digits 1 > $build/reports/cts_latency.rpt

# setup first, then hold at SS and FF with a margin for routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 0
detailed_placement
estimate_parasitics -placement

# Hold buffers and their legalisation cost setup paths some ps; a second setup pass wins them back.
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/cts_hold.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

save_stage $build cts
record_stage $build cts -
save_picture $build/images/cts.png
