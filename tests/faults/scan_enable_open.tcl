# Broken chain: one flop 100 deep in engine chain 2 loses its scan enable, so it captures D in shift
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $inst }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_flop [$output getNet]]
          if {$found ne ""} { return $found }
        }
      }
    }
  }
  return ""
}

set net [[$block findBTerm "scan_in\[2\]"] getNet]
for {set depth 0} {$depth <= 100} {incr depth} {
  set flop [next_flop $net]
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SE] disconnect
puts "scan enable of [$flop getName] left open"

write_db $::env(FAULT_OUT)
