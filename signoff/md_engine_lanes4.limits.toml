# CTU engine partition at four rate lanes (the faster speed grade): the specification's limits
kind = "block"
kit = "asap7"
# Flow synthesis gave 21,527 cells at two lanes; four lanes add about 530
cells = 22000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 1.0
macro_mw.fakeram7_128x64 = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Throughput at the most context-coded bins that a candidate can carry, core
# cycles per CTU per engine (4K120 with 25% stall)
[[goal]]
figure = "bench_maxbins_ctu_cycles"
max = 13600
