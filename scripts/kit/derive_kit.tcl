# Kit settings derived from the installed ASAP7 platform

set platform_dir $env(FLOW_HOME)/platforms/asap7
set output_file [expr {[info exists env(KIT_SETTINGS)] ? $env(KIT_SETTINGS) : "scripts/kit/asap7.tcl"}]
set report_file [expr {[info exists env(KIT_REPORT)] ? $env(KIT_REPORT) : "build/kit/derivation.txt"}]

# design targets
set target(ocv_pct) 5.0
set target(aging_pct) 6.0
set target(typical_only_pct) 10.0
set target(max_transition_data_ps) 75.0
set target(max_transition_clock_ps) 45.0
set target(macros) {fakeram_256x64}
set target(port_driver) BUFx2_ASAP7_75t_R
set target(port_flop) SDFHx1_ASAP7_75t_R
set target(slice_top_layer) M6
set target(top_top_layer) M7
set target(clock_trunk_layers) 2
set target(power_layer_count) 2
set target(channel_um) 12.0
set target(vt_tag) R

proc fail {message} {
  puts stderr "derive_kit: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc liberty_attribute {text name} {
  if {![regexp "\\m$name\\s*:\\s*\"?(\[^;\"\]+)\"?\\s*;" $text -> value]} {
    fail "Liberty attribute $name not found"
  }
  return [string trim $value]
}

proc format_number {value} {
  return [format %.3f $value]
}

# platform make variables
# The first assignment of each counts, with continuation lines joined.
set platform_config [string map [list "\\\n" " "] [read_text $platform_dir/config.mk]]
set platform(PLATFORM_DIR) $platform_dir
set platform(LIB_MODEL) NLDM
foreach line [split $platform_config "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value] && ![info exists platform($name)]} {
    while {[regexp {\$\((\w+)\)} $value -> inner] && [info exists platform($inner)]} {
      set value [string map [list "\$($inner)" $platform($inner)] $value]
    }
    set platform($name) $value
  }
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V PLACE_SITE TECH_LEF SET_RC_TCL LIB_DIR
              WC_NLDM_DFF_LIB_FILE_T WC_NLDM_LIB_FILES_T WC_VOLTAGE WC_TEMPERATURE} {
  if {![info exists platform($name)] || [regexp {\$\(} $platform($name)]} {
    fail "platform setting $name not found or not expanded"
  }
}

# slow corner Liberty of the port cells
proc slow_liberty {group} {
  global platform target
  set files [concat $platform(WC_NLDM_DFF_LIB_FILE_T) $platform(WC_NLDM_LIB_FILES_T)]
  set found [lsort -unique [lsearch -all -inline -glob $files "*_${group}_PLACEHOLDERVT_*"]]
  if {[llength $found] != 1} {
    fail "the platform names [llength $found] slow-corner Liberty files of group $group"
  }
  return [string map [list PLACEHOLDER $target(vt_tag)] [lindex $found 0]]
}
set liberty_dir $platform(LIB_DIR)

# Liberty units and slew limits at the slow corner
set slow_sequential [slow_liberty SEQ]
set slow_buffers [slow_liberty INVBUF]
set sequential_text [read_text $slow_sequential]
set time_unit [liberty_attribute $sequential_text time_unit]
if {$time_unit ne "1ps"} {
  fail "standard cells use time unit $time_unit, the SDC is written in ps"
}
if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} $sequential_text]} {
  fail "standard cells do not use fF, the SDC is written in fF"
}
set kit_max_transition_ps [liberty_attribute $sequential_text default_max_transition]
set kit_voltage [liberty_attribute $sequential_text nom_voltage]
set kit_temperature [liberty_attribute $sequential_text nom_temperature]

# The derates are flat percentages, so a Liberty with OCV tables of its own would count twice.
if {[regexp {\mocv_} $sequential_text]} {
  fail "[file tail $slow_sequential] carries OCV tables, which the flat derates would count again"
}

# The tighter of the target and the kit binds.
set max_transition_data [expr {min($target(max_transition_data_ps), $kit_max_transition_ps)}]
set max_transition_clock [expr {min($target(max_transition_clock_ps), $kit_max_transition_ps)}]

# macros with a typical view only
set typical_only {}
foreach macro $target(macros) {
  set views [glob -nocomplain -directory $liberty_dir ${macro}*.lib]
  if {![llength $views]} {
    fail "no Liberty view of $macro"
  }
  set slow_views [lsearch -all -inline -regexp $views {_(SS|ss|slow)}]
  set macro_text [read_text [lindex $views 0]]
  set conditions [liberty_attribute $macro_text default_operating_conditions]
  if {![llength $slow_views] && [string match -nocase tt* $conditions]} {
    lappend typical_only $macro
  }
}

