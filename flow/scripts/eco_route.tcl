# ECO detailed route
# On a routed block the router can stop with DRT-1231 (a pin without access
# point) on a net that the ECO never touched. scripts/eco_session.sh then runs
# the ECO again with that pin in ECO_REROUTE_FILE, and here the nets of each
# listed pin's cell lose their wires, so that they are routed from scratch.
set block [ord::get_db_block]
set reroute_nets {}
if {[env_var_exists_and_non_empty ECO_REROUTE_FILE] && [file readable $::env(ECO_REROUTE_FILE)]} {
  set handle [open $::env(ECO_REROUTE_FILE)]
  foreach pin_name [split [string trim [read $handle]] "\n"] {
    if {$pin_name eq ""} continue
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} { utl::error FLW 121 "no cell for the pin $pin_name" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $reroute_nets $net] < 0} {
        lappend reroute_nets $net
      }
    }
    utl::info FLW 120 "the nets of [$inst getName] are routed anew ($pin_name stopped an earlier route)"
  }
  close $handle
}
if {[llength $reroute_nets] > 0} {
  global_route -start_incremental
  foreach net $reroute_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
}

set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
