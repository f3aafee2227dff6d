# Stand-alone check of a hand-off SDC

source scripts/kit/asap7.tcl
source flow/common/libraries.tcl

set level $::env(HANDOFF_LEVEL)
set file $::env(HANDOFF_SDC)
set netlist $::env(HANDOFF_NETLIST)

proc fail {message} {
  puts "check_sdc: FAIL, $message"
  exit 1
}

if {![file exists $file]} {
  fail "$file is missing"
}
set channel [open $file]
set text [read $channel]
close $channel

# text
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*source\M} $line]} {
    fail "$file:$number sources a file: $line"
  }
  if {[regexp {(\$::env|\$env|FLOW_HOME|(^|[\s\{"\[])(/|scripts/|constraints/|flow/|build/))} $line match]} {
    fail "$file:$number names a path or variable ($match): [string range $line 0 120]"
  }
}

# load
read_kit_liberty "" SS {L R SL} {fakeram_256x64}
if {$level eq "wce_top"} {
  read_liberty $::env(HANDOFF_SLICE_VIEWS)/wce_slice_SS.lib
}
read_verilog $netlist
if {![link_design $level]} {
  fail "$level does not link from $netlist"
}
if {[catch {read_sdc $file} message]} {
  fail "$file does not load: $message"
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
if {![llength $clocks]} {
  fail "$file creates no clock"
}
puts "check_sdc: PASS, $file loads on $netlist with clocks [join $clocks {, }], $number lines, no source and no path"
