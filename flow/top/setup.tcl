# Settings and views that every wce_top stage shares.

source scripts/kit/asap7.tcl
source flow/common/libraries.tcl
source flow/common/stage.tcl

set build $::env(TOP_BUILD)
set abstract $::env(SLICE_ABSTRACT)
set sdc constraints/wce_top.sdc
set_thread_count $::env(TOP_THREADS)

# Flops and clock buffers are LVT; RVT takes paths with slack. SLVT is not used.
set vt_tags {L R}

# routing: signals M2-M7, clock trunks M6-M7, clock leaves M2-M4
set min_layer [lindex $::kit(top_signal_layers) 0]
set max_layer [lindex $::kit(top_signal_layers) end]
set trunk_layer [lindex $::kit(top_clock_trunk_layers) 0]

# Cells that repair may not use: the platform's weak and narrow cells, and DFFHQx4, which has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}

# read_top_views: the kit's cells and the slice's abstract, timed at SS for setup and FF for hold
proc read_top_views {} {
  global vt_tags abstract
  read_repair_corners $vt_tags {}
  read_liberty -corner slow $abstract/wce_slice_SS.lib
  read_liberty -corner fast $abstract/wce_slice_FF.lib
}

# open_top_stage NAME: an earlier stage's database with its views, constraints and wire estimates
proc open_top_stage {name} {
  global build sdc trunk_layer dont_use
  read_top_views

  # From the clock tree on, the SDC propagates clocks and counts port budgets from the tree.
  if {$name ni {floorplan pdn scan place}} {
    set ::clock_tree_built 1
  }
  load_stage $build $name $sdc
  set_kit_parasitics $trunk_layer
  set_dont_use $dont_use
}

# clear_slices: Repair drops buffers along a net's route, also over slices, where no row lies. Each
# such cell moves straight out across the nearer of the slice's south and north edges that faces
# free rows, so that legalisation finds it a site nearby. Over a slice the top routes on M7 alone,
# which runs north-south, so a cell moved east or west pulls its wires across the slice on no
# layer: in the top's global route of 2026-12-23 09:07, slice 3's program repeaters, moved into
# the column channel, took six streams down that channel and overflowed it. The east and west
# edges serve only where neither north nor south has rows. The band under the lowest row of slices
# holds the program ports' buffers, and cells moved into it as well failed legalisation
# (DPL-0036, 2026-12-23 15:20), so cells over that row go north. A cell that reaches a slice's
# east or west edge within 4 um still goes sideways: the delay buffer at slice 1's clock pin, in
# the slice's corner, went 82 um north, and its wire back to the pin broke the clock slew limit
# (107.6 ps at SS, tree of 2026-12-23 17:10).
proc clear_slices {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set gap [expr {[$block getDbUnitsPerMicron] * 3 / 2}]
  set edge_reach [expr {[$block getDbUnitsPerMicron] * 4}]

  # row spans by the row's bottom edge, and the row height
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [$box dy]
  }

  # slices, as {x_min y_min x_max y_max}, and the bottom of the lowest row of slices
  set slices {}
  set lowest [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set lowest [expr {min($lowest, [$box yMin])}]
    }
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set under [covering $slices $x $y]
    if {$under eq ""} {
      continue
    }
    lassign $under left bottom right top
    set width [$box getDX]
    set height [$box getDY]
    set south [list [$box xMin] [expr {$bottom - $gap - $height}]]
    set north [list [$box xMin] [expr {$top + $gap}]]
    set sides [list [expr {$left - $gap - $width}] [$box yMin] [expr {$right + $gap}] [$box yMin]]
    set best [nearest_free_place $slices $spans $row_height $die $box $sides]
    if {$best eq "" || [lindex $best 0] > $edge_reach} {
      if {$bottom <= $lowest} {
        set best [nearest_free_place $slices $spans $row_height $die $box $north]
      } else {
        set best [nearest_free_place $slices $spans $row_height $die $box [concat $south $north]]
      }
    }
    if {$best eq ""} {
      set best [nearest_free_place $slices $spans $row_height $die $box $sides]
    }
    if {$best eq ""} {
      set best [nearest_free_place $slices $spans $row_height $die $box $south]
    }
    if {$best ne ""} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  puts "clear_slices: moved $moved cells off the slices"
  return $moved
}

