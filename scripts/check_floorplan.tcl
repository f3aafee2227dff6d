# Floorplan and scan targets of the placed slice

# The 80.2 um height gives the required 53% starting utilization.
set targets [dict create \
  die_width 240.0 die_height 80.2 outline_tolerance 0.5 \
  start_utilization 53.0 utilization_tolerance 1.0 placed_utilization_max 65.0 \
  srams 10 pin_channel 10.0 halo 1.0 chains 4 \
  signal_layers {M2 M3 M4 M5 M6} trunk_layers {M5 M6} leaf_layers {M2 M3 M4} supply_pin_layer M6]

set passed 0
set failed 0

# one result
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# closing line and exit status
proc finish {} {
  global passed failed
  puts "check_floorplan: $passed passed, $failed failed"
  exit [expr {$failed > 0 ? 1 : 0}]
}

# A check that cannot run counts as failed.
proc run {name body} {
  if {[catch {uplevel 1 $body} message]} {
    check $name 0 "could not run: $message"
  }
}

set database [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : "build/wce_slice/place.odb"}]
set start_database [file join [file dirname $database] floorplan.odb]
foreach file [list $database $start_database scripts/kit/asap7.tcl flow/slice/settings.tcl] {
  if {![file exists $file]} {
    check inputs 0 "$file is missing"
    finish
  }
}

# flow settings, without a design
source scripts/kit/asap7.tcl
set settings [open flow/slice/settings.tcl]
set settings_text [read $settings]
close $settings

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# starting utilization on the floorplan
set start [odb::dbDatabase_create]
odb::read_db $start $start_database
set start_block [[$start getChip] getBlock]

# utilization of a block
proc utilization_pct {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

run start_utilization {
  set value [utilization_pct $start_block]
  set target [dict get $targets start_utilization]
  check start_utilization [expr {abs($value - $target) <= [dict get $targets utilization_tolerance]}] \
    [format "%.1f%% at floorplan, target %.0f%% +- %.0f" $value $target [dict get $targets utilization_tolerance]]
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline
run outline {
  set width [um [$die dx]]
  set height [um [$die dy]]
  set tolerance [dict get $targets outline_tolerance]
  set ok [expr {abs($width - [dict get $targets die_width]) <= $tolerance && abs($height - [dict get $targets die_height]) <= $tolerance}]
  set written [regexp {set die_width ([\d.]+)} $settings_text -> setting_width]
  regexp {set die_height ([\d.]+)} $settings_text -> setting_height
  set ok [expr {$ok && $written && $setting_width == [dict get $targets die_width] && $setting_height == [dict get $targets die_height]}]
  check outline $ok [format "%.2f x %.2f um, target %.1f x %.1f um" $width $height [dict get $targets die_width] [dict get $targets die_height]]
}

run placed_utilization {
  set value [utilization_pct $block]
  check placed_utilization [expr {$value <= [dict get $targets placed_utilization_max]}] \
    [format "%.1f%% after placement, at most %.0f%%" $value [dict get $targets placed_utilization_max]]
}

# macros
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]

run sram_count {
  check sram_count [expr {[llength $srams] == [dict get $targets srams]}] "[llength $srams] SRAMs, [dict get $targets srams] planned"
}

run sram_row {
  set tops {}
  set bottoms {}
  foreach sram $srams {
    lappend tops [[$sram getBBox] yMax]
    lappend bottoms [[$sram getBBox] yMin]
  }
  set one_row [expr {[llength [lsort -unique $bottoms]] == 1}]
  set gap [um [expr {[$core yMax] - [tcl::mathfunc::max {*}$tops]}]]
  check sram_row [expr {$one_row && $gap >= 0 && $gap <= 1.0}] \
    [format "%s row, %.2f um below the core's north edge" [expr {$one_row ? "one" : "not one"}] $gap]
}

run sram_pairs {
  set faults {}
  foreach {west east} $srams {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend faults "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
      continue
    }
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($channel - [dict get $targets pin_channel]) > 0.06} {
      lappend faults [format "channel of %.2f um after %s" $channel [$west getName]]
    }
  }
  check sram_pairs [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults "; "] : "five pairs MY and R0, pin edges 10 um apart"}]
}

run sram_fixed {
  set loose {}
  foreach sram $srams {
    if {[$sram getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend loose [$sram getName]
    }
  }
  check sram_fixed [expr {![llength $loose]}] [expr {[llength $loose] ? "not fixed: $loose" : "every SRAM fixed"}]
}

# no standard cell in an SRAM halo
run keep_outs {
  set halo [expr {round([dict get $targets halo] * $dbu)}]
  set intruders 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    foreach sram $srams {
      set keep [$sram getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        incr intruders
      }
    }
  }
  check keep_outs [expr {$intruders == 0}] "$intruders cells inside a [dict get $targets halo] um SRAM halo"
}

