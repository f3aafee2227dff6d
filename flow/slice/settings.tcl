# Shared settings of wce_slice

source scripts/kit/asap7.tcl
source flow/common/libraries.tcl
source flow/common/stage.tcl

set build $::env(SLICE_BUILD)
set sdc constraints/wce_slice.sdc
set_thread_count $::env(SLICE_THREADS)

# LVT flops and clock buffers, SLVT only in setup repair
set vt_tags {L R SL}
set macros {fakeram_256x64}

# outline
# The core stands two rows inside the die, so the rails at its edges stay whole.
set die_width 240.0
set die_height 80.2
set core_margin 0.54

# routing: signals M2-M6, clock trunks M5-M6, clock leaves M2-M4
set min_layer [lindex $::kit(slice_signal_layers) 0]
set max_layer [lindex $::kit(slice_signal_layers) end]
set trunk_layer [lindex $::kit(slice_clock_trunk_layers) 0]

# Clock wires are estimated on M3, the middle leaf layer, since most clock wire is leaf wire. On M5
# the estimate keeps leaf slews far under their routed figures.
set clock_estimate_layer [lindex $::kit(clock_leaf_layers) 1]

# open a stage at SS and FF
proc open_slice_stage {name} {
  global build sdc vt_tags macros clock_estimate_layer
  read_repair_corners $vt_tags $macros

  # propagated clocks from the tree on
  if {$name ni {floorplan pdn scan place}} {
    set ::clock_tree_built 1
  }
  load_stage $build $name $sdc
  set_kit_parasitics $clock_estimate_layer
}

# SRAMs from west to east
proc sram_row {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![regexp {^u_(logst|asm)/g_bank\\?\[(\d+)\\?\]} $name -> unit bank]} {
      error "sram_row: $name belongs to no known unit"
    }
    set unit_rank [expr {$unit eq "logst" ? 0 : 1}]
    lappend found [list $unit_rank $bank $inst]
  }

  # Tcl's sort is stable, so banks stay in order within each unit.
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $found]]
  set row {}
  foreach entry $sorted {
    lappend row [lindex $entry 2]
  }
  return $row
}

# placement
# The logic band below the SRAM row runs fuller than the core's mean.
set place_density 0.62

# cells kept from repair
# DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* ICG* *_ASAP7_75t_SL}

# SLVT for setup repair alone
proc setup_with_slvt {args} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -setup {*}$args
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
