# Timing views and abstract LEF of wce_slice

source flow/slice/settings.tcl

set source $::env(SOURCE_STAGE)
set corner $::env(VIEW_CORNER)
# output folders
set abstract $build/abstract
if {[info exists ::env(ABSTRACT_DIR)]} {
  set abstract $::env(ABSTRACT_DIR)
}
set reports $build/reports
if {[info exists ::env(ABSTRACT_REPORTS)]} {
  set reports $::env(ABSTRACT_REPORTS)
}

source $::platform_dir/liberty_suppressions.tcl
read_kit_liberty "" $corner $vt_tags $macros
read_db $build/$source.odb

# ideal clock before the tree
if {$source ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc

set_kit_parasitics $clock_estimate_layer
if {[file exists $build/$source.spef]} {
  read_spef $build/$source.spef
} else {
  estimate_parasitics -placement
}

# The model carries the slice's own insertion delay, not a source latency. write_timing_model sets
# the SDC's derates aside, and the top derates the clock-to-output arcs itself.
set_clock_latency -source 0 [all_clocks]
set view $abstract/wce_slice_$corner.lib
write_timing_model -library_name wce_slice_$corner $view
report_checks -path_delay max -digits 1 > $reports/abstract_${source}_$corner.rpt

# check arcs
# write_timing_model measures setup and hold at an ideal edge without derates, and the top derates
# no check arcs. The checks are measured again with the derates, over a range of data slews, and
# replace the model's scalars as tables.
set check_slews [list 0.0 [expr {$::kit(max_transition_data) / 2}] $::kit(max_transition_data) [expr {2 * $::kit(max_transition_data)}]]
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "abstract: the check arcs are measured against one clock, and the SDC makes [llength $clocks]"
}
set clock_ports {}
foreach clock_source [get_property [lindex $clocks 0] sources] {
  lappend clock_ports {*}[get_ports -quiet [get_full_name $clock_source]]
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  }
}
unset_input_delay $data_inputs
set_input_delay 0 -clock [lindex $clocks 0] $data_inputs
set_clock_uncertainty 0 $clocks

# check margins per slew
proc check_margins {check} {
  global check_slews data_inputs clock_ports
  set period [get_property [lindex [all_clocks] 0] period]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  # The earliest capture clock binds setup, the latest hold.
  set clock_slew [expr {$check eq "setup" ? 0.0 : $::kit(max_transition_clock)}]
  set_input_transition $clock_slew $clock_ports
  set margins {}
  foreach slew $check_slews {
    set_input_transition $slew $data_inputs
    foreach port $data_inputs {
      set name [get_name $port]
      foreach edge {rise fall} {
        set slack [get_property $port slack_${delay}_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
          continue
        }
        set margin [expr {$check eq "setup" ? $period - $slack : -$slack}]
        dict lappend margins "$name $edge" $margin
      }
    }
  }
  return $margins
}

# Liberty values string
proc format_values {margins} {
  set text {}
  foreach margin $margins {
    lappend text [format %.5f $margin]
  }
  return [join $text ", "]
}

# checks as slew tables
proc rewrite_checks {file setup hold} {
  global check_slews
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set index "index_1(\"[format_values $check_slews]\");"
  set out {}
  set pin ""
  set check ""
  set replaced 0
  set widened 0
  set widest {0 ""}
  for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*cell\s*\(} $line]} {
      lappend out "  lu_table_template(check_slew) \{" "    variable_1 : constrained_pin_transition;" "    $index" "  \}"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
      regexp {values\("([^"]+)"\)} [lindex $lines [incr number]] -> model
      incr number
      set measured [expr {$check eq "setup" ? $setup : $hold}]
      if {![dict exists $measured "$pin $edge"]} {
        error "abstract: no $check margin measured for $pin ($edge), which the model times"
      }
      set margins [dict get $measured "$pin $edge"]
      if {[llength $margins] != [llength $check_slews]} {
        error "abstract: [llength $margins] $check margins for $pin ($edge), [llength $check_slews] slews"
      }
      set zero_slew [lindex $margins 0]
      if {$zero_slew < $model - 0.05} {
        error "abstract: the $check margin of $pin ($edge) measured with derates, [format %.1f $zero_slew] ps, is narrower than the model's [format %.1f $model] ps"
      }
      if {$zero_slew > $model + 0.05} {
        incr widened
      }
      if {$zero_slew - $model > [lindex $widest 0]} {
        set widest [list [expr {$zero_slew - $model}] "$pin $check $edge"]
      }
      lappend out "$indent${edge}_constraint(check_slew) \{" "$indent  $index" "$indent  values(\"[format_values $margins]\");" "$indent\}"
      incr replaced
      continue
    }
    lappend out $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts [format "abstract: %d check arcs as tables over data slews %s ps; %d wider than the model at 0 ps, most %.1f ps (%s)" \
    $replaced [join $check_slews /] $widened {*}$widest]
}

