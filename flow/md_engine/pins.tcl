# md_engine pin sides
# West: candidates, clock, control, status and scan. East: records and the
# shared-memory port. place_pins then orders them along each edge.
set west [get_ports {clk_core rst_core_n test_mode scan_en scan_in[*] scan_out[*]
                     engine_id[*] clk_en gate_ok wait_go pic_start pic_abort cfg_*
                     cand_valid cand_data[*] cand_pop drop
                     row_idx[*] row_valid ctu_next[*] ctu_done[*] snap_done go snap_avail}]
set east [get_ports {rec_valid rec_data[*] rec_ready
                     mem_req mem_we mem_snap mem_last mem_addr[*] mem_wdata[*]
                     mem_gnt mem_rvalid mem_rdata[*]}]

set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
set placed [expr {[llength $west] + [llength $east]}]
if {$placed != $signal_ports} {
  utl::error FLW 2 "pin sides name $placed of $signal_ports ports"
}

set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
