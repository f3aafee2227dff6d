# SLVT share of one level, at most 25%

set odb_path $::env(CHECK_ODB)
set limit_pct 25.0

if {![file exists $odb_path]} {
  puts "slvt_share: FAIL, $odb_path is missing"
  exit 1
}
read_db $odb_path

set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr counts $flavour
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "slvt_share: FAIL, $odb_path has no standard cells"
  exit 1
}
puts [format "%-6s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
  puts [format "%-6s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set design [[ord::get_db_block] getName]
puts [format "FIGURE %s_slvt_share %.1f %% of %d standard cells in %s, taps, fill, decaps and macros aside" $design $share $cells $odb_path]
if {$share > $limit_pct} {
  puts [format "slvt_share: FAIL, SLVT %.1f%% of %d cells, over %.0f%%" $share $cells $limit_pct]
  exit 1
}
puts [format "slvt_share: PASS, SLVT %.1f%% of %d cells, at most %.0f%%" $share $cells $limit_pct]