# pin edges
run pin_sides {
  set wrong {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$port getBBox]
    set name [$port getName]
    set on_south [expr {[$box yMin] == [$die yMin]}]
    set on_east [expr {[$box xMax] == [$die xMax]}]
    set wanted [expr {[string match prog_* $name] ? $on_south : $on_east}]
    if {!$wanted} {
      lappend wrong $name
    }
  }
  check pin_sides [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] pins off their edge, first [lindex $wrong 0]" : "prog_* south, the rest east"}]
}

run pin_layers {
  set wrong {}
  foreach port [$block getBTerms] {
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        set allowed [expr {$supply ? [list [dict get $targets supply_pin_layer]] : [list $::kit(pin_layer_horizontal) $::kit(pin_layer_vertical)]}]
        if {$layer ni $allowed} {
          lappend wrong "[$port getName] on $layer"
        }
      }
    }
  }
  check pin_layers [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] pin shapes off their layers, first [lindex $wrong 0]" : "signal pins on $::kit(pin_layer_horizontal) and $::kit(pin_layer_vertical), supply pins on [dict get $targets supply_pin_layer]"}]
}

# scan chains
# driving port through buffers and inverter pairs
proc source_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [$port getName] $inversions]
      }
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName] -> kind]} {
      return ""
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return ""
}

# net reaching an output port
proc reaches_port {net port} {
  set pending [list $net]
  for {set depth 0} {$depth < 64 && [llength $pending]} {incr depth} {
    set pending [lassign $pending current]
    if {$current eq [$port getNet]} {
      return 1
    }
    foreach term [$current getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return 0
}

# scan inputs reached from a net
proc next_scan_inputs {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found $term
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}

run scan_flops {
  check scan_flops [expr {![llength $plain] && [llength $flops] > 0}] \
    "[llength $flops] scan flops, [llength $plain] flops or latches without scan"
}

run scan_enable {
  set loose 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match ICG* $master]} {
      set source [source_port [$inst findITerm SE]]
      if {[lindex $source 0] ne "scan_en" || [lindex $source 1] % 2 != 0} {
        incr loose
      }
    }
  }
  check scan_enable [expr {$loose == 0}] "$loose scan flops or clock gates whose SE does not follow scan_en"
}

run scan_chains {
  set count [dict get $targets chains]
  set visited [dict create]
  set lengths {}
  set faults {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
      lappend faults "chain $chain has no ports"
      continue
    }
    set net [$port getNet]
    set length 0
    while {1} {
      set next [next_scan_inputs $net]
      if {[llength $next] != 1} {
        break
      }
      set flop [[lindex $next 0] getInst]
      if {[dict exists $visited [$flop getName]]} {
        lappend faults "chain $chain meets [$flop getName] twice"
        break
      }
      dict set visited [$flop getName] $chain
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {[llength [next_scan_inputs $net]] > 1} {
      lappend faults "chain $chain forks after $length flops"
    }
    if {![reaches_port $net $out]} {
      lappend faults "chain $chain does not end at scan_out\[$chain\]"
    }
    lappend lengths $length
  }
  set covered [dict size $visited]
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  set ok [expr {![llength $faults] && $covered == [llength $flops] && $spread <= 1}]
  check scan_chains $ok [format "%d chains of %s flops, %d of %d flops on a chain%s" [llength $lengths] [join $lengths /] \
    $covered [llength $flops] [expr {[llength $faults] ? "; [join $faults {; }]" : ""}]]
}

# kit routing layers
run routing_layers {
  set ok [expr {$::kit(slice_signal_layers) eq [dict get $targets signal_layers] &&
    $::kit(slice_clock_trunk_layers) eq [dict get $targets trunk_layers] &&
    $::kit(clock_leaf_layers) eq [dict get $targets leaf_layers] &&
    $::kit(slice_supply_pin_layer) eq [dict get $targets supply_pin_layer]}]
  set detail "signals [join $::kit(slice_signal_layers) -], trunks [join $::kit(slice_clock_trunk_layers) -], leaves [join $::kit(clock_leaf_layers) -]"

  # stage layer ranges from the kit settings
  foreach pattern {{set min_layer [lindex $::kit(slice_signal_layers) 0]} {set max_layer [lindex $::kit(slice_signal_layers) end]}} {
    if {[string first $pattern $settings_text] < 0} {
      set ok 0
      append detail ", but the settings do not take the layers from the kit"
    }
  }
  check routing_layers $ok $detail
}

finish
