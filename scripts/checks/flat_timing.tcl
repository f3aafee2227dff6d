# Flat timing of wce_top with its eight slices, in OpenSTA: both levels' netlists, the top's SPEF
# and each slice instance's SPEF by read_spef -path, under the top's constraints. Sign-off times the
# top on the slice's Liberty; this session times the paths that cross the slice boundary through
# both netlists and their wires. With FLAT_SLICE_LIB set, the same session times the top on that
# Liberty view of the slice instead, as sign-off does, so that the two can be compared pin by pin.
#
# One session is one mode at one corner: setup and hold at SS, hold at FF. It reports the worst
# slack of each path group, the worst path through a slice port, and the total negative slack, and
# writes the worst paths into FLAT_OUT. A report section that cannot be read fails the session, as
# do a net without parasitics and a negative slack.
#
# Run in sta from the project root: FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF,
# FLAT_SLICE_SPEF, FLAT_MODE (func or shift), FLAT_CORNER (SS or FF), FLAT_OUT (a folder),
# FLAT_PARASITICS (a few words on where the SPEF comes from, for the figures) and FLAT_CLOCKS:
# propagated (the default, for databases with their clock trees) or ideal (before the top's tree).
# FLAT_PIN_SLACKS names a file for the worst setup and hold slack through every slice pin.
#
# FLAT_SDC replaces constraints/wce_top.sdc, for example by the top's hand-off SDC. The project's
# SDC counts the port budgets from the mean clock arrival of every register that the session
# sees, and flat that includes the slices' own registers, deeper in the tree than the top's. So a
# session of the top on the slice's Liberty first writes the reference registers that it chose
# (FLAT_REFERENCE_OUT, a file of clock and pin), and the flat session reads them (FLAT_REFERENCE).
#
# Every driver of a loaded net must carry parasitics. Three kinds of driver are left out and
# counted: a driver whose net has no load, a tie cell's output (a constant, on no timed path), and,
# with ideal clocks only, a driver in a clock network, whose wires ideal clocks do not time.

source scripts/kit/asap7.tcl
source flow/common/libraries.tcl

set slice_count 8
set path_count 20

# fail MESSAGE: stop the session; the make target reads the verdict line
proc fail {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

# inputs
set slice_view [expr {[info exists ::env(FLAT_SLICE_LIB)] ? $::env(FLAT_SLICE_LIB) : ""}]
set slice_inputs [expr {$slice_view eq "" ? {FLAT_SLICE_NETLIST FLAT_SLICE_SPEF} : {FLAT_SLICE_LIB}}]
foreach name [concat {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_MODE FLAT_CORNER FLAT_OUT} $slice_inputs] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name [concat {FLAT_TOP_NETLIST FLAT_TOP_SPEF} $slice_inputs] {
  if {![file exists $::env($name)]} {
    fail "$name ($::env($name)) is missing"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift} || $corner ni {SS FF}} {
  fail "FLAT_MODE is $mode and FLAT_CORNER $corner, not func or shift and SS or FF"
}
set out $::env(FLAT_OUT)
file mkdir $out
set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "from the SPEF given"}]
set ::env(MODE) $mode
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
if {$clocks ni {ideal propagated}} {
  fail "FLAT_CLOCKS is $clocks, not ideal or propagated"
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]

# read_spef_file FILE ARGS: read_spef with the file's own divider. A SPEF whose divider is not '/'
# keeps slashes as part of flat names, as sign-off writes them; the timer must read it so.
proc read_spef_file {file args} {
  set divider /
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  set status [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$status} {
    fail "read_spef $args $file: $message"
  }
}

# read_parasitics SLICES: the top's SPEF, then the slice's SPEF into each slice instance
proc read_parasitics {slices} {
  read_spef_file $::env(FLAT_TOP_SPEF)
  if {$::slice_view ne ""} {
    return
  }
  foreach slice $slices {
    read_spef_file $::env(FLAT_SLICE_SPEF) -path [get_full_name $slice]
  }
}

# unannotated_drivers: the timer's list of drivers without parasitics, or with part of them
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> missing] ||
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fail "the parasitic annotation report could not be read"
  }
  # Drivers stand one space in; the loads that a partly annotated net misses stand two spaces in.
  set names {}
  foreach line [split $report \n] {
    if {[regexp {^ (\S+)\s*$} $line -> name]} {
      lappend names $name
    }
  }
  if {[llength $names] != $missing + $partial} {
    fail "the parasitic annotation report lists [llength $names] drivers of [expr {$missing + $partial}]"
  }
  return $names
}

# driver_kind NAME: unloaded, tie, clock or data, for a driver pin or input port by its name.
# A port's net carries the port's name; a clock port is a clock's source.
proc driver_kind {name} {
  set pin [get_pins -quiet $name]
  set port ""
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      fail "the driver $name of the annotation report is not in the design"
    }
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  # loads: every other pin on the net, a slice's port included, and the top's output ports
  set loads {}
  if {$net ne ""} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {$other ne $pin && [get_property $other direction] ne "output"} {
        lappend loads $other
      }
    }
    set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {![llength $loads]} {
    return unloaded
  }
  if {$port eq "" && [regexp {^TIE} [get_property [get_cells -of_objects $pin] ref_name]]} {
    return tie
  }
  if {$port ne ""} {
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq [get_full_name $port]} {
          return clock
        }
      }
    }
    return data
  }
  if {[llength [get_property $pin clocks]]} {
    return clock
  }
  return data
}

