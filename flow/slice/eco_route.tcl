# Legalisation and routing of an edit on the routed slice

# Unchanged cells stay. New and resized cells keep a site clear on each side, since a changed
# neighbour can leave a pin of an untouched net without access (DRT-1231).
proc place_changed_cells {footprints tag} {
  set locked {}
  set moving {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $footprints $name] && [dict get $footprints $name] eq [footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      lappend moving [string map {\\ ""} $name]
    }
  }
  puts "$tag: [llength $moving] new or resized cells to place"
  set_placement_padding -instances [get_cells $moving] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells $moving] -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# wires off the nets whose pins changed
proc unroute_changed_nets {before} {
  set block [ord::get_db_block]
  set rerouted {}
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  return $rerouted
}

# A DRT-1231 stop on an untouched net beside a moved cell takes that net's wires too and routes
# again, three stops at most. Tcl gets only the error code, so the pin is read from the stage's log.
proc access_error_pin {log} {
  set channel [open $log]
  set text [read $channel]
  close $channel
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} {
    return ""
  }
  return [lindex $pins end]
}

proc route_eco {report log tag} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} {
      return
    }
    flush stdout
    set pin_name [access_error_pin $log]
    if {![string match *DRT-1231* $message] || $pin_name eq ""} {
      error $message
    }
    set term [$block findITerm $pin_name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "$tag: DRT-1231 on $pin_name, which names no connected pin: $message"
    }
    set net [$term getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "$tag: detailed route stopped on $pin_name (DRT-1231); [$net getName] routed from scratch"
  }
  error "$tag: detailed route stopped three times on pins without access point"
}

# router markers in a report
proc marker_count {report} {
  set markers 0
  if {[file exists $report]} {
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  return $markers
}

# changed clock nets onto their layers
# The router's repair passes leave a guide wherever that is cheaper, clock nets included, so a
# changed clock net that left its layers loses its wire and routes again, at most twice, as in
# stage drt. Only nets of this edit are taken; the repair passes can also move a neighbouring
# clock net off its layers, which this does not catch.
proc route_clock_layers {changed def report log tag} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach name $changed {
    dict set names [string map {\\ ""} $name] $name
  }
  set off {}
  for {set round 0} {$round <= 2} {incr round} {
    write_def $def
    set off [lmap name [off_layer_clock_nets $def clk $::kit(slice_clock_trunk_layers) $::kit(clock_leaf_layers)] {
      expr {[dict exists $names $name] ? $name : [continue]}
    }]
    puts "$tag: round $round, [llength $off] changed clock nets off their layers"
    if {[llength $off] == 0 || $round == 2} {
      break
    }
    foreach name $off {
      set net [$block findNet [dict get $names $name]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    route_eco $report $log $tag
  }
  file delete $def
  return $off
}
