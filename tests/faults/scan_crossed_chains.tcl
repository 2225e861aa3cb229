# Crossed chains: the flops 100 deep in engine chains 0 and 1 swap their SI nets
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

set picked {}
foreach chain {0 1} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth <= 100} {incr depth} {
    set flop [next_flop $net]
    set net [[$flop findITerm QN] getNet]
  }
  lappend picked $flop
}

lassign $picked first second
set first_net [[$first findITerm SI] getNet]
set second_net [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_net
[$second findITerm SI] connect $first_net
puts "crossed [$first getName] and [$second getName]"

write_db $::env(FAULT_OUT)
