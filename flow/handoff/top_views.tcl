# Timing views and abstract of wce_top

source scripts/kit/asap7.tcl
source flow/common/libraries.tcl
source $::platform_dir/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_DIR)
set build build/wce_top

read_kit_liberty "" $corner {L R SL} {fakeram_256x64}
read_liberty $::env(HANDOFF_SLICE_VIEWS)/wce_slice_$corner.lib
read_db $build/final.odb
read_spef $build/final.spef
read_sdc $::env(HANDOFF_MODEL_SDC)

# The model carries the top's own insertion delay, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name wce_top_$corner $out/wce_top_$corner.lib
puts "top_views: wrote $out/wce_top_$corner.lib"

# notch box
proc notch_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]
        && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]} {
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  error "top_views: the database has no notch at the die's north-east corner"
}

# abstract opened over the notch
# write_abstract_lef -bloat_occupied_layers covers the whole bounding box, and the kit's technology
# LEF has no overlap layer to draw the L with, so the obstructions are cut back here.
proc open_notch {file notch} {
  lassign $notch notch_x1 notch_y1 notch_x2 notch_y2
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set in_obstructions 0
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    }
    if {!$in_obstructions || ![regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
      lappend out $line
      continue
    }
    # Obstructions are clipped to the die, since pins and straps end 9 nm past it.
    set x1 [expr {max($x1, 0.0)}]
    set y1 [expr {max($y1, 0.0)}]
    set x2 [expr {min($x2, $notch_x2)}]
    set y2 [expr {min($y2, $notch_y2)}]
    set line [format "%s%.3f %.3f %.3f %.3f%s" $head $x1 $y1 $x2 $y2 $tail]
    if {$x2 <= $notch_x1 || $x1 >= $notch_x2 || $y2 <= $notch_y1 || $y1 >= $notch_y2} {
      lappend out $line
      continue
    }
    # rectangle less the notch
    set parts [list \
      [list $x1 $y1 $x2 [expr {min($y2, $notch_y1)}]] \
      [list $x1 [expr {max($y1, $notch_y2)}] $x2 $y2] \
      [list $x1 [expr {max($y1, $notch_y1)}] [expr {min($x2, $notch_x1)}] [expr {min($y2, $notch_y2)}]] \
      [list [expr {max($x1, $notch_x2)}] [expr {max($y1, $notch_y1)}] $x2 [expr {min($y2, $notch_y2)}]]]
    foreach part $parts {
      lassign $part left bottom right top
      if {$right > $left && $top > $bottom} {
        lappend out [format "%s%.3f %.3f %.3f %.3f%s" $head $left $bottom $right $top $tail]
      }
    }
    incr cut
  }
  if {!$cut} {
    error "top_views: no obstruction of $file covers the notch"
  }
  set channel [open $file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts "top_views: $cut obstructions opened over the notch [join $notch { }] um"
}

# abstract LEF at SS
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/wce_top.lef
  open_notch $out/wce_top.lef [notch_box]
  puts "top_views: wrote $out/wce_top.lef"
}
