# Floorplan of wce_top

source flow/top/setup.tcl

read_kit_lefs $vt_tags {}
read_lef $abstract/wce_slice.lef
read_top_views
read_verilog $build/synth.v
link_design wce_top
read_sdc $sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::kit(site)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# microns on the database grid
proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# outline
set channel_limit 12.0
set channel_least 6.0
set slice_master [[ord::get_db] findMaster wce_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# slots and column channels
# Columns a and c sit flush with the west and east edges, so the two column channels share the width
# that the three slices leave, and they set H. Channels aim 0.2 um under the limit, since each slice
# moves onto the routing tracks.
set channel_target [expr {$channel_limit - 0.2}]
set height_by_columns [expr {(3 * $slice_width + 2 * $channel_target) / 2}]

# row offsets
# Each row sits lower in its slot than the row above by the slot's spare, which holds every row
# channel at the target. The band under the notch's south edge, which every net between column c and
# the top logic crosses, then takes a slot's spare less row 1's offset, and the south edge keeps
# three steps for its port buffers. This holds while three steps fit in one slot's spare.
set height_by_rows [expr {4 * ($slice_height + 1.5 * $channel_target)}]
set row_grid [expr {4 * $row_height}]
set die_height [expr {$row_grid * floor(min($height_by_rows, $height_by_columns) / $row_grid + 1e-9)}]
set die_width [expr {2 * $die_height}]
set row_pitch [expr {$die_height / 4}]
set column_pitch [expr {$die_width / 3}]
set row_spare [expr {$row_pitch - $slice_height}]
set row_step [expr {max(0.0, $row_spare - $channel_target)}]
set row_channel [expr {$row_spare - $row_step}]
set column_channel [expr {($die_width - 3 * $slice_width) / 2}]
puts [format "floorplan: H %.3f um, W %.3f um, row channel %.3f um, column channel %.3f um" \
  $die_height $die_width $row_channel $column_channel]
foreach channel [list $row_channel $column_channel] {
  if {$channel > $channel_target + 1e-6 || $channel < $channel_least} {
    error "floorplan: a channel of $channel um lies outside $channel_least..$channel_target um"
  }
}

# slice height in its slot
# Each slice is asked for a point 0.1 um short of its corner and moves up onto its pins' tracks.
set track_room 0.1
proc row_offset {row} {
  global row_step track_room
  return [expr {$track_room + (3 - $row) * $row_step}]
}

# middle of a row channel
proc row_mouth {lower} {
  global row_pitch slice_height
  set top_of_lower [expr {$lower * $row_pitch + [row_offset $lower] + $slice_height}]
  set bottom_of_upper [expr {($lower + 1) * $row_pitch + [row_offset [expr {$lower + 1}]]}]
  return [expr {($top_of_lower + $bottom_of_upper) / 2}]
}

initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::platform_dir/openRoad/make_tracks.tcl

# notch
# No placement blockage goes there, since global placement counts every blockage against the
# top-logic fence. Without rows the notch takes no cell anyway.
set notch [list [expr {$die_width / 2}] [expr {$die_height / 2}] $die_width $die_height]
lassign $notch notch_left notch_bottom notch_right notch_top
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [dbu $notch_left] [dbu $notch_bottom] [dbu $notch_right] [dbu $notch_top]
  }
}

