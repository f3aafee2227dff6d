# Drivers of the top's spans over a slice

# No repeater stands over a slice, and the buses there run at minimum pitch: run D's extracted M7
# read 0.24 fF/um on them against the platform's 0.147, so repair's BUFx3 missed the slew limit on
# its 85 um crossings. A buffer whose single load lies across a slice's full height or width, both
# ends within the slice's other span, takes BUFx16f, or BUFx24 if it is a BUFx16f already.
proc size_slice_spans {} {
  set block [ord::get_db_block]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set sized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver ""
    set load ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      } else {
        set load $term
      }
    }
    if {$driver eq "" || $load eq "" || [[[$load getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set pin [get_pins -quiet $name/[[$driver getMTerm] getName]]
    if {$pin eq "" || [llength [get_property $pin clocks]] > 0} {
      continue
    }
    set x1 [[$inst getBBox] xMin]
    set y1 [[$inst getBBox] yMin]
    set x2 [[[$load getInst] getBBox] xMin]
    set y2 [[[$load getInst] getBBox] yMin]
    set crossing 0
    foreach box $slices {
      lassign $box xl yl xh yh
      set vertical [expr {min($y1, $y2) <= $yl && max($y1, $y2) >= $yh && min($x1, $x2) >= $xl && max($x1, $x2) <= $xh}]
      set horizontal [expr {min($x1, $x2) <= $xl && max($x1, $x2) >= $xh && min($y1, $y2) >= $yl && max($y1, $y2) <= $yh}]
      if {$vertical || $horizontal} {
        set crossing 1
        break
      }
    }
    if {!$crossing} {
      continue
    }
    set twins [stronger_twins $master]
    if {[llength $twins] == 0} {
      continue
    }
    set twin [lindex $twins end]
    if {[regexp {_ASAP7_75t_([LR])$} $master -> tag] && "BUFx16f_ASAP7_75t_$tag" in $twins} {
      set twin BUFx16f_ASAP7_75t_$tag
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    incr sized
  }
  puts "spans: $sized drivers of spans over a slice upsized"
}
