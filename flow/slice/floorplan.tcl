# Floorplan of wce_slice

source flow/slice/settings.tcl
source flow/slice/pins.tcl

read_kit_lefs $vt_tags $macros
read_repair_corners $vt_tags $macros
read_verilog $build/synth.v
link_design wce_slice
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
initialize_floorplan -site $::kit(site) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::platform_dir/openRoad/make_tracks.tcl
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAM row
# Log banks fill the row from the west and the assembly banks close it, which leaves a column of
# rows at the east end for the port registers.
set row [sram_row]
if {[llength $row] != 10} {
  error "floorplan: [llength $row] SRAMs found, 10 expected"
}
set master [[lindex $row 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# SRAM pairs
# Each pair faces its pins across a 10 um channel, and pairs stand 2 um apart, which leaves no row
# between them.
set pin_channel 10.0
set pair_gap 2.0
set halo 1.0
set pair_width [expr {2 * $sram_width + $pin_channel}]

# SRAM row on a row boundary
set core_bottom [expr {[$core yMin] / double($dbu)}]
set sram_y [expr {$core_bottom + $row_height * floor(($core_top - $core_bottom - $sram_height) / $row_height)}]

foreach {west east} $row pair [list 0 1 2 3 4] {
  set west_x [expr {$core_left + $halo + $pair * ($pair_width + $pair_gap)}]
  set east_x [expr {$west_x + $sram_width + $pin_channel}]
  set west_x [expr {$site_width * round($west_x / $site_width)}]
  set east_x [expr {$site_width * round($east_x / $site_width)}]
  place_macro -macro_name [$west getName] -location [list $west_x $sram_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list $east_x $sram_y] -orientation R0
}

# pin channel check
foreach {west east} $row {
  set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}]
  if {abs($gap - $pin_channel) > $site_width} {
    error "floorplan: pin channel between [$west getName] and [$east getName] is $gap um"
  }
}
set row_east [expr {[[[lindex $row end] getBBox] xMax] / double($dbu)}]
puts [format "floorplan: SRAM row from %.2f to %.2f um at y %.2f um, east column %.2f um wide" \
  [expr {$core_left + $halo}] $row_east $sram_y [expr {$die_width - $core_margin - $row_east - $halo}]]

# taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins
constrain_slice_pins
place_pins -hor_layers $::kit(pin_layer_horizontal) -ver_layers $::kit(pin_layer_vertical) \
  -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
block_pin_bands [pin_band_depth $core_margin]

save_stage $build floorplan
record_stage $build floorplan -
save_picture $build/images/floorplan.png
