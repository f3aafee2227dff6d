# Routed views' source of wce_slice: the detailed route with its pins across the pin access bands.

source flow/slice/settings.tcl

open_slice_stage drt

# Placement draws every east and south pin from the die's edge to the core's edge, across its band
# and over its own wire there (flow/slice/place.tcl). The abstract shows the band free wherever a
# pin falls short, so a short pin stops the stage.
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
# The DEF serves the abstract's cover check (mk/slice.mk).
write_def $build/bands.def
record_stage $build bands -
