# RTL file list of a design
package require json

set channel [open [lindex $argv 0]]
set design [json::json2dict [read $channel]]
close $channel
puts [dict get $design files]