# derates
set ocv [expr {$target(ocv_pct) / 100.0}]
set aging [expr {1.0 + $target(aging_pct) / 100.0}]
set typical_ocv [expr {$target(typical_only_pct) / 100.0}]
set derate(early_cell) [expr {1.0 - $ocv}]
set derate(late_cell) [expr {(1.0 + $ocv) * $aging}]
set derate(early_net) [expr {1.0 - $ocv}]
set derate(late_net) [expr {1.0 + $ocv}]
set derate(early_typical) [expr {1.0 - $typical_ocv}]
set derate(late_typical) [expr {(1.0 + $typical_ocv) * $aging}]

# port driver and launching flop
read_liberty $slow_sequential
read_liberty $slow_buffers
set driver_cell [get_lib_cells -quiet */$target(port_driver)]
if {![llength $driver_cell]} {
  fail "port driver $target(port_driver) not in the kit"
}
set driver_pins {}
foreach pin [get_lib_pins -of_objects $driver_cell] {
  dict set driver_pins [get_property $pin direction] [get_property $pin name]
}
set flop_pins [get_lib_pins -quiet */$target(port_flop)/*]
if {![llength $flop_pins]} {
  fail "port flop $target(port_flop) not in the kit"
}
set flop_data_cap [get_property [get_lib_pins */$target(port_flop)/D] capacitance]
set driver_input_cap [get_property [get_lib_pins */$target(port_driver)/[dict get $driver_pins input]] capacitance]

# routing layers of the technology LEF
set tech_lef [read_text $platform(TECH_LEF)]
set routing_layers {}
set current ""
foreach line [split $tech_lef "\n"] {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "LAYER" && [llength $words] == 2} {
    set current [lindex $words 1]
  } elseif {$keyword eq "END" && [lindex $words 1] eq $current} {
    set current ""
  } elseif {$current ne "" && $keyword eq "TYPE" && [lindex $words 1] eq "ROUTING"} {
    # The LEF states the type of M7 twice.
    if {$current ni $routing_layers} {
      lappend routing_layers $current
    }
  } elseif {$current ne "" && $keyword in {DIRECTION PITCH WIDTH} && ![info exists layer($current,$keyword)]} {
    set layer($current,$keyword) [string tolower [lindex $words 1]]
  }
}
foreach name $routing_layers {
  set layer($name,direction) $layer($name,DIRECTION)
  set layer($name,pitch) $layer($name,PITCH)
}

proc layer_range {from to} {
  global routing_layers
  set first [lsearch -exact $routing_layers $from]
  set last [lsearch -exact $routing_layers $to]
  if {$first < 0 || $last < $first} {
    fail "no routing layers from $from to $to"
  }
  return [lrange $routing_layers $first $last]
}

# Clock trunks take a level's top layers, one of each direction, and leaves the rest.
proc trunk_layers {top count} {
  global layer
  set trunk [lrange [layer_range M1 $top] end-[expr {$count - 1}] end]
  set directions {}
  foreach name $trunk {
    lappend directions $layer($name,direction)
  }
  if {[llength [lsort -unique $directions]] != 2} {
    fail "clock trunk layers $trunk do not cover both directions"
  }
  return $trunk
}

set slice_signal [layer_range $platform(MIN_ROUTING_LAYER) $target(slice_top_layer)]
set top_signal [layer_range $platform(MIN_ROUTING_LAYER) $target(top_top_layer)]
set slice_trunk [trunk_layers $target(slice_top_layer) $target(clock_trunk_layers)]
set top_trunk [trunk_layers $target(top_top_layer) $target(clock_trunk_layers)]
set leaf [layer_range $platform(MIN_ROUTING_LAYER) [lindex $slice_signal end-$target(clock_trunk_layers)]]
# The chip's supply takes the layers above the top's signals, and the last routing layer is the bump
# layer.
set power_layers [lrange $routing_layers [expr {[lsearch -exact $routing_layers $target(top_top_layer)] + 1}] end-1]
set power_directions {}
foreach name $power_layers {
  lappend power_directions $layer($name,direction)
}
if {[llength $power_layers] != $target(power_layer_count) || [llength [lsort -unique $power_directions]] != 2} {
  fail "the layers between $target(top_top_layer) and the bump layer, $power_layers, are not $target(power_layer_count) of both directions"
}
if {$target(top_top_layer) ne $platform(MAX_ROUTING_LAYER)} {
  fail "the top routes to $target(top_top_layer), the platform to $platform(MAX_ROUTING_LAYER)"
}
if {$layer($platform(IO_PLACER_H),direction) ne "horizontal" || $layer($platform(IO_PLACER_V),direction) ne "vertical"} {
  fail "pin layers $platform(IO_PLACER_H) and $platform(IO_PLACER_V) do not run across their edges"
}

