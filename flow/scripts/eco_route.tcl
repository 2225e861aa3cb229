# ECO detailed route
# On a routed block the router can stop with DRT-1231 (a pin without access
# point) on a net that the ECO never touched. The pin is read from the log,
# every net of its cell loses its wires, and the route runs again. A stop
# whose pin cannot be read, or that repeats, gets every signal net routed
# again.
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
set route_log ""
if {[info exists ::env(LOG_DIR)] && [info exists ::env(RUN_LOG_NAME_STEM)]} {
  set route_log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
}
set block [ord::get_db_block]
set last_pin ""
for {set attempt 1} {[catch {detailed_route {*}$route_args} message]} {incr attempt} {
  if {![string match "*DRT-1231*" $message] || $attempt > 8} { error $message }
  set pin_name ""
  if {$route_log ne "" && [file readable $route_log]} {
    set handle [open $route_log]
    foreach line [split [read $handle] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
    }
    close $handle
  }
  set inst NULL
  if {$pin_name ne "" && $pin_name ne $last_pin} {
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
  }
  set last_pin $pin_name
  global_route -start_incremental
  if {$inst ne "NULL"} {
    utl::warn FLW 120 "detailed_route stopped on DRT-1231 at $pin_name, so the nets of [$inst getName] are routed again"
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
  } else {
    utl::warn FLW 121 "detailed_route stopped on DRT-1231 at an unread or repeated pin, so every signal net is routed again"
    set nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
}
