# carpo_md, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clk_qtr_out
# The decision-side clock mux passes scan_clk to the forwarded clock port too.
create_generated_clock -name clk_qtr_out -source [get_ports scan_clk] -divide_by 1 [get_ports clk_qtr_out]

# Mode
# shift: every clock mux selects scan_clk, clock gates are held open and every
# flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# clk_core is held low while shifting, and the muxes ignore it anyway.
set_case_analysis 0 [get_ports clk_core]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays get 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The tester gets 30% of the scan period (3000 ps) on each side of the scan
# ports. It holds the functional pins steady while shifting; they get the
# same budget so that nothing is left unconstrained.
set scan [at_mean_arrival scan_clk]
set port_budget 3000

set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$scan -max $port_budget $scan_in
set_input_delay {*}$scan -min 0 $scan_in
set_output_delay {*}$scan -max $port_budget $scan_out
set_output_delay {*}$scan -min 0 $scan_out

set held_in [get_ports {cand_valid cand_data[*] sync_pulse dec_ready
                        axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                        axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set held_out [get_ports {cand_ready dec_valid dec_data[*]
                         axi_awready axi_wready axi_bvalid axi_bresp[*]
                         axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$scan -max $port_budget $held_in
set_input_delay {*}$scan -min 0 $held_in
set_output_delay {*}$scan -max $port_budget $held_out
set_output_delay {*}$scan -min 0 $held_out

# Resets
# Each reset pin clears its domain's two-flop synchronizer at once. From
# there the assertion reaches only the plain stage behind it and the two-flop
# synchronizers that show the clk_half and clk_qtr resets to clk_core, so
# every functional flop takes a reset launched by its own clock and timed as
# an ordinary path. We bound the spread of the assertion to one core period
# instead of a setup check, and a signal that no clock launches has no hold
# check.
set resets [get_ports {rst_core_n rst_half_n rst_qtr_n}]
set_max_delay -ignore_clock_latency 1111 -from $resets
set_false_path -hold -from $resets
