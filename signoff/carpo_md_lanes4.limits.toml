# CARPO-MD top level with four-lane engines (the faster speed grade): the
# specification's limits, in the outline and pin order of the two-lane block
kind = "block"
kit = "asap7"
cells = 16000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 2.0

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.067]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 4.444
uncertainty_ns = [0.008, 0.133]

# Scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# West edge
[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sync_pulse"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# East edge
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: core cycles per CTU per engine in the sustained workload (4K120 with 25% stall)
[[goal]]
figure = "bench_ctu_cycles"
max = 13600

# The same at the most context-coded bins that a candidate can carry: four
# lanes hold 4K120 at the rated input, not only on the workload's mix
[[goal]]
figure = "bench_maxbins_ctu_cycles"
max = 13600

# Last candidate of a CU to its decision, without contention
[[goal]]
figure = "bench_cu_latency_cycles"
max = 32

# Outline of the two-lane block, kept so that the speed grade drops into its
# place: 54% utilization of the two-lane design's flattened standard-cell and
# SRAM area (22,470.6 um2 on the routed databases of 69d5f2c), 1.2:1
[[goal]]
figure = "die_area_um2"
max = 41790
