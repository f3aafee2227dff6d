# Clock tree of wce_slice

source flow/slice/settings.tcl
source flow/common/clock.tcl

open_slice_stage place
set_dont_use $dont_use

# SRAM clock gates beside their pins
place_gates_at_macros
detailed_placement

# tree
# Gates and registers share one tree. With insertion delays on, the builder gives every clock gate a
# tree of its own and pads the register tree with delay buffers, which balance coarsely.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -no_insertion_delay \
  -sink_clustering_enable -sink_clustering_max_diameter 30

# strong buffers at SRAM clock pins
buffer_macro_clocks BUFx12f_ASAP7_75t_L
detailed_placement

# Port budgets count from the mean arrival at the registers, so the SDC is read again with the tree.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# clock slew
# OpenSTA does not apply the SDC's clock-path slew limit, so the clock nets are held to it here.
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
# Gated branches run three cells deeper than free ones. Early branches wait up to the 90% quantile
# of the branch means, and late SRAM gates move one level up the tree.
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

# setup, then hold with a routing margin
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15 -setup_margin 0
detailed_placement
estimate_parasitics -placement

# setup again after hold buffers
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