# wire RC per um
set rc_text [read_text $platform(SET_RC_TCL)]
foreach name $routing_layers {
  if {[regexp "set_layer_rc -layer $name -resistance (\\S+) -capacitance (\\S+)" $rc_text -> resistance capacitance]} {
    set layer($name,resistance) $resistance
    set layer($name,capacitance) $capacitance
  }
}

# launching flop into a short channel
set channel_um $target(channel_um)
set pin_layer $platform(IO_PLACER_H)
set channel_cap [expr {$channel_um * $layer($pin_layer,capacitance)}]
set probe_netlist [file join [pwd] build kit probe.v]
file mkdir [file dirname $probe_netlist]
set probe [open $probe_netlist w]
puts $probe "module probe (clk, d, q);"
puts $probe "  input clk, d;"
puts $probe "  output q;"
puts $probe "  $target(port_flop) launch (.CLK(clk), .D(d), .SE(1'b0), .SI(1'b0), .QN(q));"
puts $probe "endmodule"
close $probe
read_verilog $probe_netlist
link_design probe
create_clock -name probe_clock -period 1000 [get_ports clk]
set_input_transition $max_transition_clock [get_ports clk]
set_input_transition $max_transition_data [get_ports d]
set_load [expr {$channel_cap + $driver_input_cap}] [get_ports q]
set_input_delay 0 -clock probe_clock [get_ports d]
set_output_delay 0 -clock probe_clock [get_ports q]
set launch_path [find_timing_paths -to [get_ports q] -path_delay max]
set clock_to_output [sta::time_sta_ui [$launch_path data_arrival_time]]
set capture_path [find_timing_paths -to [get_pins launch/D] -path_delay max]
set setup_time [sta::time_sta_ui [$capture_path margin]]

# generated file
set out [open $output_file w]
puts $out "# Generated by scripts/kit/derive_kit.tcl from the ASAP7 platform of OpenROAD-flow-scripts; do not edit."
puts $out "# Times in ps, capacitances in fF, lengths in um."
puts $out ""
puts $out "# units of the standard-cell Liberty"
puts $out "set ::kit(time_unit) ps"
puts $out "set ::kit(cap_unit) fF"
puts $out ""
puts $out "# derates: $target(ocv_pct)% OCV, $target(aging_pct)% aging on late cells, $target(typical_only_pct)% on typical-only views"
foreach name {early_cell late_cell early_net late_net early_typical late_typical} {
  puts $out "set ::kit(derate_$name) [format_number $derate($name)]"
}
puts $out "set ::kit(typical_only_macros) [list $typical_only]"
puts $out ""
puts $out "# slew limits at the slow corner (kit default $kit_max_transition_ps ps)"
puts $out "set ::kit(max_transition_data) [format %.1f $max_transition_data]"
puts $out "set ::kit(max_transition_clock) [format %.1f $max_transition_clock]"
puts $out ""
puts $out "# port driver and the top's port flop at the slow corner, before derates"
puts $out "set ::kit(port_driver) $target(port_driver)"
puts $out "set ::kit(port_driver_from) [dict get $driver_pins input]"
puts $out "set ::kit(port_driver_to) [dict get $driver_pins output]"
puts $out "set ::kit(port_driver_input_cap) [format_number $driver_input_cap]"
puts $out "set ::kit(port_flop) $target(port_flop)"
puts $out "set ::kit(port_flop_data_cap) [format_number $flop_data_cap]"
puts $out "set ::kit(port_flop_clock_to_output) [format %.1f $clock_to_output]"
puts $out "set ::kit(port_flop_setup) [format %.1f $setup_time]"
puts $out "set ::kit(channel_um) [format %.1f $channel_um]"
puts $out "set ::kit(channel_cap) [format_number $channel_cap]"
puts $out ""
puts $out "# routing layers of the technology LEF"
puts $out "set ::kit(routing_layers) [list $routing_layers]"
foreach name $routing_layers {
  puts $out "set ::kit(direction,$name) $layer($name,direction)"
  puts $out "set ::kit(pitch,$name) $layer($name,pitch)"
}
puts $out ""
puts $out "# layer rules of each level"
puts $out "set ::kit(site) $platform(PLACE_SITE)"
puts $out "set ::kit(slice_signal_layers) [list $slice_signal]"
puts $out "set ::kit(slice_clock_trunk_layers) [list $slice_trunk]"
puts $out "set ::kit(slice_supply_pin_layer) $target(slice_top_layer)"
puts $out "set ::kit(top_signal_layers) [list $top_signal]"
puts $out "set ::kit(top_clock_trunk_layers) [list $top_trunk]"
puts $out "set ::kit(top_power_layers) [list $power_layers]"
puts $out "set ::kit(clock_leaf_layers) [list $leaf]"
puts $out "set ::kit(pin_layer_horizontal) $platform(IO_PLACER_H)"
puts $out "set ::kit(pin_layer_vertical) $platform(IO_PLACER_V)"
close $out
puts "derive_kit: wrote $output_file"

