# md_engine, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# scan_clk
# In shift the top's clock mux puts scan_clk on the engine's clk_core pin.
create_clock -name scan_clk -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# shift: clock gates are held open by test_mode and every flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays get 10% either way.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The top gives its own scan ports 30% of the scan period. Our pins sit behind
# the top's west strip wiring, so we allow 40% (4000 ps) on each side. The
# functional pins are held by the tester during shift and get the same budget.
set scan [at_mean_arrival scan_clk]
set port_budget 4000

set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$scan -max $port_budget $scan_in
set_input_delay {*}$scan -min 0 $scan_in
set_output_delay {*}$scan -max $port_budget $scan_out
set_output_delay {*}$scan -min 0 $scan_out

set held_in [get_ports {rst_core_n engine_id[*] clk_en pic_start pic_abort cfg_* go snap_avail
                        cand_valid cand_data[*] mem_gnt mem_rvalid mem_rdata[*] rec_ready}]
set held_out [get_ports {gate_ok wait_go row_idx[*] row_valid ctu_next[*] ctu_done[*] snap_done
                         cand_pop drop mem_req mem_we mem_snap mem_last mem_addr[*] mem_wdata[*]
                         rec_valid rec_data[*]}]
set_input_delay {*}$scan -max $port_budget $held_in
set_input_delay {*}$scan -min 0 $held_in
set_output_delay {*}$scan -max $port_budget $held_out
set_output_delay {*}$scan -min 0 $held_out
