# ORFS synthesis of wce_slice

export DESIGN_NAME = wce_slice
export DESIGN_NICKNAME = wce_slice
export PLATFORM = asap7

export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = constraints/wce_slice.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# slow corner, LVT before RVT, no SLVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# The stock adder map is off, since FAx1 and HAxp5 give slow carry chains at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# ABC's target leaves room for the 11.3% late derate, uncertainty and setup.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# unit names kept for reports and fences
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# clock gates at synthesis
export SYNTH_SCRIPT = flow/common/synth.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8