# derivation report
proc layer_text {names} {
  global layer
  set text {}
  foreach name $names {
    lappend text "$name $layer($name,direction)"
  }
  return [join $text ", "]
}
set sequential_name [file tail $slow_sequential]
set buffer_name [file tail $slow_buffers]
set rows [list \
  [list corner "SS, $kit_voltage V, $kit_temperature C" "$sequential_name nom_voltage, nom_temperature (platform WC_VOLTAGE $platform(WC_VOLTAGE), WC_TEMPERATURE $platform(WC_TEMPERATURE))"] \
  [list units "ps, fF" "$sequential_name time_unit, capacitive_load_unit"] \
  [list derate_late_cell [format_number $derate(late_cell)] "(1 + $target(ocv_pct)% OCV) x (1 + $target(aging_pct)% aging), specification; $sequential_name has no OCV tables"] \
  [list derate_early_cell [format_number $derate(early_cell)] "1 - $target(ocv_pct)% OCV"] \
  [list derate_late_net [format_number $derate(late_net)] "1 + $target(ocv_pct)% OCV"] \
  [list derate_early_net [format_number $derate(early_net)] "1 - $target(ocv_pct)% OCV"] \
  [list derate_late_typical [format_number $derate(late_typical)] "(1 + $target(typical_only_pct)%) x (1 + $target(aging_pct)% aging) on [join $typical_only {, }]"] \
  [list derate_early_typical [format_number $derate(early_typical)] "1 - $target(typical_only_pct)%"] \
  [list typical_only_macros [join $typical_only {, }] "no slow-corner Liberty of the macro in [file tail $liberty_dir]"] \
  [list max_transition_data "[format %.1f $max_transition_data] ps" "the lower of the target $target(max_transition_data_ps) ps and $sequential_name default_max_transition $kit_max_transition_ps ps"] \
  [list max_transition_clock "[format %.1f $max_transition_clock] ps" "the lower of the target $target(max_transition_clock_ps) ps and $kit_max_transition_ps ps"] \
  [list port_driver_input_cap "[format_number $driver_input_cap] fF" "$target(port_driver) pin [dict get $driver_pins input] capacitance, $buffer_name"] \
  [list port_flop_data_cap "[format_number $flop_data_cap] fF" "$target(port_flop) pin D capacitance, $sequential_name"] \
  [list channel_cap "[format_number $channel_cap] fF" "$channel_um um of $pin_layer at $layer($pin_layer,capacitance) fF/um, [file tail $platform(SET_RC_TCL)]"] \
  [list port_flop_clock_to_output "[format %.1f $clock_to_output] ps" "$target(port_flop) at [format %.0f $max_transition_clock] ps clock slew into [format_number [expr {$channel_cap + $driver_input_cap}]] fF"] \
  [list port_flop_setup "[format %.1f $setup_time] ps" "$target(port_flop) at [format %.0f $max_transition_data] ps data and [format %.0f $max_transition_clock] ps clock slew"] \
  [list routing_layers [layer_text $routing_layers] "DIRECTION of each ROUTING layer, [file tail $platform(TECH_LEF)]"] \
  [list slice_signal_layers [join $slice_signal] "platform MIN_ROUTING_LAYER $platform(MIN_ROUTING_LAYER) to the target $target(slice_top_layer)"] \
  [list top_signal_layers [join $top_signal] "$platform(MIN_ROUTING_LAYER) to the target $target(top_top_layer) (platform MAX_ROUTING_LAYER $platform(MAX_ROUTING_LAYER))"] \
  [list slice_clock_trunk_layers [join $slice_trunk] "the slice's top $target(clock_trunk_layers) signal layers: [layer_text $slice_trunk]"] \
  [list top_clock_trunk_layers [join $top_trunk] "the top's top $target(clock_trunk_layers) signal layers: [layer_text $top_trunk]"] \
  [list clock_leaf_layers [join $leaf] "$platform(MIN_ROUTING_LAYER) up to the layer under the slice's trunk"] \
  [list top_power_layers [join $power_layers] "routing layers above $target(top_top_layer) and under the bump layer [lindex $routing_layers end]: [layer_text $power_layers]"] \
  [list pin_layers "$platform(IO_PLACER_H), $platform(IO_PLACER_V)" "platform IO_PLACER_H and IO_PLACER_V: [layer_text [list $platform(IO_PLACER_H) $platform(IO_PLACER_V)]]"] \
  [list site $platform(PLACE_SITE) "platform PLACE_SITE"] \
]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# Kit settings of $output_file beside the figures of $platform_dir they come from"
foreach row $rows {
  set line [format "%-26s %-28s %s" {*}$row]
  puts $report $line
  puts "derive_kit: $line"
}
close $report
