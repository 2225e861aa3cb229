# carpo_md, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_half and clk_qtr
# Declared on the clock buffer cell after each divider flop. The tree builder
# crashes on a generated clock at the flop's own output.
proc divider_buffer_output {name} {
  set cells [get_cells -hierarchical *u_${name}_clock_buffer*u_cell]
  if {[llength $cells] != 1} {
    error "expected one clock buffer cell for $name, found [llength $cells]"
  }
  return [get_pins -of_objects $cells -filter "direction == output"]
}
set half_pin [divider_buffer_output half]
set qtr_pin [divider_buffer_output qtr]
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 $half_pin
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 $qtr_pin
set_clock_uncertainty -setup 67 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]
set_clock_uncertainty -setup 133 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks clk_qtr]

# clk_qtr_out
# clk_qtr forwarded to the decision receiver
create_generated_clock -name clk_qtr_out -source $qtr_pin -divide_by 1 [get_ports clk_qtr_out]

# Mode
# func: the clock muxes pass clk_core and the divided clocks, clock gates
# follow their enables and every flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low outside scan, and the muxes ignore it anyway.
set_case_analysis 0 [get_ports scan_clk]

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

# West edge
set half [at_mean_arrival clk_half]
set core [at_mean_arrival clk_core]

set candidate_in [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$half -max 890 $candidate_in
set_input_delay {*}$half -min 0 $candidate_in
set_output_delay {*}$half -max 1000 [get_ports cand_ready]
set_output_delay {*}$half -min 0 [get_ports cand_ready]

set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                       axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]
                        axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$half -max 1200 $axi_in
set_input_delay {*}$half -min 0 $axi_in
set_output_delay {*}$half -max 1200 $axi_out
set_output_delay {*}$half -min 0 $axi_out

set_input_delay {*}$core -max 500 [get_ports sync_pulse]
set_input_delay {*}$core -min 0 [get_ports sync_pulse]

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

# East edge
set qtr [at_mean_arrival clk_qtr]

set decision_out [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$qtr -max 2000 $decision_out
set_output_delay {*}$qtr -min 0 $decision_out
set_input_delay {*}$qtr -max 2000 [get_ports dec_ready]
set_input_delay {*}$qtr -min 0 [get_ports dec_ready]

# Scan ports
# They carry nothing in func, but they are wired to the chain ends all the
# same. A third of the core period on each side keeps them constrained
# without pulling the chain ends to the west edge.
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 370 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 370 $scan_out
set_output_delay {*}$core -min 0 $scan_out
