# Timing view of one corner and the abstract LEF of wce_slice, from the placed or final database.
# Each corner has a session of its own, since with several corners loaded every view takes the slow
# corner's clock-to-output. The SDC leaves out the port drivers, whose delay would enter every arc.

source flow/slice/settings.tcl

set source $::env(SOURCE_STAGE)
set corner $::env(VIEW_CORNER)
# The views go to ABSTRACT_DIR (mk/slice.mk names one folder per source stage), or build/wce_slice/abstract.
set abstract $build/abstract
if {[info exists ::env(ABSTRACT_DIR)]} {
  set abstract $::env(ABSTRACT_DIR)
}

source $::platform_dir/liberty_suppressions.tcl
read_kit_liberty "" $corner $vt_tags $macros
read_db $build/$source.odb

# The placed database has no tree yet, so its clock is ideal.
if {$source ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc

# The top applies its own derates to the slice's arcs, so the views carry none.
unset_timing_derate
set_kit_parasitics $clock_estimate_layer
if {[file exists $build/$source.spef]} {
  read_spef $build/$source.spef
} else {
  estimate_parasitics -placement
}

# The model carries the slice's own insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name wce_slice_$corner $abstract/wce_slice_$corner.lib
report_checks -path_delay max -digits 1 > $build/reports/abstract_${source}_$corner.rpt

# pin_band_edges: {east south}, the inner edges in um of the pin access bands that the floorplan
# obstructed (flow/slice/pins.tcl): the west edge of the obstructions that reach the die's east
# edge, and the north edge of those that reach its south edge
proc pin_band_edges {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set east [$die xMax]
  set south [$die yMin]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
      set east [expr {min($east, [$box xMin])}]
    } elseif {[$box yMin] == [$die yMin] && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
      set south [expr {max($south, [$box yMax])}]
    }
  }
  if {$east == [$die xMax] || $south == [$die yMin]} {
    error "abstract: the database has no pin access band on its east or south edge"
  }
  return [list [expr {$east / double($dbu)}] [expr {$south / double($dbu)}]]
}

# clip_obstructions FILE EAST SOUTH: the abstract's obstructions end at the pin access bands, so
# that the top sees the pins there free to reach. write_abstract_lef -bloat_occupied_layers covers
# the whole outline, pins included, on every layer that holds a shape.
proc clip_obstructions {file east south} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set in_obstructions 0
  set clipped 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
      set x2 [expr {min($x2, $east)}]
      set y1 [expr {max($y1, $south)}]
      if {$x2 <= $x1 || $y2 <= $y1} {
        continue
      }
      set line "$head[format_micron $x1] [format_micron $y1] [format_micron $x2] [format_micron $y2]$tail"
      incr clipped
    }
    lappend out $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "abstract: $clipped obstructions end at the pin bands (east [format_micron $east] um, south [format_micron $south] um)"
}

# format_micron VALUE: VALUE in um without trailing zeros, on the 1 nm grid
proc format_micron {value} {
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  return $text
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract/wce_slice.lef
  clip_obstructions $abstract/wce_slice.lef {*}[pin_band_edges]
}
