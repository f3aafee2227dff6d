# Pins across the pin access bands

source flow/slice/settings.tcl

open_slice_stage drt

# Every east and south pin must span its band, since the abstract shows the band free wherever a pin
# falls short.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set spanning 0
set short {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMax] == [$die xMax]} {
        set reaches [expr {[$box xMin] <= [$core xMax]}]
      } elseif {[$box yMin] == [$die yMin]} {
        set reaches [expr {[$box yMax] >= [$core yMin]}]
      } else {
        continue
      }
      if {$reaches} {
        incr spanning
      } else {
        lappend short [$bterm getName]
      }
    }
  }
}
if {[llength $short]} {
  error "bands: [llength $short] pins end short of the core's edge, first [lindex $short 0]"
}
puts "bands: $spanning pins reach from the die's edge to the core's edge"

save_stage $build bands
# DEF for the abstract cover check
write_def $build/bands.def
record_stage $build bands -
