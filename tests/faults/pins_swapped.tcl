# Swapped pins: cand_valid and cand_ready trade places, so every place is still taken but the order is wrong
#   FAULT_IN=pins.csv FAULT_OUT=pins.csv tclsh tests/faults/pins_swapped.tcl
set handle [open $::env(FAULT_IN)]
set lines [split [read $handle] "\n"]
close $handle

set pair {cand_valid cand_ready}
set found {}
set index 0
foreach line $lines {
  set fields [split $line ,]
  if {[lindex $fields 0] in $pair} { dict set found [lindex $fields 0] [list $index $fields] }
  incr index
}
if {[dict size $found] != 2} {
  puts "expected one row each of $pair in $::env(FAULT_IN), found [dict size $found]"
  exit 1
}

lassign [dict get $found cand_valid] valid_index valid_fields
lassign [dict get $found cand_ready] ready_index ready_fields
lset lines $valid_index [join [concat [lrange $valid_fields 0 2] [lrange $ready_fields 3 end]] ,]
lset lines $ready_index [join [concat [lrange $ready_fields 0 2] [lrange $valid_fields 3 end]] ,]

set handle [open $::env(FAULT_OUT) w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "swapped: $pair"
