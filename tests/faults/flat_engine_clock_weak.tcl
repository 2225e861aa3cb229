# Weak engine clock: the buffer that drives u_engine0's clock pin becomes the slowest hold buffer
set source [open $::env(FAULT_IN)]
set text [read $source]
close $source

if {![regexp {md_engine\S*\s+u_engine0\s*\(([^;]*)\);} $text -> ports] ||
    ![regexp {\.clk_core\(\s*(\S+)\s*\)} $ports -> net]} {
  error "no clock connection on u_engine0"
}

set statements [split $text ";"]
set pattern "\\.Y\\(\\s*[regsub -all {\W} $net {\\&}]\\s*\\)"
set index -1
foreach statement $statements {
  incr index
  if {![regexp $pattern $statement]} continue
  if {![regexp {^\s*(BUF\S+)\s+(\S+)} $statement -> cell name]} {
    error "u_engine0's clock $net is not driven by a buffer: [string trim $statement]"
  }
  set weak HB4xp67_ASAP7_75t_R
  lset statements $index [regsub {^(\s*)BUF\S+} $statement "\\1$weak"]
  puts "$name on $net: $cell replaced by $weak"
  break
}
if {![info exists weak]} { error "no driver of $net" }

set target [open $::env(FAULT_OUT) w]
puts -nonewline $target [join $statements ";"]
close $target
