# Scan chain stitching, run after global placement
# The scan flops are ordered along a Hilbert curve over the die and cut into
# SCAN_CHAINS runs of equal length, so neighbours in a chain are neighbours
# on the die. Chain k runs from scan_in[k] to scan_out[k]; each run is turned
# so that its ends lie nearer the ports. No chain may end on a synchronizer's
# first stage (SCAN_SYNC_FIRST), because that flop would then drive a port.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)
set sync_first [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {}}]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Index of cell (x, y) on a Hilbert curve over a 2^order square
proc hilbert_index {x y order} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Scan flops in curve order
set die [$block getDieArea]
set order 10
set scale [expr {double((1 << $order) - 1) / max([$die dx], [$die dy])}]
set ranked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [center $inst] x y
  set cell_x [expr {int(($x - [$die xMin]) * $scale)}]
  set cell_y [expr {int(($y - [$die yMin]) * $scale)}]
  lappend ranked [list [hilbert_index $cell_x $cell_y $order] $inst]
}
set flops [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
set flop_count [llength $flops]
set length [expr {($flop_count + $chain_count - 1) / $chain_count}]
# Too long a chain is reported here and failed by the floorplan check, so
# that the rest of the flow can still be judged.
if {$length > $max_length} {
  utl::warn FLW 20 "$flop_count scan flops need chains of $length, over $max_length"
}

# Runs, matched to port pairs from south to north
set runs {}
for {set k 0} {$k < $chain_count} {incr k} {
  set run [lrange $flops [expr {$k * $flop_count / $chain_count}] [expr {($k + 1) * $flop_count / $chain_count - 1}]]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap inst $run {lindex [center $inst] 1}]] / double([llength $run])}]
  lappend runs [list $mean_y $run]
}
set runs [lmap entry [lsort -real -index 0 $runs] {lindex $entry 1}]

set ports {}
for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { utl::error FLW 21 "no scan_in/scan_out\[$k\]" }
  lappend ports [list [expr {([lindex [center $scan_in] 1] + [lindex [center $scan_out] 1]) / 2}] $scan_in $scan_out]
}
set ports [lsort -real -index 0 $ports]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %6s  %-12s %-12s %s" chain flops scan_in scan_out "last flop"]

foreach run $runs port $ports {
  lassign $port - scan_in scan_out

  # Direction
  set in_at [center $scan_in]
  set out_at [center $scan_out]
  set forward [expr {[distance $in_at [center [lindex $run 0]]] + [distance [center [lindex $run end]] $out_at]}]
  set backward [expr {[distance $in_at [center [lindex $run end]]] + [distance [center [lindex $run 0]] $out_at]}]
  if {$backward < $forward} { set run [lreverse $run] }

  # Tail: the last flop that is no synchronizer first stage
  set tail [expr {[llength $run] - 1}]
  while {$tail >= 0 && [matches_any [[lindex $run $tail] getName] $sync_first]} { incr tail -1 }
  if {$tail < 0} { utl::error FLW 22 "chain of [$scan_in getName] holds only synchronizer first stages" }
  if {$tail != [llength $run] - 1} {
    set last [lindex $run $tail]
    set run [linsert [lreplace $run $tail $tail] end $last]
  }

  # Links
  set previous [$scan_in getNet]
  foreach inst $run {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $qn connect $previous
    }
  }

  # Tail to scan_out; the RTL ties the port low until now
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {[llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $old
    }
  }

  puts $report [format "%-6s %6d  %-12s %-12s %s" [lindex [split [$scan_in getName] {[]}] 1] [llength $run] \
    [$scan_in getName] [$scan_out getName] [[lindex $run end] getName]]
}
close $report
utl::info FLW 23 "scan: $flop_count flops in $chain_count chains of at most $length"
