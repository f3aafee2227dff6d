# Floorplan figures of the slice and top

set odb_path $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
set utilization_target 53.0
set utilization_tolerance 1.0
set channel_limit 12.0

if {$level ni {slice top}} {
  puts "floorplan_figures: FAIL, CHECK_LEVEL is $level, not slice or top"
  exit 1
}
if {![file exists $odb_path]} {
  puts "floorplan_figures: FAIL, $odb_path is missing"
  exit 1
}
read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set failures 0
puts [format "%-28s %10s %16s %s" figure value target verdict]

# slice starting utilization
# Cells, taps and macros over the core area must come within one point of 53%.
if {$level eq "slice"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  set ok [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-28s %9.1f%% %12.0f%% +-%.0f %s" utilization $utilization $utilization_target $utilization_tolerance [expr {$ok ? "ok" : "MISSED"}]]
  puts [format "FIGURE wce_slice_start_utilization %.1f %% cells, taps and macros over the core area of %s, before scan" $utilization $odb_path]
}

# top channels
# A channel is the gap from a slice to its nearest neighbour east or north whose span it shares, at
# most 12 um.
if {$level eq "top"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "wce_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 8} {
    incr failures
    puts "floorplan_figures: [llength $slices] slices, not 8"
  }
  set channels 0
  set widths {}
  foreach inst $slices {
    set box [$inst getBBox]
    foreach direction {east north} {
      set nearest ""
      foreach other $slices {
        set other_box [$other getBBox]
        if {$direction eq "east"} {
          set shared [expr {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]}]
          set gap [microns [expr {[$other_box xMin] - [$box xMax]}]]
        } else {
          set shared [expr {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]}]
          set gap [microns [expr {[$other_box yMin] - [$box yMax]}]]
        }
        if {$other ne $inst && $shared && $gap >= 0 && ($nearest eq "" || $gap < [lindex $nearest 1])} {
          set nearest [list [$other getName] $gap]
        }
      }
      if {$nearest eq ""} {
        continue
      }
      incr channels
      lappend widths [lindex $nearest 1]
      set ok [expr {[lindex $nearest 1] <= $channel_limit + 1e-6}]
      if {!$ok} {
        incr failures
      }
      puts [format "%-28s %8.3f um %13s %s" "[$inst getName] $direction" [lindex $nearest 1] "<= $channel_limit um" [expr {$ok ? "ok" : "MISSED"}]]
    }
  }
  if {$channels == 0} {
    incr failures
    puts "floorplan_figures: no channel between slices was found"
  } else {
    set condition "$channels gaps from a slice to its nearest neighbour east or north in $odb_path"
    puts [format "FIGURE wce_top_channel_width_max %.3f um %s" [tcl::mathfunc::max {*}$widths] $condition]
    puts [format "FIGURE wce_top_channel_width_min %.3f um %s" [tcl::mathfunc::min {*}$widths] $condition]
  }
}
if {$failures} {
  puts "floorplan_figures: FAIL, $failures figures miss their targets"
  exit 1
}
puts "floorplan_figures: PASS"
