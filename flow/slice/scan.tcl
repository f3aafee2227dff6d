# Scan insertion of wce_slice

source flow/slice/settings.tcl
source flow/common/scan.tcl

open_slice_stage pdn

swap_scan_flops
connect_scan_enable scan_en
remove_idle_ties

# quick placement for the chains
global_placement -skip_io -density $place_density

# Lanes of 3 um keep each link a few um long.
stitch_chains 4 3.0
remove_idle_ties

save_stage $build scan
record_stage $build scan -
save_picture $build/images/scan.png
