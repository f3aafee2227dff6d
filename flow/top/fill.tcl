# Filler and decap cells of wce_top

source flow/top/setup.tcl
open_top_stage swap

set fillers {}
foreach tag $vt_tags {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage $build fill
record_stage $build fill -
