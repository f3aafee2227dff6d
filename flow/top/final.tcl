# Final views of wce_top

source flow/top/setup.tcl
source flow/common/clock_layers.tcl
source flow/top/slvt.tcl

read_top_views
read_db $build/fill.odb
read_slvt_views
global_connect
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics $trunk_layer

# Extraction keeps the router's wires, so the database and DEF are written first.
save_stage $build final
write_def $build/final.def
write_verilog $build/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
report_design_area > $build/reports/final_area.rpt
report_clock_layers $build/final.def $build/reports/final_clock_layers.rpt \
  $::kit(top_clock_trunk_layers) $::kit(clock_leaf_layers)
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

record_stage $build final -
save_picture $build/final.png
