# md_engine, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Mode
# func: clock gates follow their enables and every flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Every engine port faces a top register on clk_core (distributor, scheduler,
# arbiter, collector) across a short wire with at most two repeaters. We give
# the top 35% of the period (389 ps) on each side: clock-to-output, wire and
# repeaters on the way in, wire and setup on the way out. That leaves the
# engine 722 ps for its own logic behind each pin.
set core [at_mean_arrival clk_core]
set port_budget 389

set candidate_in [get_ports {cand_valid cand_data[*]}]
set candidate_out [get_ports {cand_pop drop}]
set_input_delay {*}$core -max $port_budget $candidate_in
set_input_delay {*}$core -min 0 $candidate_in
set_output_delay {*}$core -max $port_budget $candidate_out
set_output_delay {*}$core -min 0 $candidate_out

# rst_core_n comes from the timed stage of the top's core reset synchronizer
# and is registered once inside, so it is an ordinary synchronous input here.
set control_in [get_ports {rst_core_n engine_id[*] clk_en pic_start pic_abort cfg_* go snap_avail}]
set status_out [get_ports {gate_ok wait_go row_idx[*] row_valid ctu_next[*] ctu_done[*] snap_done}]
set_input_delay {*}$core -max $port_budget $control_in
set_input_delay {*}$core -min 0 $control_in
set_output_delay {*}$core -max $port_budget $status_out
set_output_delay {*}$core -min 0 $status_out

set memory_in [get_ports {mem_gnt mem_rvalid mem_rdata[*]}]
set memory_out [get_ports {mem_req mem_we mem_snap mem_last mem_addr[*] mem_wdata[*]}]
set_input_delay {*}$core -max $port_budget $memory_in
set_input_delay {*}$core -min 0 $memory_in
set_output_delay {*}$core -max $port_budget $memory_out
set_output_delay {*}$core -min 0 $memory_out

set record_in [get_ports rec_ready]
set record_out [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$core -max $port_budget $record_in
set_input_delay {*}$core -min 0 $record_in
set_output_delay {*}$core -max $port_budget $record_out
set_output_delay {*}$core -min 0 $record_out

# Scan ports carry nothing in func and keep the common budget.
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$core -max $port_budget $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max $port_budget $scan_out
set_output_delay {*}$core -min 0 $scan_out
