# Picture of a wce_top database
# The display controls exist only in the GUI, so the script runs itself again in a hidden GUI.

set view $::env(PICTURE_VIEW)
if {$view ni {place route clock}} {
  error "picture: PICTURE_VIEW is $view, not place, route or clock"
}

if {![gui::enabled]} {
  read_db $::env(PICTURE_ODB)
  gui::show "source [info script]" false
  exit
}

gui::clear_highlights -1
gui::clear_selections
gui::fit

# base view
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

switch $view {
  place {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
  clock {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    gui::set_display_controls "Instances/StdCells/Sequential" visible true
    gui::set_display_controls "Instances/Macro" visible true
  }
}

save_image -width 1400 $::env(PICTURE_OUT)
exit
