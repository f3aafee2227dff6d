# Pins across the pin access bands of wce_slice, on the routed database. The floorplan blocks every
# signal layer but the pin's own in a band along the east and south edges (flow/slice/pins.tcl), and
# the slice's router crosses it on the pin's layer and track, straight from the core's edge to the
# pin. Placement places the pins again at their default length (0.084 um), which leaves that wire
# outside the pin, and the abstract then shows the band free where the wire lies. Each pin on those
# edges is therefore drawn from the die's edge to the core's edge, over its own wire; the abstract's
# cover check (scripts/checks/abstract_cover.py) proves that nothing else of the slice lies there.

source flow/slice/settings.tcl

open_slice_stage drt

# extend_band_pins: every signal pin on the die's east or south edge reaches to the core's edge
proc extend_band_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set extended 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$x2 == [$die xMax]} {
          set x1 [$core xMax]
        } elseif {$y1 == [$die yMin]} {
          set y2 [$core yMin]
        } else {
          continue
        }
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        incr extended
      }
    }
  }
  puts "bands: $extended pins reach from the die's edge to the core's edge"
}

extend_band_pins

save_stage $build bands
# The DEF serves the abstract's cover check (mk/slice.mk).
write_def $build/bands.def
record_stage $build bands -