# check_annotation FILE CLOCKS: every loaded data net has parasitics; the drivers left out are
# counted, and every driver without parasitics is listed in FILE with its kind
proc check_annotation {file clocks} {
  set counts [dict create unloaded 0 tie 0 clock 0 data 0]
  set missing {}
  set listing {}
  foreach name [unannotated_drivers] {
    set kind [driver_kind $name]
    if {$kind eq "clock" && $clocks eq "propagated"} {
      set kind data
    }
    dict incr counts $kind
    if {$kind eq "data"} {
      lappend missing $name
    }
    lappend listing "$kind $name"
  }
  set channel [open $file w]
  puts $channel [join $listing \n]
  close $channel
  puts [format "annotation: %d drivers without parasitics; left out: %d with no load, %d tie cells, %d on ideal clocks" \
    [dict get $counts data] [dict get $counts unloaded] [dict get $counts tie] [dict get $counts clock]]
  if {[llength $missing]} {
    fail "[llength $missing] loaded nets without parasitics, first [lindex $missing 0], all in $file"
  }
}

# worst_by_group DELAY ARGS: {group slack ...} from the timer's one-line-a-group report, in ps;
# ARGS narrow the paths, as -through PINS does
proc worst_by_group {delay args} {
  sta::redirect_string_begin
  report_checks -path_delay $delay {*}$args -format slack_only -digits 1
  set report [sta::redirect_string_end]
  set found {}
  set table 0
  foreach line [split $report \n] {
    if {[regexp {^-+$} [string trim $line]]} {
      set table 1
      continue
    }
    if {$table && [regexp {^\s*(\S.*?)\s+(-?[\d.]+)\s*$} $line -> group slack]} {
      lappend found [string map {" " _} $group] $slack
    }
  }
  return $found
}

# worst_through PINS DELAY: the slack of the worst path through any of PINS, or "" if none
proc worst_through {pins delay} {
  set worst ""
  foreach {group slack} [worst_by_group $delay -through $pins] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# through_slack PIN DELAY: the worst slack of the paths through a slice pin. A view's pin is a leaf
# pin with a slack of its own. Flat, the pin is hierarchical and has none; its paths pass through
# the leaf pins of the slice's port net inside the slice: the loads of an input, the driver of an
# output.
proc through_slack {pin delay} {
  if {![get_property $pin is_hierarchical]} {
    return [get_property $pin slack_$delay]
  }
  set inside [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
  set prefix "[get_full_name [get_cells -of_objects $pin]]/"
  set worst ""
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
    if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $inside
        || [string first $prefix [get_full_name $leaf]] != 0} {
      continue
    }
    set slack [get_property $leaf slack_$delay]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : $worst}]
}

# pin_slack_ps VALUE: a pin's slack property (in the Liberty's ps) with one decimal, or "-" where
# no path passes
proc pin_slack_ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return -
  }
  return [format %.1f $value]
}

# total_negative DELAY: the total negative slack in ps
proc total_negative {delay} {
  sta::redirect_string_begin
  report_tns -$delay -digits 1
  set report [sta::redirect_string_end]
  if {![regexp {tns\s+\S*\s*(-?[\d.]+)} $report -> tns]} {
    fail "the total negative slack report could not be read: [string trim $report]"
  }
  return $tns
}

# views of the corner, both netlists linked flat, or the top's on the slice's Liberty
read_kit_liberty "" $corner {L R SL} {fakeram_256x64}
if {$slice_view eq ""} {
  read_verilog $::env(FLAT_SLICE_NETLIST)
} else {
  read_liberty $slice_view
}
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design wce_top]} {
  fail "wce_top does not link with the slice's [expr {$slice_view eq "" ? "netlist" : "Liberty"}]"
}
set slices [get_cells -filter "ref_name == wce_slice" *]
if {[llength $slices] != $slice_count} {
  fail "[llength $slices] slice instances, not $slice_count"
}

