# Clock insertion delay and skew of one level and corner

source scripts/kit/asap7.tcl
source flow/common/libraries.tcl

set odb_path $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set ::env(MODE) func
set ::clock_tree_built 1

if {![file exists $odb_path] || $level ni {slice top} || $corner ni {SS TT FF}} {
  puts "clock_figures: FAIL, needs CHECK_ODB (an existing database), CHECK_LEVEL slice or top, CHECK_CORNER SS, TT or FF"
  exit 1
}

# views of the corner
read_db $odb_path
source $::platform_dir/liberty_suppressions.tcl
read_kit_liberty "" $corner {L R SL} {fakeram_256x64}
if {$level eq "top"} {
  read_liberty build/wce_slice/abstract/wce_slice_$corner.lib
}
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
  read_sdc $::env(CHECK_SDC)
} else {
  read_sdc constraints/wce_$level.sdc
}

# parasitics
# Without CHECK_SPEF the parasitics, and so the figures, are estimates.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set source "extracted"
} else {
  set_kit_parasitics [lindex $::kit(${level}_clock_trunk_layers) 0]
  estimate_parasitics -placement
  set source "estimated from placement"
}

# latency of each clock, rising edges
with_output_to_variable latency_report {
  report_clock_latency -digits 1
}

# report cut into clock blocks
# Tcl takes a whole expression's greediness from its first quantifier, so one expression over all
# blocks would run from the first clock to the last.
proc clock_blocks {report} {
  set starts [regexp -all -indices -inline -line {^Clock \S+$} $report]
  set blocks {}
  for {set index 0} {$index < [llength $starts]} {incr index} {
    set from [lindex $starts $index 0]
    set to [expr {$index + 1 < [llength $starts] ? [lindex $starts [expr {$index + 1}] 0] - 1 : "end"}]
    set text [string range $report $from $to]
    regexp {^Clock (\S+)} $text -> clock
    lappend blocks $clock $text
  }
  return $blocks
}

# worst skew of a related pair
# Uncertainty and reconvergence pessimism are counted in.
proc skew_by_clock {check} {
  sta::redirect_string_begin
  report_clock_skew -$check -digits 1
  set report [sta::redirect_string_end]
  set found {}
  foreach {clock text} [clock_blocks $report] {
    if {![regexp "\\n\\s*(-?\[\\d.\]+) $check skew" $text -> skew]} {
      puts "clock_figures: FAIL, the $check skew of $clock could not be read"
      exit 1
    }
    dict set found $clock $skew
  }
  return $found
}
set setup_skews [skew_by_clock setup]
set hold_skews [skew_by_clock hold]

puts [format "%-10s %-6s %12s %12s %12s %12s   (%s parasitics)" clock corner latency_min latency_max setup_skew hold_skew $source]
set failures 0
set clocks 0
set figures {}
foreach {clock block} [clock_blocks $latency_report] {
  if {![regexp {rise -> rise.*?\n\s*([-.\d]+)\s+([-.\d]+)\s+latency} $block -> minimum maximum]} {
    puts "clock_figures: FAIL, the rising-edge latency of $clock could not be read"
    exit 1
  }
  if {![dict exists $setup_skews $clock] || ![dict exists $hold_skews $clock]} {
    puts "clock_figures: FAIL, no setup and hold skew could be read for $clock"
    exit 1
  }
  set setup_skew [dict get $setup_skews $clock]
  set hold_skew [dict get $hold_skews $clock]
  incr clocks
  set verdict ok
  if {[info exists ::env(CHECK_SKEW_MAX_PS)] && abs($setup_skew) > $::env(CHECK_SKEW_MAX_PS)} {
    set verdict "SKEW OVER"
  }
  if {[info exists ::env(CHECK_LATENCY_MAX_PS)] && $maximum > $::env(CHECK_LATENCY_MAX_PS)} {
    set verdict "LATENCY OVER"
  }
  if {$verdict ne "ok"} {
    incr failures
  }
  puts [format "%-10s %-6s %9.1f ps %9.1f ps %9.1f ps %9.1f ps %s" $clock $corner $minimum $maximum $setup_skew $hold_skew $verdict]
  lappend figures [list $clock $minimum $maximum $setup_skew $hold_skew]
}
set condition "rising edges at register clock pins, $corner corner, func mode, $source parasitics, $odb_path"
foreach figure $figures {
  lassign $figure clock minimum maximum setup_skew hold_skew
  puts [format "FIGURE wce_%s_clock_latency_min_%s_%s %.1f ps %s" $level $clock $corner $minimum $condition]
  puts [format "FIGURE wce_%s_clock_latency_max_%s_%s %.1f ps %s" $level $clock $corner $maximum $condition]
  puts [format "FIGURE wce_%s_clock_skew_setup_%s_%s %.1f ps worst related register pair, uncertainty and CRPR in, %s" $level $clock $corner $setup_skew $condition]
  puts [format "FIGURE wce_%s_clock_skew_hold_%s_%s %.1f ps worst related register pair, uncertainty and CRPR in, %s" $level $clock $corner $hold_skew $condition]
}
if {$clocks == 0} {
  puts "clock_figures: FAIL, no clock latency could be read"
  exit 1
}
if {$failures} {
  puts "clock_figures: FAIL, $failures clocks over their limits"
  exit 1
}
puts "clock_figures: PASS, $clocks clocks at $corner"
