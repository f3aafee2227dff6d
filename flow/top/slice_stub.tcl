# Blackbox stub of wce_slice for top synthesis
yosys -import

# SRAMs and clock gates known by their Liberty
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty -lib $liberty_dir/fakeram_256x64.lib
read_liberty -lib $liberty_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

read_slang {*}$::env(SLICE_RTL) --top wce_slice
blackbox wce_slice
select =wce_slice
write_verilog -blackboxes -selected $::env(SLICE_STUB)
