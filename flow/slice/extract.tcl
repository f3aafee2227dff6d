# Extraction of one routed stage

source flow/slice/settings.tcl

set source $::env(SOURCE_STAGE)
read_db $build/$source.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build/$source.spef
