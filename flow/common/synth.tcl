# ORFS synthesis with clock gates

# The gates' SE is tied low here and joined to scan_en by the scan stage. Yosys -import keeps a
# command that already exists, so this wrapper stays in force for synth.tcl.
proc dfflibmap {args} {
  yosys log "clock gating with $::env(CLOCK_GATE_CELL), at least $::env(CLOCK_GATE_MIN_FLOPS) flops a gate"
  yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
