# ECO on the routed wce_top

source flow/top/setup.tcl
source flow/common/clock_layers.tcl
source flow/common/eco.tcl

# margins over sign-off limits
set hold_margin 4.0
# BUFx2 LVT adds some 8 ps at FF for 21 ps at SS, and the reserve keeps 5 ps of setup after it.
set setup_reserve 26.0
set hold_cell BUFx2_ASAP7_75t_L

# The detailed route's SPEF is read, since extraction here would reorder the wires that the ECO's
# route starts from.
read_top_views
read_db $build/drt.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/drt.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_kit_parasitics $trunk_layer
set_dont_use $dont_use

# changed nets estimated from placement
est::set_parasitics_src placement

# state report
proc report_state {tag} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew misses" $tag $setup $hold [sta::max_slew_violation_count]]
}
report_state before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical_before.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $build/reports/eco_hold_before.rpt

# signal nets in the detailed route's violations
proc violation_nets {report} {
  set names {}
  if {![file exists $report]} {
    error "eco: $report is missing"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }
  return $names
}
set drt_nets [violation_nets $build/reports/drt_violations.rpt]

# Slew misses alone make no edits: stage swap brings slew drivers under the limit with SLVT, which
# moves no wire.
set block [ord::get_db_block]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$hold_slack >= 0.0 && [llength $drt_nets] == 0} {
  puts "eco: no hold miss and no router violation on the detailed route, no edits"
  save_stage $build eco
  file copy -force $build/drt.spef $build/eco.spef
  record_stage $build eco "drc 0"
  save_picture $build/eco.png
  exit
}
puts "eco: hold [format %.1f $hold_slack] ps; [llength $drt_nets] nets in the detailed route's violations: $drt_nets"

# planned repeaters released
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

set before [net_signatures]
set footprints [inst_footprints]

# incremental global route from here
# The slice master is shown as CORE to the router, as in stage grt.
set slice_master [[ord::get_db] findMaster wce_slice]
$slice_master setType CORE
global_route -start_incremental
$slice_master setType BLOCK
est::set_parasitics_src placement

# hold buffers at the failing pins
# Each round takes every endpoint under the margin, and puts one buffer at the load pin nearest the
# endpoint that keeps the setup reserve, placed at that pin, since a slice pin's instance location
# is the slice's corner.
proc top_hold_buffers {margin cell reserve rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Names are read off every path first, since a slack query ends the path objects' life.
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $margin] {
      set loads {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
          lappend loads [get_full_name $pin]
        }
      }
      lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]] $loads]
    }
    set chosen_pins {}
    foreach entry $found {
      lassign $entry slack endpoint loads
      set chosen ""
      foreach name [lreverse $loads] {
        if {[get_property [get_pins $name] slack_max] >= $reserve} {
          set chosen $name
          break
        }
      }
      if {$chosen eq ""} {
        puts [format "eco: hold %.1f ps at %s, no load pin keeps %.1f ps of setup" $slack $endpoint $reserve]
        continue
      }
      if {$chosen ni $chosen_pins} {
        lappend chosen_pins $chosen
        puts [format "eco: hold %.1f ps at %s, buffer ahead of %s" $slack $endpoint $chosen]
      }
    }
    if {[llength $chosen_pins] == 0} {
      break
    }
    foreach name $chosen_pins {
      set term [sta::sta_to_db_pin [get_pins $name]]
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name] -location [list $x $y] \
        -buffer_name eco_hold_$inserted -net_name eco_hold_${inserted}_net]
      incr inserted
    }
    estimate_parasitics -placement
  }
  puts "eco: $inserted hold buffers"
  return $inserted
}
top_hold_buffers $hold_margin $hold_cell $setup_reserve 3
report_state "after hold buffers"

# legalisation
# Unchanged cells stay. New cells keep a site clear on each side, since the router otherwise finds
# no pin access on untouched neighbours (DRT-1231).
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $footprints $name] && [dict get $footprints $name] eq [footprint [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend moving [string map {\\ ""} $name]
  }
}
puts "eco: [llength $moving] new or resized cells to place"
if {[llength $moving] > 0} {
  clear_slices
  set_placement_padding -instances [get_cells $moving] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells $moving] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets routed again: the changed ones and those of the detailed route's violations
set after [net_signatures]
set rerouted {}
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  lappend rerouted $name
}
foreach name $drt_nets {
  if {$name ni $rerouted} {
    lappend rerouted $name
  }
}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $rerouted] nets to route again: $rerouted"
$slice_master setType CORE
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt -allow_congestion
$slice_master setType BLOCK
lower_leaf_guides $::kit(clock_leaf_layers) {M5 M3 M6 M4 M7 M3}
set_routing_layers -signal $min_layer-$max_layer -clock [join $::kit(top_clock_trunk_layers) -]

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

proc route_eco {report log} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {detailed_route -output_drc $report -drc_report_iter_step 4 -droute_end_iter 20 -verbose 1} message]} {
      return
    }
    flush stdout
    set pin_name [access_error_pin $log]
    if {![string match *DRT-1231* $message] || $pin_name eq ""} {
      error $message
    }
    set term [$block findITerm $pin_name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "eco: DRT-1231 on $pin_name, which names no connected pin: $message"
    }
    set net [$term getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: detailed route stopped on $pin_name (DRT-1231); [$net getName] routed from scratch"
  }
  error "eco: detailed route stopped three times on pins without access point"
}
file delete -force $build/reports/eco_violations.rpt
route_eco $build/reports/eco_violations.rpt $build/logs/eco.log

# The router's own count is used, since its report lists at most 10,000 markers of each type.
set markers [detailed_route_num_drvs]
puts "eco: $markers violations left"

save_stage $build eco

# timing on the new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/eco_hold.rpt
report_tns -digits 1
report_state after

record_stage $build eco "drc $markers"
save_picture $build/eco.png
