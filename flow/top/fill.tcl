# Filler and decap cells of wce_top

source flow/top/setup.tcl
open_top_stage swap

# SLVT cells from stage swap need SLVT fillers beside them (DPL-0050).
set fillers {}
foreach tag [concat $vt_tags SL] {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage $build fill
record_stage $build fill -
