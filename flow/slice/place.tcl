# Placement of wce_slice

source flow/slice/settings.tcl
source flow/slice/pins.tcl

open_slice_stage scan
set_dont_use $dont_use

# pins
# place_pins draws every pin anew at its default length, so the lengths that span the access bands
# are set again from the database.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set east_depth [expr {([[$block getDieArea] xMax] - [[$block getCoreArea] xMax]) / double($dbu)}]
set south_depth [expr {([[$block getCoreArea] yMin] - [[$block getDieArea] yMin]) / double($dbu)}]
constrain_slice_pins
set_pin_length -hor_length $east_depth -ver_length $south_depth
place_pins -hor_layers $::kit(pin_layer_horizontal) -ver_layers $::kit(pin_layer_vertical) \
  -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

# port buffers
buffer_ports

global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density
place_port_buffers
place_port_registers {rr_* prog_* in_ready}
detailed_placement
estimate_parasitics -placement

# slew, capacitance and fanout
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement

# setup only, hold after the tree
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.rpt
report_tns -digits 1
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt

save_stage $build place
record_stage $build place -
save_picture $build/images/place.png
