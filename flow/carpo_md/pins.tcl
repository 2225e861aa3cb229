# carpo_md pin sides
# West: the clock port and candidates in the middle next to the divider, AXI
# below them, resets, test and scan above. East: decisions and the forwarded
# clock in the middle.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {[$die yCenter] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]

proc span {low high} { return [format "%.3f-%.3f" $low $high] }

set clock [get_ports {clk_core scan_clk sync_pulse}]
set candidate [get_ports {cand_valid cand_data[*] cand_ready}]
set axi [get_ports axi_*]
set control [get_ports {rst_core_n rst_half_n rst_qtr_n test_mode scan_en scan_in[*] scan_out[*]}]
set decision [get_ports {dec_valid dec_data[*] dec_ready clk_qtr_out}]

set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
set placed [expr {[llength $clock] + [llength $candidate] + [llength $axi] + [llength $control] + [llength $decision]}]
if {$placed != $signal_ports} {
  utl::error FLW 41 "pin sides name $placed of $signal_ports ports"
}

set_io_pin_constraint -region left:[span [expr {$middle - 2}] [expr {$middle + 2}]] -pin_names $clock
set_io_pin_constraint -region left:[span [expr {$middle - 32}] [expr {$middle + 32}]] -pin_names $candidate
set_io_pin_constraint -region left:[span 0 [expr {$middle - 32}]] -pin_names $axi
set_io_pin_constraint -region left:[span [expr {$middle + 32}] $top] -pin_names $control
set_io_pin_constraint -region right:[span [expr {$middle - 25}] [expr {$middle + 25}]] -pin_names $decision
