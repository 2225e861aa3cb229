# Clock gate balance on the routed engine
# The tree builder groups the leaf clock gates four to a buffer and balances
# them on estimated wires. On the routed wires some leaf buffers come out
# late or early, and a gate's registers follow its clock pin one gate delay
# later. Each gate whose clock pin arrives more than ENGINE_GATE_BALANCE ps
# from the gates' median at SS is moved to a nearby leaf net whose estimated
# arrival is closer to it. A move changes no placement, only the gate's clock
# pin connection, and both nets are routed again.
set tolerance $::env(ENGINE_GATE_BALANCE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::balance_nets {}

proc rise_arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set vertex [lindex [$pin vertices] 0]
  set latest {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {[v^]max \S+ \^ \(clock prop\)} [$path tag]]} {
      lappend latest [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $latest]} { utl::error FLW 91 "no clock arrival at [$pin name]" }
  return [tcl::mathfunc::max {*}$latest]
}

proc distance {a b} {
  lassign [$a getAvgXY] - ax ay
  lassign [$b getAvgXY] - bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

sta::worst_slack_cmd max

# Leaf nets: clock nets that feed only clock gates
set gates {}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_sram_* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  lappend gates $clock
  if {[dict exists $leaves $net]} continue
  set only_gates 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set only_gates 0
    }
  }
  set driver [$net getFirstOutput]
  if {$only_gates && $driver ne "NULL"} {
    dict set leaves $net [list $driver [rise_arrival $driver] [expr {[llength [$net getITerms]] - 1}]]
  }
}

# Wire delay per um from the leaves as routed
set arrivals {}
set rates {}
foreach clock $gates {
  set arrival [rise_arrival $clock]
  dict set arrivals $clock $arrival
  set net [$clock getNet]
  if {![dict exists $leaves $net]} continue
  lassign [dict get $leaves $net] driver driven
  set length [distance $driver $clock]
  if {$length > 2.0} { lappend rates [expr {($arrival - $driven) / $length}] }
}
set rates [lsort -real $rates]
set rate [lindex $rates [expr {[llength $rates] / 2}]]
set sorted [lsort -real [dict values $arrivals]]
set target [lindex $sorted [expr {[llength $sorted] / 2}]]
utl::info FLW 92 [format "%d clock gates from %.1f to %.1f ps at SS, median %.1f; %d leaf nets, %.2f ps/um" \
  [llength $gates] [lindex $sorted 0] [lindex $sorted end] $target [dict size $leaves] $rate]

# Moves, worst first
# A leaf takes at most six gates, and keeps at least one.
set order [lsort -real -decreasing -index 1 [lmap clock $gates {
  list $clock [expr {abs([dict get $arrivals $clock] - $target)}]
}]]
foreach entry $order {
  lassign $entry clock error
  if {$error <= $tolerance} break
  set net [$clock getNet]
  set best ""
  set best_error $error
  set best_estimate 0
  dict for {leaf info} $leaves {
    lassign $info driver driven load
    if {$leaf eq $net || $load >= 6} continue
    set length [distance $driver $clock]
    if {$length > 20.0} continue
    set estimate [expr {$driven + $rate * $length}]
    if {abs($estimate - $target) < $best_error} {
      set best $leaf
      set best_error [expr {abs($estimate - $target)}]
      set best_estimate $estimate
    }
  }
  if {$best eq "" || $best_error > $error - $tolerance / 2.0} continue
  if {[dict exists $leaves $net]} {
    if {[lindex [dict get $leaves $net] 2] <= 1} continue
    dict set leaves $net [lreplace [dict get $leaves $net] 2 2 [expr {[lindex [dict get $leaves $net] 2] - 1}]]
  }
  dict set leaves $best [lreplace [dict get $leaves $best] 2 2 [expr {[lindex [dict get $leaves $best] 2] + 1}]]
  $clock disconnect
  $clock connect $best
  lappend ::balance_nets $net $best
  utl::info FLW 93 [format "%s from %s (%.1f ps) to %s (%.1f ps estimated)" [[$clock getInst] getName] \
    [$net getName] [dict get $arrivals $clock] [$best getName] $best_estimate]
}
utl::info FLW 94 "[expr {[llength $::balance_nets] / 2}] clock gates moved"