# nearest_free_place SLICES SPANS ROW_HEIGHT DIE BOX PLACES: of the lower-left corners PLACES
# ({x y ...}) for a cell of BOX's size, the nearest to BOX whose centre lies on a row and off
# every slice, as {distance x y}, or nothing
proc nearest_free_place {slices spans row_height die box places} {
  set width [$box getDX]
  set height [$box getDY]
  set best ""
  foreach {to_x to_y} $places {
    set centre_x [expr {$to_x + $width / 2}]
    set centre_y [expr {$to_y + $height / 2}]
    if {$centre_x < [$die xMin] || $centre_x > [$die xMax] || $centre_y < [$die yMin] || $centre_y > [$die yMax]} {
      continue
    }
    if {[covering $slices $centre_x $centre_y] ne "" || ![has_row $spans $row_height $centre_x $centre_y]} {
      continue
    }
    set distance [expr {abs($to_x - [$box xMin]) + abs($to_y - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $to_x $to_y]
    }
  }
  return $best
}

# covering BOXES X Y: the first box that holds the point, or nothing
proc covering {boxes x y} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return $box
    }
  }
  return ""
}

# has_row SPANS ROW_HEIGHT X Y: a row covers the point, so a cell can be placed there
proc has_row {spans row_height x y} {
  set bottom [expr {$row_height * ($y / $row_height)}]
  if {![dict exists $spans $bottom]} {
    return 0
  }
  foreach span [dict get $spans $bottom] {
    lassign $span left right
    if {$x >= $left && $x <= $right} {
      return 1
    }
  }
  return 0
}

# collapse_chains RADIUS: clear_slices moves each repeater that repair put over a slice to the
# nearer row channel, so a long route's repeaters pile up at the channel edges. In the placement of
# 2026-12-23 22:44, slice 7's program stream ran 186 um to its port through 17 buffers, 11 of them
# within 20 um of each other in one channel, at about 24 ps each. Along each run of buffers of
# which every one is the only load of the one before, a buffer that stands within RADIUS um of the
# last one kept goes, and the kept buffer drives its loads; a later repair_design sizes the kept
# buffer for its new wire. Only repeaters that repair added are taken: no port buffer, clock
# buffer, hold buffer, or cell of the netlist.
proc collapse_chains {radius} {
  set block [ord::get_db_block]
  set reach [expr {$radius * [$block getDbUnitsPerMicron]}]
  set doomed {}
  foreach inst [$block getInsts] {
    if {![chain_repeater $inst] || [chain_driver $inst] ne ""} {
      continue
    }
    # inst heads a run: walk it, keeping a buffer wherever the run has moved RADIUS away
    set kept $inst
    set current $inst
    while {[set next [chain_load $current]] ne ""} {
      if {[manhattan $kept $next] < $reach} {
        lappend doomed [$next getName]
      } else {
        set kept $next
      }
      set current $next
    }
  }
  puts "collapse_chains: [llength $doomed] repeaters within $radius um of the one before removed"
  if {[llength $doomed] > 0} {
    remove_buffers {*}$doomed
  }
}

# chain_repeater INST: a buffer that slew or timing repair added (its leaf name is one that repair
# gives), not a port buffer, not on a clock net and not for hold
proc chain_repeater {inst} {
  set leaf [lindex [split [$inst getName] /] end]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] in {FIRM LOCKED}} {
    return 0
  }
  if {![regexp {^(wire|rebuffer|split|load_slew|max_cap|max_length|buffer)[0-9]+$} $leaf]} {
    return 0
  }
  set output [chain_output $inst]
  return [expr {$output ne "" && [[$output getNet] getSigType] eq "SIGNAL"}]
}

# chain_output INST: the buffer's connected output terminal, or nothing
proc chain_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return $term
    }
  }
  return ""
}

# chain_load INST: the chain repeater that is the only load of INST's output, or nothing
proc chain_load {inst} {
  set output [chain_output $inst]
  if {$output eq "" || [llength [[$output getNet] getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach term [[$output getNet] getITerms] {
    if {$term ne $output && [$term isInputSignal]} {
      lappend loads [$term getInst]
    }
  }
  if {[llength $loads] == 1 && [chain_repeater [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return ""
}

# chain_driver INST: the chain repeater whose only load is INST, or nothing
proc chain_driver {inst} {
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal] && [chain_repeater [$other getInst]] && [chain_load [$other getInst]] eq $inst} {
        return [$other getInst]
      }
    }
  }
  return ""
}

# manhattan A B: the distance between two instances' origins, in database units
proc manhattan {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
