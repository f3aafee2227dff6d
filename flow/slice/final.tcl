# Final views of wce_slice

source flow/slice/settings.tcl

open_slice_stage fill

# The database and DEF are written first, since extraction drops the router's patches.
save_stage $build final
write_def $build/final.def
write_verilog $build/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/final.spef

# Each corner reads the SPEF, since read once it leaves fast-corner hold a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
report_clock_skew -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# clock layer report
source flow/common/clock_layers.tcl
report_clock_layers $build/final.def $build/reports/clock_layers.rpt $::kit(slice_clock_trunk_layers) $::kit(clock_leaf_layers)

record_stage $build final -
save_picture $build/images/final.png
