# Detailed routing of wce_top on M2 to M7, following the global routes.

source flow/top/setup.tcl
open_top_stage grt

set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(top_clock_trunk_layers) -]

# The global route leaves overflow in the bands between the slices (Design review S6), and the
# router's first pass over such guides had reached 80% after 25 minutes on 2026-12-23, with over
# 700,000 violations, and a second pass began with more. Later passes cannot clear a short of
# wires that have no tracks, so this first full pass runs the router's first pass alone (its
# iteration 0; an end of 1 runs two) and reports what it leaves.
detailed_route -output_drc $build/reports/drt_violations.rpt -droute_end_iter 0 -verbose 1

# Violations left by the router, as it counts them: its report lists at most 10,000 markers of each
# type, which gave 58,991 of the 675,155 that the router counted on 2026-12-23.
set markers [detailed_route_num_drvs]
puts "drt: $markers violations left"

save_stage $build drt
record_stage $build drt "drc $markers"
save_picture $build/drt.png
