# carpo_md hold repair for one mode at one corner, in a session of its own
# With both corners loaded, a divided clock takes the slow corner's latency up
# to its divider at the fast corner too, and repair then buffers hold misses
# that the fast corner alone doesn't have. The tree step repairs at the slow
# corner only. Shift needs sessions too: scan_clk reaches the divided trees
# without the divider's delay, so a chain that passes from clk_half or clk_qtr
# registers to clk_core ones misses hold there by some 65 ps.
# The database is read without the flow's SDC, which holds func's case
# analysis and would leave no shift path to time.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(HOLD_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Before repair"
if {[sta::worst_slack_cmd min] > 1e10} { utl::error FLW 71 "no path is timed with [file tail $::env(HOLD_SDC)]" }
report_worst_slack -min
report_worst_slack -max

# Repair
source $::env(FLOW_DIR)/carpo_md/clock_floor.tcl
protect_divider_nets
set margin $::env(HOLD_SLACK_MARGIN)
if {[file tail $::env(HOLD_SDC)] eq "shift.sdc" && [env_var_exists_and_non_empty SHIFT_HOLD_MARGIN]} {
  set margin $::env(SHIFT_HOLD_MARGIN)
}

# An HB1 of its own in front of a flop's SI pin, named PREFIX_N
proc delay_link {inst prefix} {
  set block [ord::get_db_block]
  set si [$inst findITerm SI]
  set net [$si getNet]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] ${prefix}_$index]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set link [odb::dbNet_create $block ${prefix}_${index}_net]
  $si disconnect
  $si connect $link
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $link }
  }
}

# Chain links
# Repair puts a link's hold delay at the driver, in front of its functional
# loads as well: at 2 lanes three HB4 cells from u_cand_rx.in_valid to a
# clk_core SI pin also delayed the distributor's enable, and func setup at SS
# fell to -70 ps. A link that shares its net and misses the margin first gets
# a delay cell of its own in front of its SI pin, so the repair that follows
# delays the link alone.
if {[file tail $::env(HOLD_SDC)] eq "shift.sdc"} {
  set block [ord::get_db_block]
  set shared 0
  set isolated 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set net [$si getNet]
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $si} { incr others }
    }
    if {!$others} continue
    incr shared
    set pin [sta::find_pin "[$inst getName]/SI"]
    if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 140 "no timing pin for [$inst getName]/SI" }
    if {[get_property $pin slack_min] >= $margin} continue

    delay_link $inst chain_link
    incr isolated
  }
  global_connect
  estimate_parasitics -placement
  utl::info FLW 141 "$isolated of $shared shared chain links under $margin ps behind a delay cell of their own"
  report_worst_slack -min
}
repair_timing -hold -hold_margin $margin -max_buffer_percent 20 -verbose

# Chain links in func
# A chain link that crosses from clk_core into clk_half is timed in func as
# well, against the divided clock's later arrival. At four lanes ten links
# from u_picture's export registers into u_axi_regs' shadow registers left
# the last session at SS 11.8 ps over on estimated wires and came out of
# routing at -5.8 ps at SS (make signoff-lanes4 at aaa9758). A chain link
# serves only shift, where setup has over 5 ns to spare, so in the sessions
# other than shift every SI pin under LINK_HOLD_MARGIN gets a delay cell of
# its own in front of it, round by round, until none is left under it.
if {[file tail $::env(HOLD_SDC)] ne "shift.sdc" && [env_var_exists_and_non_empty LINK_HOLD_MARGIN]} {
  set link_margin $::env(LINK_HOLD_MARGIN)
  set block [ord::get_db_block]
  for {set round 0} {$round < 4} {incr round} {
    set short {}
    foreach inst [$block getInsts] {
      set si [$inst findITerm SI]
      if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
      set pin [sta::find_pin "[$inst getName]/SI"]
      if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 142 "no timing pin for [$inst getName]/SI" }
      if {[get_property $pin slack_min] < $link_margin} { lappend short $inst }
    }
    utl::info FLW 143 "round $round: [llength $short] chain links under $link_margin ps"
    if {![llength $short]} break
    if {$round == 3} { utl::error FLW 144 "[llength $short] chain links still under $link_margin ps after three rounds" }
    foreach inst $short { delay_link $inst func_link }
    global_connect
    estimate_parasitics -placement
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "After repair"
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_OUT)
