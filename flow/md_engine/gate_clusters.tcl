# Clock gate at the leaves
# The RTL has one clock gate at the root of the engine's gated tree, so its
# clock pin led every register it gates by the whole tree below it (some
# 185 ps at SS), and the spread of clk_core's sinks could not come under
# 80 ps. Here the gated registers are split into clusters by place, and each
# cluster gets a copy of the gate next to it, with the same enable, test
# enable and clock. The clock tree is then built over the ungated registers
# and the gates' clock pins alone (CTS_ARGS names only the clock port's net),
# and each gate drives its cluster directly, so a gate's clock pin leads its
# registers by one gate delay.
#   ENGINE_GATE_CLUSTER  registers for each gate, at most
#   ENGINE_GATE_CELL     the gates' cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set size $::env(ENGINE_GATE_CLUSTER)
set master [[ord::get_db] findMaster $::env(ENGINE_GATE_CELL)]
if {$master eq "NULL"} { utl::error FLW 80 "no cell $::env(ENGINE_GATE_CELL)" }

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
if {[llength $gates] != 1} { utl::error FLW 81 "[llength $gates] clock gates, where the engine has one" }
set gate [lindex $gates 0]
set gated [[$gate findITerm GCLK] getNet]

# Registers behind the gate, with their places
set sinks {}
foreach iterm [$gated getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] - x y
  lappend sinks [list $x $y $iterm]
}
set count [llength $sinks]
if {$count == 0} { utl::error FLW 82 "[$gate getName] gates nothing" }

# Clusters
# k-means by Manhattan distance from equal slices in x, then any cluster over
# the size is halved along its longer side until none is.
proc centre {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 0]}]
    set y [expr {$y + [lindex $member 1]}]
  }
  set n [llength $members]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

set k [expr {($count + $size - 1) / $size}]
set sorted [lsort -real -index 0 $sinks]
set centres {}
for {set i 0} {$i < $k} {incr i} {
  set first [expr {$i * $count / $k}]
  set last [expr {($i + 1) * $count / $k - 1}]
  lappend centres [centre [lrange $sorted $first $last]]
}
for {set round 0} {$round < 10} {incr round} {
  set members [lrepeat [llength $centres] {}]
  foreach sink $sinks {
    lassign $sink x y
    set best 0
    set best_distance inf
    set i 0
    foreach c $centres {
      set distance [expr {abs($x - [lindex $c 0]) + abs($y - [lindex $c 1])}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    lset members $best [linsert [lindex $members $best] end $sink]
  }
  set centres {}
  set kept {}
  foreach group $members {
    if {[llength $group] == 0} continue
    lappend kept $group
    lappend centres [centre $group]
  }
  set members $kept
}
set clusters {}
while {[llength $members] > 0} {
  set group [lindex $members 0]
  set members [lrange $members 1 end]
  if {[llength $group] <= $size} {
    lappend clusters $group
    continue
  }
  set xs [lmap member $group { lindex $member 0 }]
  set ys [lmap member $group { lindex $member 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set group [lsort -real -index $axis $group]
  set half [expr {[llength $group] / 2}]
  lappend members [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
}

# One gate a cluster
# The RTL's gate serves the first cluster, with the cell changed; the others
# are copies fed from the same nets. Each sits at its cluster's centre and is
# legalised with the rest below.
set inputs {}
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal]} { dict set inputs [[$iterm getMTerm] getName] [$iterm getNet] }
}
$gate swapMaster $master
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
set largest 0
foreach group $clusters {
  lassign [centre $group] x y
  if {$index == 0} {
    set cell $gate
    set net $gated
  } else {
    set cell [odb::dbInst_create $block $master [$gate getName]_leaf$index]
    dict for {pin input} $inputs { [$cell findITerm $pin] connect $input }
    set net [odb::dbNet_create $block [$gated getName]_leaf$index]
    $net setSigType CLOCK
    [$cell findITerm GCLK] connect $net
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
  }
  $cell setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - $site_height / 2)}]
  $cell setPlacementStatus PLACED
  set largest [expr {max($largest, [llength $group])}]
  incr index
}
global_connect
utl::info FLW 83 "$count gated registers on $index clock gates of [$master getName], at most $largest each"
detailed_placement

# The enable and test enable now fan out to every gate. The flow's SDC holds
# test_mode at 0, and repair_design leaves a constant net alone (the test
# enable's net of 235 gates then reached 2.28 ns of slew at SS), so the case
# is lifted while the nets are buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design {*}[expr {[info exists ::env(SLEW_MARGIN)] ? "-slew_margin $::env(SLEW_MARGIN)" : ""}]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
