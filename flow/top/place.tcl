# Placement of wce_top: port buffers, timing-driven global placement of the top logic inside its
# fence at the inner corner, repair of slew, load and setup with repeaters in the channels, and
# legalisation.

source flow/top/setup.tcl
open_top_stage scan
set block [ord::get_db_block]

# Every port that switches gets a buffer of its own, held at its pin while the logic is placed, so
# that repair sees the long wires behind the buffers and none on the port nets.
buffer_ports -inputs -outputs
set pinned {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$pin xMin] [$pin yMin]
  $inst setPlacementStatus FIRM
  lappend pinned $inst
}

# global placement
global_placement -timing_driven -routability_driven -skip_io -density 0.6 -bin_grid_count 256
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# Legalisation keeps every cell outside a group out of its region, repair's repeaters too. The
# fences of the top logic and the program stages have placed their cells, so they go before
# legalisation and repair.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# The program stages of slices 6 and 7 move into their row channels (Design review S10), clear of
# the slices' cell halo of two rows and one more row.
source flow/top/stages.tcl
place_program_stages 3

# driver_of TERM: the instance that drives the net of TERM
proc driver_of {term} {
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "place: [[$term getNet] getName] has no driver"
}

# reset_cells SLICE: the slice's reset register and the inverter behind it (the scan flops have
# only QN), walking back from the slice's reset pin through single-input cells
proc reset_cells {slice} {
  set cells {}
  set inst [driver_of [$slice findITerm rst_n]]
  while {![[$inst getMaster] isSequential]} {
    lappend cells $inst
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1 || [llength $cells] > 2} {
      error "place: the reset pin of [$slice getName] is not driven by a register through a buffer or inverter"
    }
    set inst [driver_of [lindex $inputs 0]]
  }
  lappend cells $inst
  return $cells
}

# place_reset_registers: each slice's reset register moves beside the slice's reset pin, into the
# channel. The slice's reset budget leaves no time for a top route, so the long route from the
# synchroniser lies ahead of the register, which has the whole cycle for it.
proc place_reset_registers {} {
  set block [ord::get_db_block]
  set gap [expr {[$block getDbUnitsPerMicron] * 3 / 2}]
  foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock]} {
      continue
    }
    set pin_box [[$slice findITerm rst_n] getBBox]
    set slice_box [$slice getBBox]
    foreach cell [reset_cells $slice] {
      if {[$pin_box xMin] - [$slice_box xMin] > [$slice_box xMax] - [$pin_box xMax]} {
        set x [expr {[$slice_box xMax] + $gap}]
      } else {
        set x [expr {[$slice_box xMin] - $gap - [[$cell getMaster] getWidth]}]
      }
      $cell setLocation $x [$pin_box yMin]
      puts "place: [$cell getName] beside the reset pin of [$slice getName]"
    }
  }
}
place_reset_registers

# port_ties: tie cells whose every load is a port buffer held at its pin
proc port_ties {pinned} {
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        foreach load [[$term getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [$load getInst]
          }
        }
      }
    }
    set at_ports [expr {[llength $loads] > 0}]
    foreach load $loads {
      if {$load ni $pinned} {
        set at_ports 0
      }
    }
    if {$at_ports} {
      dict set ties $inst $loads
    }
  }
  return $ties
}

# A tie cell that holds only ports at a constant stands among their buffers. Repair leaves
# constant nets alone, so from the fence its wire would reach the edge at several hundred ps of slew.
dict for {tie loads} [port_ties $pinned] {
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $tie setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  puts "place: [$tie getName] moved beside the [llength $loads] port buffers that it drives"
}
detailed_placement
estimate_parasitics -placement

# Slew, capacitance and fanout, then legal places. Repair puts repeaters along each route, also
# over the slices, and clear_slices moves those into the channels. That can stretch a wire again,
# so a second round repairs what the moves broke. Further rounds only stack repeaters on the
# nets whose repeaters moved, which makes long chains of small steps.
# The repeaters that the moves pile up in a channel go again (collapse_chains), and the repair
# that follows sizes the one kept for the whole crossing.
set chain_radius 15.0
foreach round {1 2} {
  repair_design -slew_margin 10 -cap_margin 10
  clear_slices
  collapse_chains $chain_radius
  detailed_placement
  estimate_parasitics -placement
}

# Setup only: hold waits for the clock tree. The first pass may remove repeaters on critical
# nets, and the slew repair that follows puts back those that the limit needs.
repair_timing -setup -repair_tns 100
clear_slices
collapse_chains $chain_radius
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
clear_slices
detailed_placement
estimate_parasitics -placement

# The second pass keeps the repeaters, so the slew repair stands. Its piles go too, and a last
# slew repair sizes what remains.
repair_timing -setup -repair_tns 100 -skip_buffer_removal
clear_slices
collapse_chains $chain_radius
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
clear_slices
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage $build place

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
report_tns -digits 1
report_worst_slack -max -digits 1

record_stage $build place -
save_picture $build/place.png
