# Stand-alone SDC of one level and mode

source scripts/kit/asap7.tcl
source flow/common/libraries.tcl
source $::platform_dir/liberty_suppressions.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set build build/$level
set out $::env(HANDOFF_SDC)

# SS views
read_kit_liberty "" SS {L R SL} {fakeram_256x64}
if {$level eq "wce_top"} {
  read_liberty $::env(HANDOFF_SLICE_VIEWS)/wce_slice_SS.lib
}
read_db $build/final.odb
read_spef $build/final.spef

# port budgets on the built tree
set ::clock_tree_built 1
set ::env(MODE) $mode
read_sdc constraints/$level.sdc
write_sdc -no_timestamp $out

# Untyped derate lines are split into cell and net derates again. write_sdc folds equal derates into
# one untyped line, which read back also derates every timing check.
set channel [open $out]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set written {}
set split 0
foreach line $lines {
  if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side value]} {
    lappend written "set_timing_derate -cell_delay $side $value" "set_timing_derate -net_delay $side $value"
    incr split
  } else {
    lappend written $line
  }
}
set channel [open $out w]
puts $channel [join $written "\n"]
close $channel
puts "handoff_sdc: wrote $out, $level in $mode; $split derates split into cell and net"
