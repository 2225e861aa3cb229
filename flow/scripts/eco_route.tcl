# ECO detailed route
# On a routed block the router can stop with DRT-1231 (a pin without access
# point) on a net that the ECO never touched. We then route every signal net
# again from new global routes, which kept slack within a few ps where it was
# tried.
set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match "*DRT-1231*" $message]} { error $message }
  utl::warn FLW 120 "detailed_route stopped on DRT-1231, so every signal net is routed again"
  global_route -start_incremental
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}
