# Cell counts after synthesis

source flow/slice/settings.tcl

read_kit_lefs $vt_tags $macros
read_verilog $build/synth.v
link_design wce_slice

set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 ties 0 macros 0]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  switch -glob $name {
    DFF* -
    SDF* {dict incr counts flops}
    ICG* {dict incr counts clock_gates}
    BUF* {dict incr counts buffers}
    TIE* {dict incr counts ties}
  }
}
lassign [cell_counts] cells area slvt
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set line [format "synth     %s  cells %6d  logic %6d  flops %5d  clock gates %4d  buffers %5d  area %7.1f um2  SLVT %d" \
  [clock format [clock seconds] -format {%m-%d %H:%M}] [dict get $counts cells] $logic \
  [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts buffers] $area $slvt]
set channel [open $build/runs.txt a]
puts $channel $line
close $channel
puts $line
