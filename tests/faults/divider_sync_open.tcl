# Sync pulse lost in the top netlist: the D pin of the divider's sync_q flop is tied low
#   FAULT_IN=6_final.v FAULT_OUT=carpo_md.v tclsh tests/faults/divider_sync_open.tcl
set handle [open $::env(FAULT_IN)]
set netlist [read $handle]
close $handle

set flops [regexp -all -indices -inline {\n +\S+ +\\u_clocks\.sync_q\S* +\([^;]*\);} $netlist]
if {[llength $flops] != 1} {
  puts "expected one sync_q flop in $::env(FAULT_IN), found [llength $flops]"
  exit 1
}
lassign [lindex $flops 0] first last
set instance [string range $netlist $first $last]
if {[regsub {\.D\([^()]*\)} $instance {.D(1'b0)} edited] != 1} {
  puts "no D pin on [string trim $instance]"
  exit 1
}

set handle [open $::env(FAULT_OUT) w]
puts -nonewline $handle [string replace $netlist $first $last $edited]
close $handle
puts "tied low: [string trim $edited]"