# Parasitics, then the constraints: the port budgets count from the mean clock arrival, which
# needs the wires. The SPEF is read again after the SDC, whose loads are timed right only then.
# Read twice with no timing update between, the slices' nets came out with more load than their
# SPEF gives, so a session with reference registers reads the SPEF once, after the SDC.
set sdc [expr {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne "" ? $::env(FLAT_SDC) : "constraints/wce_top.sdc"}]
if {![file exists $sdc]} {
  fail "FLAT_SDC ($sdc) is missing"
}
set referenced [expr {[info exists ::env(FLAT_REFERENCE)] && $::env(FLAT_REFERENCE) ne ""}]
if {!$referenced} {
  read_parasitics $slices
}
if {$referenced} {
  if {![file exists $::env(FLAT_REFERENCE)]} {
    fail "FLAT_REFERENCE ($::env(FLAT_REFERENCE)) is missing"
  }
  set ::wce_top_reference [dict create]
  set channel [open $::env(FLAT_REFERENCE)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+(\S+)$} $line -> clock pin]} {
      dict set ::wce_top_reference $clock $pin
    } elseif {[string trim $line] ne "" && ![string match #* $line]} {
      fail "FLAT_REFERENCE line not read: $line"
    }
  }
  close $channel
  if {![dict size $::wce_top_reference] && $clocks eq "propagated"} {
    fail "FLAT_REFERENCE ($::env(FLAT_REFERENCE)) names no reference register"
  }
  dict for {clock pin} $::wce_top_reference {
    if {[get_pins -quiet $pin] eq ""} {
      fail "the reference register pin $pin of $clock is not in the flat design"
    }
    puts "reference: $clock from $pin, as the top's own session"
  }
}
read_sdc $sdc
read_parasitics $slices

# the reference registers that the SDC chose, for a flat session of the same mode and corner
if {[info exists ::env(FLAT_REFERENCE_OUT)] && $::env(FLAT_REFERENCE_OUT) ne ""} {
  if {$slice_view eq ""} {
    fail "FLAT_REFERENCE_OUT needs the top on the slice's Liberty (FLAT_SLICE_LIB)"
  }
  set lines {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    lappend lines "$clock $pin"
  }
  if {![llength $lines] && $clocks eq "propagated"} {
    fail "the SDC chose no reference register in $mode at $corner"
  }
  set channel [open $::env(FLAT_REFERENCE_OUT) w]
  puts $channel "# reference registers of the port budgets, wce_top on [file tail $slice_view], $mode at $corner"
  puts $channel [join $lines \n]
  close $channel
  puts "flat_timing: REFERENCE, [llength $lines] reference registers written to $::env(FLAT_REFERENCE_OUT)"
  exit 0
}
check_annotation $out/${mode}_${corner}_unannotated.txt $clocks

# the slice ports, for the paths that cross the boundary
set boundary [get_pins -of_objects $slices -filter "direction != internal"]

# reports
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
puts [format "%-6s %-6s %-6s %-28s %10s" mode corner check group slack_ps]
set failures 0
set figures {}
foreach delay $checks {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set groups [worst_by_group $delay]
  if {![llength $groups]} {
    fail "the $check report by path group could not be read"
  }
  set crossing [worst_through $boundary $delay]
  if {$crossing eq ""} {
    fail "the $check report of paths through the slice ports could not be read"
  }
  set tns [total_negative $delay]
  set worst ""
  foreach {group slack} [concat $groups [list slice_ports $crossing]] {
    set verdict [expr {$slack >= 0 ? "ok" : "VIOLATED"}]
    if {$slack < 0} {
      incr failures
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    puts [format "%-6s %-6s %-6s %-28s %10.1f %s" $mode $corner $check $group $slack $verdict]
  }
  puts [format "%-6s %-6s %-6s %-28s %10.1f" $mode $corner $check total_negative_slack $tns]
  lappend figures [list $check $worst $tns]

  # the worst paths, in full, beside the summary
  report_checks -path_delay $delay -group_path_count $path_count -fields {slew cap fanout} -digits 1 \
    > $out/${mode}_${corner}_${check}.rpt
  report_checks -path_delay $delay -through $boundary -group_path_count $path_count -fields {slew cap fanout} -digits 1 \
    > $out/${mode}_${corner}_${check}_slice_ports.rpt
}

# slack through each slice pin, for the comparison of views and flat timing
if {[info exists ::env(FLAT_PIN_SLACKS)]} {
  set channel [open $::env(FLAT_PIN_SLACKS) w]
  puts $channel "# pin direction setup_ps hold_ps; $mode at $corner, [expr {$slice_view eq "" ? "flat" : "views $slice_view"}]"
  foreach pin [get_pins -of_objects $slices -filter "direction != internal"] {
    set direction [get_property $pin direction]
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set setup [expr {$corner eq "SS" ? [through_slack $pin max] : "-"}]
    set hold [through_slack $pin min]
    puts $channel [format "%s %s %s %s" [get_full_name $pin] $direction [pin_slack_ps $setup] [pin_slack_ps $hold]]
  }
  close $channel
}

set level [expr {$slice_view eq "" ? "flat wce_top with $slice_count wce_slice" : "wce_top on the slice view [file tail $slice_view]"}]
if {$sdc ne "constraints/wce_top.sdc"} {
  append level ", [file tail $sdc]"
}
set condition "$level, $mode mode, $corner corner, $clocks clocks, parasitics $parasitics"
foreach figure $figures {
  lassign $figure check worst tns
  puts [format "FIGURE wce_flat_%s_slack_%s_%s %.1f ps worst of all path groups, %s" $check $mode $corner $worst $condition]
  puts [format "FIGURE wce_flat_%s_tns_%s_%s %.1f ps %s" $check $mode $corner $tns $condition]
}
if {$failures} {
  fail "$failures path groups with negative slack in $mode at $corner"
}
puts "flat_timing: PASS, $mode at $corner"