# rows end at the notch
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [dbu $notch_bottom] || [$box xMax] <= [dbu $notch_left]} {
    continue
  }
  set name [$row getName]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set orientation [$row getOrient]
  set sites [expr {([dbu $notch_left] - $origin_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orientation HORIZONTAL $sites [$site getWidth]
}

# slices
# Column a keeps the slice as drawn, with its pins east, and columns b and c mirror it about Y.
set slots {0 {0 0} 1 {0 1} 2 {0 2} 3 {1 0} 4 {1 1} 5 {1 2} 6 {2 0} 7 {3 0}}

# slice number by program port
proc slice_number {inst} {
  set net [[$inst findITerm prog_valid] getNet]
  foreach bterm [$net getBTerms] {
    if {[regexp {^prog(\d+)_valid$} [$bterm getName] -> number]} {
      return $number
    }
  }
  foreach term [$net getITerms] {
    if {[regexp {^u_pstage(\d+)/} [[$term getInst] getName] -> number]} {
      return $number
    }
  }
  error "floorplan: [$inst getName] drives no program port and no program stage"
}

set slices {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_master} {
    dict set slices [slice_number $inst] $inst
  }
}
if {[dict size $slices] != 8} {
  error "floorplan: found [dict size $slices] slices, not 8"
}

# slice places
# place_macro moves each slice up or right onto its pins' tracks by less than a pitch, so it is
# asked for a point 0.1 um short of its corner, and column c for one 0.3 um short of the east edge.
set east_room 0.3
set column_x [list 0.0 [expr {$slice_width + $column_channel - $track_room}] \
  [expr {$die_width - $slice_width - $east_room}]]
dict for {number inst} $slices {
  lassign [dict get $slots $number] row column
  set x [lindex $column_x $column]
  set y [expr {$row * $row_pitch + [row_offset $row] - $track_room}]
  set orientation [expr {$column == 0 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -allow_overlap
  $inst setPlacementStatus FIRM
}

# halo for the slices' edge pins
set halo_x 1.0
set halo_y [expr {2 * $row_height}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# program stages of slices 6 and 7
# Their cells join no fence, since global placement diverges in a region this small (GPL-0305). The
# placement stage moves them into their areas afterwards.
source flow/top/stages.tcl
foreach number $::program_stages {
  lassign [program_stage_area $block $number [expr {$halo_y + $row_height}]] left bottom right top
  puts [format "floorplan: program stage %d in x %.2f-%.2f um, y %.2f-%.2f um" $number $left $right $bottom $top]
}

# top-logic fence
# Repeaters that repair adds later belong to no group and may go into the channels.
set logic_area [list [expr {$die_height * 2 / 3}] [expr {$die_height / 2}] $die_height $die_height]
lassign $logic_area logic_left logic_bottom logic_right logic_top
set region [odb::dbRegion_create $block top_logic]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $logic_left] [dbu $logic_bottom] [dbu $logic_right] [dbu $logic_top]
set group [odb::dbGroup_create $region top_logic]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *WELLTAP [$master getType]] || [string match ENDCAP* [$master getType]]} {
    continue
  }
  if {![string match u_pstage* [$inst getName]]} {
    $group addInst $inst
  }
}

