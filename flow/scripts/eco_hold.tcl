# Hold at the fast corner on a routed top's extracted wires, for its ECO
# A session of its own with the fast corner alone, since with several corners
# loaded a divided clock takes the slow corner's latency up to its divider.
# Every func endpoint under TOP_ECO_HOLD_MARGIN gets the smallest delay cell
# in front of it that brings it over the margin, tried here on the extracted
# wires. Macro pins take part: the line-buffer SRAM's write data came out of
# routing 5.6 ps under hold at FF in the layout of 69d5f2c. The list goes to ECO_SPEF.hold as lines of pin, cell and slack, and
# the ECO session inserts the cells.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) fast
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]
if {[sta::worst_slack_cmd min] > 1e10} { utl::error FLW 147 "no hold path is timed with [file tail $::env(ECO_HOLD_SDC)]" }
report_worst_slack -min

set margin $::env(TOP_ECO_HOLD_MARGIN)
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
source $::env(FLOW_DIR)/scripts/eco_site.tcl

# Endpoints under the margin
set short {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    utl::warn FLW 148 "output [get_full_name $pin] at [format %.1f [get_property $path slack]] ps is left to the port budget"
    continue
  }
  lappend short [list $pin [get_property $path slack]]
}
utl::info FLW 150 "[llength $short] func endpoints under $margin ps at the fast corner"

# Trial of each cell
set lines {}
set index 0
foreach entry $short {
  lassign $entry pin before
  set name [get_full_name $pin]
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $pin] \
    -location [eco_site $pin] -buffer_name eco_hold_trial_$index
  set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  foreach master $delay_cells {
    if {$master ne [get_property $cell ref_name]} { replace_cell $cell $master }
    set after [get_property $pin slack_min]
    if {$after >= $margin} break
  }
  if {$after < $margin} {
    utl::warn FLW 151 [format "%s: %s leaves %.1f ps" $name $master $after]
  }
  lappend lines [format "%s %s %.2f %.2f" $name $master $before $after]
  incr index
}
report_worst_slack -min

set file [open $::env(ECO_SPEF).hold w]
foreach line $lines { puts $file $line }
close $file
utl::info FLW 152 "[llength $lines] delay cells listed in $::env(ECO_SPEF).hold"
