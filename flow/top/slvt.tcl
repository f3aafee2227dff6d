# SLVT views and swaps of wce_top
# The top's stages up to the ECO read LVT and RVT only; SLVT enters at stage swap, on the paths that
# still miss setup on the routed database. The cells share their footprints and pins, so a swap keeps
# every wire.

# SLVT LEF and Liberty at SS and FF
proc read_slvt_views {} {
  set lef $::platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
    read_lef -library $lef
  }
  read_kit_liberty slow SS {SL} {}
  read_kit_liberty fast FF {SL} {}
}

# data cells of a path after its startpoint
# Clock network cells stand ahead of the startpoint and keep their flavour.
proc path_data_cells {path} {
  set start [get_full_name [get_property $path startpoint]]
  set started 0
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {!$started} {
      set started [expr {$name eq $start}]
      continue
    }
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {$inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

# setup paths under a margin, test controls left out
proc setup_misses {margin} {
  set paths {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path startpoint]] ni {scan_en test_mode}} {
      lappend paths $path
    }
  }
  return $paths
}

# SLVT swaps on every path under the margin, round by round
# Returns a dict of swapped instance -> original master.
proc slvt_setup {margin rounds max_cells} {
  set swapped [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [setup_misses $margin]
    if {[llength $paths] == 0} {
      break
    }
    set count 0
    foreach path $paths {
      foreach inst [path_data_cells $path] {
        if {[dict exists $swapped $inst] || [dict size $swapped] >= $max_cells} {
          continue
        }
        set master [inst_master $inst]
        if {![string match *_ASAP7_75t_\[LR\] $master] || ![is_logic $inst]} {
          continue
        }
        if {[swap_flavour $inst SL]} {
          dict set swapped $inst $master
          incr count
        }
      }
    }
    puts [format "swap: round %d: %d paths under %.1f ps, %d cells to SLVT, setup %.1f ps" \
      $round [llength $paths] $margin $count [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

# swapped cells back on hold paths under the margin
proc slvt_hold_back {swapped margin} {
  set restored 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 -endpoint_path_count 1] {
    foreach inst [path_data_cells $path] {
      if {[dict exists $swapped $inst]} {
        replace_cell [get_cells $inst] [lindex [get_lib_cells */[dict get $swapped $inst]] 0]
        set swapped [dict remove $swapped $inst]
        incr restored
      }
    }
  }
  puts "swap: $restored swapped cells back on hold paths under $margin ps"
  return $swapped
}

# SLVT drivers of nets over the slew target
# A driver whose net still misses the target goes back to its own flavour.
proc slvt_slew_drivers {file target swapped max_cells} {
  set drivers {}
  foreach entry [slew_violations $file] {
    set driver [net_driver [lindex $entry 0]]
    if {$driver ne "" && $driver ni $drivers && ![dict exists $swapped $driver]} {
      lappend drivers $driver
    }
  }
  set kept 0
  foreach driver $drivers {
    set master [inst_master $driver]
    if {[dict size $swapped] >= $max_cells || ![string match *_ASAP7_75t_\[LR\] $master] || ![is_logic $driver]} {
      continue
    }
    if {![swap_flavour $driver SL]} {
      continue
    }
    if {[net_worst_slew $driver] > $target} {
      replace_cell [get_cells $driver] [lindex [get_lib_cells */$master] 0]
    } else {
      dict set swapped $driver $master
      incr kept
    }
  }
  puts "swap: $kept of [llength $drivers] drivers of nets over the slew target became SLVT"
  return $swapped
}
