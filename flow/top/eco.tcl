# ECO on the routed wce_top

source flow/top/setup.tcl
source flow/common/clock_layers.tcl
source flow/common/eco.tcl

# margins over sign-off limits
set hold_margin 4.0
# An RVT twin adds a few ps at SS, and stage swap takes setup back with SLVT.
set setup_reserve 15.0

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
# moves no wire. Router violations make none either: an ECO route on the routed top, of only the
# changed nets and the violation net, rose to some 600 violations in its first pass and stopped on a
# pin without access point (DRT-1231), and a whole route takes as long as stage drt.
set block [ord::get_db_block]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
if {[llength $drt_nets] > 0} {
  puts "eco: [llength $drt_nets] nets in the detailed route's violations, left as routed: $drt_nets"
}

# hold by flavour
# A cell on a hold path that is LVT and keeps the setup reserve takes its RVT twin, whose footprint
# and pins are the same, so no wire moves. Each round takes every endpoint under the margin.
# Names are read off every path first, since a slack query ends the path objects' life.
proc hold_by_flavour {margin reserve rounds} {
  set swapped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $margin] {
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]] $cells]
    }
    set changed 0
    foreach entry $found {
      lassign $entry slack endpoint cells
      set taken {}
      foreach name [lreverse $cells] {
        if {![is_logic $name] || ![string match *_ASAP7_75t_L [inst_master $name]]} {
          continue
        }
        set pin [get_pins -of_objects [get_cells $name] -filter "direction==output"]
        if {[get_property [lindex $pin 0] slack_max] < $reserve} {
          continue
        }
        if {[swap_flavour $name R]} {
          lappend taken $name
          lappend swapped $name
          incr changed
        }
      }
      puts [format "eco: hold %.1f ps at %s, RVT: %s" $slack $endpoint [expr {$taken eq {} ? "none" : $taken}]]
    }
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}

set swapped {}
if {$hold_slack < $hold_margin} {
  set swapped [hold_by_flavour $hold_margin $setup_reserve 3]
}
write_swaps $build/reports/eco_swaps.txt $swapped
report_state "after hold swaps"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $build/reports/eco_hold.rpt

# The wires stand as routed, so the detailed route's SPEF still holds.
save_stage $build eco
file copy -force $build/drt.spef $build/eco.spef
set channel [open $build/reports/drt_violations.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
record_stage $build eco "drc $markers"
save_picture $build/eco.png