# ports
# preferred-direction tracks
proc track {layer_name} {
  global block tech dbu
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

# nearest track centre
proc on_track {layer value} {
  lassign [track $layer] origin step
  return [expr {$origin + $step * round(($value - $origin) / $step)}]
}

# bus bits in index order
proc bit_order {names} {
  set keyed {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      lappend keyed [list $base $index $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  set sorted [lsort -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

# ports matching patterns
proc port_names {args} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
      continue
    }
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [bit_order $names]
}

# pins spread along an edge
set pin_length 0.4
proc place_edge_pins {names layers side fixed from to} {
  global pin_length tech
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]

  # Pins alternate over the layers, so each layer's pins stand that many steps apart.
  set same_layer [expr {$step * [llength $layers]}]
  foreach layer $layers {
    lassign [track $layer] origin pitch
    if {$same_layer < $pitch} {
      error "floorplan: $count pins on $side from $from to $to stand closer than the $layer pitch"
    }
  }
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / [$tech getDbUnitsPerMicron]}]
    set along [on_track $layer [expr {$from + ($index + 0.5) * $step}]]
    switch $side {
      west {
        set location [list [expr {$fixed + $pin_length / 2}] $along]
        set size [list $pin_length $width]
      }
      east {
        set location [list [expr {$fixed - $pin_length / 2}] $along]
        set size [list $pin_length $width]
      }
      south {
        set location [list $along [expr {$fixed + $pin_length / 2}]]
        set size [list $width $pin_length]
      }
      north {
        set location [list $along [expr {$fixed - $pin_length / 2}]]
        set size [list $width $pin_length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

set horizontal_layers {M4 M6}
set vertical_layers {M7}

# west edge ports
# Each group keeps inside its channel mouth, 0.5 um from the slices, since a slice edge beside the
# pins leaves no track to reach the channel.
set lower_mouth [row_mouth 1]
set upper_mouth [row_mouth 2]
set west_span [expr {$row_channel / 2 - 0.5}]
set top_of_slices [expr {3 * $row_pitch + [row_offset 3] + $slice_height}]
set north_middle [expr {($top_of_slices + $die_height) / 2}]
set north_span [expr {($die_height - $top_of_slices) / 2 - 0.5}]
place_edge_pins [port_names host_wr_* host_rreq_*] $horizontal_layers west 0 \
  [expr {$lower_mouth - $west_span}] [expr {$lower_mouth + $west_span}]
place_edge_pins [port_names host_rd_*] $horizontal_layers west 0 \
  [expr {$upper_mouth - $west_span}] [expr {$upper_mouth + $west_span}]
place_edge_pins [port_names s_axil_* rst_n scan_en test_mode scan_in* scan_out*] $horizontal_layers west 0 \
  [expr {$north_middle - $north_span}] [expr {$north_middle + $north_span}]

# pin span of instances
proc pin_span {insts pattern} {
  global dbu
  set low ""
  set high ""
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![string match $pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      set low [expr {$low eq "" ? $x : min($low, $x)}]
      set high [expr {$high eq "" ? $x : max($high, $x)}]
    }
  }
  return [list $low $high]
}

# south edge program ports
set prog_pitch 0.128
for {set column 0} {$column < 3} {incr column} {
  set patterns {}
  set insts {}
  dict for {number slot} $slots {
    if {[lindex $slot 1] == $column} {
      lappend patterns "prog${number}_*"
      lappend insts [dict get $slices $number]
    }
  }
  set names [port_names {*}$patterns]
  lassign [pin_span $insts prog_*] low high
  set width [expr {max($high - $low, $prog_pitch * [llength $names])}]
  set left [expr {max($column * $column_pitch, ($low + $high - $width) / 2)}]
  set right [expr {min(($column + 1) * $column_pitch, $left + $width)}]
  place_edge_pins $names $vertical_layers south 0 $left $right
}

# notch south edge fill ports
for {set column 1} {$column < 3} {incr column} {
  set patterns {}
  dict for {number slot} $slots {
    if {[lindex $slot 1] == $column} {
      lappend patterns "fill${number}_*"
    }
  }
  set left [expr {max($column * $column_pitch, $notch_left) + 1.0}]
  set right [expr {($column + 1) * $column_pitch - 1.0}]
  place_edge_pins [port_names {*}$patterns] $vertical_layers north $notch_bottom $left $right
}

# notch west edge clocks and fill ports
set clock_span 2.0
set dense_pitch 0.25
place_edge_pins [port_names clk axil_clk] $horizontal_layers east $notch_left \
  $notch_bottom [expr {$notch_bottom + $clock_span}]
set start [expr {$notch_bottom + $clock_span}]
foreach number {0 3} {
  set names [port_names "fill${number}_*"]
  set end [expr {$start + $dense_pitch * [llength $names]}]
  place_edge_pins $names $horizontal_layers east $notch_left $start $end
  set start $end
}
foreach number {6 7} {
  set box [[dict get $slices $number] getBBox]
  set end [expr {double([$box yMax]) / $dbu}]
  place_edge_pins [port_names "fill${number}_*"] $horizontal_layers east $notch_left $start $end
  set start $end
}

# every port placed
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

save_stage $build floorplan
record_stage $build floorplan -
save_picture $build/floorplan.png
