# Cells of one database by source

read_db $::env(CELLS_ODB)
set block [ord::get_db_block]

# The first pattern that matches a cell's last name component wins, and the rest is synthesised
# logic. Scan swaps keep the synthesised names.
set sources {
  "delay chains"          {*clkdelay* leafdelay* branchdelay* gatedelay* delaybuf* clkport* *_rstclk*}
  "planned repeaters"     {plan*}
  "clock buffers"         {clkbuf* clkload* macro_clkbuf* freesplit* clocksplit* clock_* cts_*}
  "hold buffers"          {hold* eco_hold*}
  "port buffers"          {input* output*}
  "repair buffers"        {place* wire* load* split* rebuffer* max_cap* max_length* gate* eco_*}
}

set order [concat [dict keys $sources] {"synthesised logic" "macros" "taps" "fill and decap"}]
set counts [dict create]
foreach name $order {
  dict set counts $name 0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set leaf [lindex [split [$inst getName] /] end]
  if {[$master isBlock]} {
    set source macros
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAP* $leaf] || [string match PHY_* $leaf]} {
    set source taps
  } elseif {[$master isFiller] || [string match FILLER* $leaf] || [string match DECAP* [$master getName]]} {
    set source "fill and decap"
  } else {
    set source "synthesised logic"
    dict for {name patterns} $sources {
      foreach pattern $patterns {
        if {[string match $pattern $leaf]} {
          set source $name
          break
        }
      }
      if {$source ne "synthesised logic"} {
        break
      }
    }
  }
  dict incr counts $source
}

set logic 0
puts [format "%-20s %8s" source cells]
foreach name $order {
  puts [format "%-20s %8d" $name [dict get $counts $name]]
  if {$name ni {macros taps "fill and decap"}} {
    incr logic [dict get $counts $name]
  }
}
puts [format "%-20s %8d" "standard cells" $logic]
