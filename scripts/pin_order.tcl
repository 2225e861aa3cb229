# Drop-in check of a pin order against the released block's
#   PIN_REFERENCE=runs/reports/carpo_md_pins.csv PIN_ORDER=runs/reports/carpo_md_lanes4_pins.csv tclsh scripts/pin_order.tcl
# Every pin must have the same direction, use, layer, edge and place in both
# files. The exit status counts the pins that differ.

set failures 0
proc fail {pin text} {
  incr ::failures
  puts "FAIL pin_order $pin $text"
}

# Rows by pin name; a supply pin has a row for each of its shapes.
proc read_pins {path} {
  if {![file readable $path]} {
    puts "FAIL pin_order $path not found"
    exit 1
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle

  set pins [dict create]
  set header ""
  set number 0
  foreach line $lines {
    incr number
    if {[string match "#*" $line]} continue
    if {$header eq ""} {
      set header $line
      if {$header ne "pin,direction,use,layer,edge,x_um,y_um"} {
        puts "FAIL pin_order $path line $number is not the pin order header: $line"
        exit 1
      }
      continue
    }
    set fields [split $line ,]
    lassign $fields name direction use layer edge x y
    if {[llength $fields] != 7 || $name eq "" || ![string is double -strict $x] || ![string is double -strict $y]
        || $edge ni {west east south north}} {
      puts "FAIL pin_order $path line $number not read: $line"
      exit 1
    }
    dict lappend pins $name [list $direction $use $layer $edge $x $y]
  }
  if {![dict size $pins]} {
    puts "FAIL pin_order $path holds no pins"
    exit 1
  }
  return $pins
}

proc place_text {rows} {
  return [join [lmap row $rows {format "%s %s %s %s (%s, %s)" {*}$row}] "; "]
}

set reference_file $::env(PIN_REFERENCE)
set order_file $::env(PIN_ORDER)
set reference [read_pins $reference_file]
set order [read_pins $order_file]
set reference_name $reference_file
set order_name $order_file

dict for {pin rows} $reference {
  if {![dict exists $order $pin]} {
    fail $pin "is missing from $order_name"
    continue
  }
  set expected [lsort $rows]
  set found [lsort [dict get $order $pin]]
  if {$expected ne $found} {
    fail $pin "is [place_text $found] in $order_name, [place_text $expected] in $reference_name"
  }
}
dict for {pin rows} $order {
  if {![dict exists $reference $pin]} { fail $pin "is not in $reference_name" }
}

set rows [tcl::mathop::+ {*}[lmap {pin rows} $reference {llength $rows}]]
if {$failures} {
  puts "PIN ORDER FAIL: $failures of [dict size $reference] pins differ between $order_name and $reference_name"
} else {
  puts "PIN ORDER PASS: [dict size $reference] pins in $rows shapes with the same direction, use, layer, edge and place as $reference_name"
}
exit [expr {min($failures, 100)}]