set setup_margins [check_margins setup]
set hold_margins [check_margins hold]
rewrite_checks $view $setup_margins $hold_margins

# clock to output
# write_timing_model keeps each output's slowest path for both checks. The arcs are measured again
# without derates, the slowest path at the 45 ps clock slew for SS and TT and the fastest at an
# ideal edge for FF, and each delay table moves by the difference. The FF view is then optimistic
# for setup at FF, which no check binds.
unset_timing_derate
set data_outputs [all_outputs]
unset_output_delay $data_outputs
set_output_delay 0 -clock [lindex $clocks 0] $data_outputs
set_input_transition 0.0 $data_inputs

# output arrivals from slack
proc output_arrivals {delay clock_slew} {
  global data_outputs clock_ports
  set_input_transition $clock_slew $clock_ports
  set period [get_property [lindex [all_clocks] 0] period]
  set arrivals {}
  foreach port $data_outputs {
    foreach edge {rise fall} {
      set slack [get_property $port slack_${delay}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      dict set arrivals "[get_name $port] $edge" [expr {$delay eq "max" ? $period - $slack : $slack}]
    }
  }
  return $arrivals
}

# clock-to-output arcs shifted
proc shift_outputs {file shifts} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set pin ""
  set in_arc 0
  set moved 0
  set extreme {0.0 ""}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set in_arc 0
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
      set in_arc 1
    } elseif {[regexp {timing_type :} $line]} {
      set in_arc 0
    } elseif {$in_arc && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set current $edge
    } elseif {$in_arc && [info exists current] && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
      if {![dict exists $shifts "$pin $current"]} {
        error "abstract: no clock-to-output arrival measured for $pin ($current), which the model times"
      }
      set shift [dict get $shifts "$pin $current"]
      set shifted {}
      foreach value [split $values ","] {
        lappend shifted [format %.5f [expr {[string trim $value] + $shift}]]
      }
      set line "$head[join $shifted {,}]$tail"
      if {abs($shift) > abs([lindex $extreme 0])} {
        set extreme [list $shift "$pin $current"]
      }
      incr moved
      unset current
    } elseif {[regexp {_transition\(} $line]} {
      unset -nocomplain current
    }
    lappend out $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts [format "abstract: %d clock-to-output delay tables moved, most %.1f ps (%s)" $moved {*}$extreme]
}

set model_arrivals [output_arrivals max 0.0]
if {$corner eq "FF"} {
  set measured [output_arrivals min 0.0]
} else {
  set measured [output_arrivals max $::kit(max_transition_clock)]
}
set shifts {}
dict for {key arrival} $measured {
  if {![dict exists $model_arrivals $key]} {
    error "abstract: $key has a [expr {$corner eq "FF" ? "min" : "max"}] arrival and no max arrival"
  }
  dict set shifts $key [expr {$arrival - [dict get $model_arrivals $key]}]
}
shift_outputs $view $shifts

# inner edges of the pin bands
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

# obstructions clipped at the pin bands
# write_abstract_lef -bloat_occupied_layers covers the whole outline, pins included, so the
# obstructions are cut back for the top to reach the pins.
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

# um on the 1 nm grid
proc format_micron {value} {
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  return $text
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract/wce_slice.lef
  clip_obstructions $abstract/wce_slice.lef {*}[pin_band_edges]
}
