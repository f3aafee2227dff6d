# RTL files of wce_top
package require json

proc design_files {path} {
  set channel [open $path]
  set design [json::json2dict [read $channel]]
  close $channel
  return [dict get $design files]
}

set top_files [design_files design.json]
set slice_files [design_files designs/wce_slice.json]
set package rtl/wce_pkg.sv

set files [list $package]
foreach file $top_files {
  if {$file ni $slice_files} {
    lappend files $file
  }
}
puts [join $files " "]
