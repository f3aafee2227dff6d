# Shared settings of wce_top

source scripts/kit/asap7.tcl
source flow/common/libraries.tcl
source flow/common/stage.tcl

set build $::env(TOP_BUILD)
set abstract $::env(SLICE_ABSTRACT)
set sdc constraints/wce_top.sdc
set_thread_count $::env(TOP_THREADS)

# LVT flops and clock buffers, no SLVT
set vt_tags {L R}

# routing: signals M2-M7, clock trunks M6-M7, clock leaves M2-M4
set min_layer [lindex $::kit(top_signal_layers) 0]
set max_layer [lindex $::kit(top_signal_layers) end]
set trunk_layer [lindex $::kit(top_clock_trunk_layers) 0]

# cells kept from repair
# DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG*}

# kit and slice views at SS and FF
proc read_top_views {} {
  global vt_tags abstract
  read_repair_corners $vt_tags {}
  read_liberty -corner slow $abstract/wce_slice_SS.lib
  read_liberty -corner fast $abstract/wce_slice_FF.lib
}

# open a stage
proc open_top_stage {name} {
  global build sdc trunk_layer dont_use
  read_top_views

  # propagated clocks from the tree on
  if {$name ni {floorplan pdn scan place}} {
    set ::clock_tree_built 1
  }
  load_stage $build $name $sdc
  set_kit_parasitics $trunk_layer
  set_dont_use $dont_use
}

# repeaters off the slices
# Repair drops buffers over slices, where no row lies. Each such cell moves out across the slice's
# nearer north or south edge that faces free rows. Over a slice the top routes on M7 alone, which
# runs north-south, so a cell moved east or west pulls its wires across the slice on no layer. The
# band under the lowest row of slices holds the program port buffers, so cells over that row go
# north. A cell within 4 um of a slice's east, west or south edge still goes that way, since a long
# way north breaks the slew limit on its wire back: a buffer that repair puts at a program pin
# otherwise doubles its net across the slice and back.
proc clear_slices {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set gap [expr {[$block getDbUnitsPerMicron] * 3 / 2}]
  set edge_reach [expr {[$block getDbUnitsPerMicron] * 4}]

  # row spans and row height
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [$box dy]
  }

  # slice boxes and the lowest slice row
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
      if {$bottom <= $lowest && [$box yMin] - $bottom > $edge_reach} {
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

# nearest free place off the slices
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

# first box holding a point
proc covering {boxes x y} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return $box
    }
  }
  return ""
}

# row under a point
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

# repeater piles collapsed
# clear_slices moves each repeater over a slice to the nearer row channel, so a long route's
# repeaters pile up at the channel edges. Along each run of sole-load buffers, a buffer within
# RADIUS um of the last one kept goes, and a later repair_design sizes the kept one for its new
# wire. Only repeaters that repair added are taken.
proc collapse_chains {radius} {
  set block [ord::get_db_block]
  set reach [expr {$radius * [$block getDbUnitsPerMicron]}]
  set doomed {}
  foreach inst [$block getInsts] {
    if {![chain_repeater $inst] || [chain_driver $inst] ne ""} {
      continue
    }
    # walk a run from its head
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

# repeater added by repair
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

# connected output terminal
proc chain_output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return $term
    }
  }
  return ""
}

# next repeater in a chain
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

# previous repeater in a chain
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

# Manhattan distance of two instances
proc manhattan {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
