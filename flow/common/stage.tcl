# Stage procedures of both levels

# load a stage
proc load_stage {build name sdc} {
  read_db $build/$name.odb
  read_sdc $sdc
}

# save a stage
proc save_stage {build name} {
  write_db $build/$name.odb
}

# cell counts and area
proc cell_counts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $area $slvt]
}

# utilization
proc utilization_pct {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

# run record line
proc record_stage {build name overflow} {
  lassign [cell_counts] cells area slvt
  set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
  set line [format "%-9s %s  WNS %7.1f ps  TNS %9.1f ps  hold %6.1f ps  overflow %-6s cells %6d  SLVT %4.1f%%  utilization %4.1f%%" \
    $name [clock format [clock seconds] -format {%m-%d %H:%M}] $setup_wns $setup_tns $hold_wns $overflow \
    $cells [expr {100.0 * $slvt / max($cells, 1)}] [utilization_pct]]
  set channel [open $build/runs.txt a]
  puts $channel $line
  close $channel
  puts $line
}

# layout picture
proc save_picture {file} {
  if {[catch {save_image -resolution 0.1 $file} message]} {
    puts "save_picture: $message"
  }
}
