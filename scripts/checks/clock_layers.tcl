# Clock wire by layer against the layer rules

source scripts/kit/asap7.tcl

set odb_path $::env(CHECK_ODB)
set level $::env(CHECK_LEVEL)
set out $::env(CHECK_OUT)
set stub_limit_um 0.5

if {![file exists $odb_path]} {
  puts "clock_layers: FAIL, $odb_path is missing"
  exit 1
}
if {$level ni {slice top}} {
  puts "clock_layers: FAIL, CHECK_LEVEL is $level, not slice or top"
  exit 1
}
set trunk_layers $::kit(${level}_clock_trunk_layers)
set leaf_layers $::kit(clock_leaf_layers)

read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell roles in the tree
proc role {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return sink
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    return sink
  }
  if {[regexp {^ICG} $name]} {
    return gate
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    return repeater
  }
  return other
}

# tree walk
# A leaf net drives a register clock pin or a macro's clock pin (an SRAM, or a slice at the top). A
# net that drives only buffers, inverters and clock-gate inputs is trunk.
set kinds [dict create]
set pending {}
foreach port {clk axil_clk} {
  set term [$block findBTerm $port]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    lappend pending [$term getNet]
  }
}
if {![llength $pending]} {
  puts "clock_layers: FAIL, no clock port with a net"
  exit 1
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $kinds [string map {\\ ""} [$net getName]]]} {
    continue
  }
  set kind trunk
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    switch [role $inst] {
      sink {
        set kind leaf
      }
      gate {
        if {$pin eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      }
      repeater {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  dict set kinds [string map {\\ ""} [$net getName]] $kind
}

# routed wires from a DEF
file mkdir $out
set def_file $out/clock_layers.def
write_def $def_file
set channel [open $def_file]
set text [read $channel]
close $channel
set nets_section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]

# segments and patches of a net
proc segments {statement} {
  global dbu
  set found {}
  foreach element [regexp -all -inline {(?:ROUTED|FIXED|NEW)\s+[^\n]*} $statement] {
    set layer [lindex $element 1]
    if {[regexp {RECT\s*\(} $element]} {
      lappend found [list $layer 0.0 1]
    }
    set points [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)} $element]
    set previous ""
    foreach {whole x y} $points {
      if {$previous ne ""} {
        lassign $previous last_x last_y
        set x [expr {$x eq "*" ? $last_x : $x}]
        set y [expr {$y eq "*" ? $last_y : $y}]
        lappend found [list $layer [expr {(abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}] 0]
      }
      set previous [list $x $y]
    }
  }
  return $found
}

# layer position in the stack
proc layer_index {name} {
  return [lsearch -exact $::kit(routing_layers) $name]
}

# sums by kind and layer
# A segment under the net's layers of at most 0.5 um, and every patch, is a via landing on the way
# to a pin and counts as stub. Wire above the range never counts as stub.
set wire [dict create]
set stub [dict create]
set unrouted {}
set offending {}
set seen [dict create]
foreach statement [split $nets_section ";"] {
  if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
    continue
  }
  set name [string map {\\ ""} $name]
  if {![dict exists $kinds $name]} {
    continue
  }
  set kind [dict get $kinds $name]
  dict set seen $name 1
  set allowed [expr {$kind eq "trunk" ? $trunk_layers : $leaf_layers}]
  set lowest [layer_index [lindex $allowed 0]]
  set pieces [segments $statement]
  if {![llength $pieces]} {
    lappend unrouted $name
    continue
  }
  foreach piece $pieces {
    lassign $piece layer length patch
    set below [expr {[layer_index $layer] < $lowest}]
    if {$patch || ($below && $length <= $stub_limit_um)} {
      dict set stub $kind $layer [expr {[dict exists $stub $kind $layer] ? [dict get $stub $kind $layer] + $length : $length}]
      continue
    }
    dict set wire $kind $layer [expr {[dict exists $wire $kind $layer] ? [dict get $wire $kind $layer] + $length : $length}]
    if {$layer ni $allowed} {
      dict set offending $name [list $kind $layer]
    }
  }
}

# report
set trunk_count [llength [lsearch -all [dict values $kinds] trunk]]
set leaf_count [llength [lsearch -all [dict values $kinds] leaf]]
puts [format "clock_layers: %s, %d trunk nets (stated %s), %d leaf nets (stated %s)" \
  $odb_path $trunk_count [join $trunk_layers -] $leaf_count [join $leaf_layers -]]
puts [format "%-6s %-6s %12s %12s %s" kind layer wire_um stub_um verdict]
set failures 0
set figures {}
set off_range 0.0
foreach kind {trunk leaf} {
  set allowed [expr {$kind eq "trunk" ? $trunk_layers : $leaf_layers}]
  foreach layer $::kit(routing_layers) {
    set length [expr {[dict exists $wire $kind $layer] ? [dict get $wire $kind $layer] : 0.0}]
    set landing [expr {[dict exists $stub $kind $layer] ? [dict get $stub $kind $layer] : 0.0}]
    if {$length == 0.0 && $landing == 0.0} {
      continue
    }
    set verdict [expr {$layer in $allowed || $length == 0.0 ? "ok" : "OFF RANGE"}]
    if {$verdict ne "ok"} {
      incr failures
      set off_range [expr {$off_range + $length}]
    }
    puts [format "%-6s %-6s %12.1f %12.1f %s" $kind $layer $length $landing $verdict]
    lappend figures [format "FIGURE wce_%s_clock_%s_wire_%s %.1f um" $level $kind $layer $length]
  }
}

foreach figure $figures {
  puts "$figure routed clock nets of that kind, vias and pin landings aside, $odb_path"
}
puts [format "FIGURE wce_%s_clock_wire_off_layers %.1f um trunk wire off %s and leaf wire off %s, %s" \
  $level $off_range [join $trunk_layers -] [join $leaf_layers -] $odb_path]

set shown 0
dict for {name where} $offending {
  if {[incr shown] > 10} {
    break
  }
  puts "clock_layers: [lindex $where 0] net $name has wire on [lindex $where 1]"
}
foreach name [dict keys $kinds] {
  if {![dict exists $seen $name]} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  incr failures
  puts "clock_layers: [llength $unrouted] clock nets have no routed wire, first [lindex $unrouted 0]"
}

if {$failures} {
  puts "clock_layers: FAIL, [dict size $offending] clock nets off their layers, [llength $unrouted] unrouted"
  exit 1
}
puts "clock_layers: PASS, all clock trunk wire on [join $trunk_layers -], leaf wire on [join $leaf_layers -]"
