# ASAP7 kit views for both levels

set ::platform_dir $::env(FLOW_HOME)/platforms/asap7

# Liberty groups and file dates
set ::cell_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# kit LEFs
proc read_kit_lefs {vt_tags macros} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

# kit Liberty of one corner
# The macros have a typical view only, which serves every corner.
proc read_kit_liberty {corner kit_corner vt_tags macros} {
  foreach tag $vt_tags {
    foreach {group date} $::cell_groups {
      set file [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${kit_corner}_nldm_${date}.lib*]
      if {$corner eq ""} {
        read_liberty $file
      } else {
        read_liberty -corner $corner $file
      }
    }
  }
  foreach macro $macros {
    if {$corner eq ""} {
      read_liberty $::platform_dir/lib/NLDM/$macro.lib
    } else {
      read_liberty -corner $corner $::platform_dir/lib/NLDM/$macro.lib
    }
  }
}

# setup and hold corners
proc read_repair_corners {vt_tags macros} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  read_kit_liberty slow SS $vt_tags $macros
  read_kit_liberty fast FF $vt_tags $macros
}

# kit layer RC
proc set_kit_parasitics {clock_layer} {
  source $::platform_dir/setRC.tcl

  # Clock wires are estimated on the caller's layer instead of the platform's 51 ohm/um.
  set_wire_rc -clock -layer $clock_layer
}
