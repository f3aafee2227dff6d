# ORFS synthesis of wce_top

export DESIGN_NAME = wce_top
export DESIGN_NICKNAME = wce_top
export PLATFORM = asap7

# top RTL, slices as a blackbox stub
export VERILOG_FILES = $(TOP_RTL) $(TOP_SLICE_STUB)
export SYNTH_BLACKBOXES = wce_slice
export SDC_FILE = constraints/wce_top.sdc
export SYNTH_HDL_FRONTEND = slang

# slow corner, LVT before RVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# The stock adder map is off, since FAx1 and HAxp5 give slow carry chains at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# module names kept for reports and fences
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ABC's target leaves room for the 11.3% late derate, uncertainty and setup.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# clock gates at synthesis, as in the slice
export SYNTH_SCRIPT = flow/common/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8
