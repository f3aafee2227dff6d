# Layout pictures of wce_slice

source flow/slice/settings.tcl

set stage $::env(PICTURE_STAGE)
set images doc/images
read_db $build/$stage.odb

# picture with display options
proc picture {file options} {
  set flags {}
  foreach {name value} $options {
    lappend flags -display_option [list $name $value]
  }
  save_image -resolution 0.12 {*}$flags $file
  puts "pictures: $file"
}

# supply hidden in every picture
set no_supply {"Nets/Power" false "Nets/Ground" false}

if {$stage eq "place"} {
  picture $images/wce_slice_placed.png [concat $no_supply {"Shape Types/Routing/*" false}]
} else {
  picture $images/wce_slice_routed.png [concat $no_supply {"Instances/Physical/*" false}]
  picture $images/wce_slice_clock_tree.png {
    "Nets/*" false "Nets/Clock" true "Instances/*" false "Instances/StdCells/Clock tree/*" true
    "Instances/StdCells/Sequential" true "Instances/Macro" true
  }
}
