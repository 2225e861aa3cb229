include = "signoff/carpo_md.limits.toml"
design = "designs/carpo_md.json"
patience = 4

[vars]
engine_views = "build/md_engine_views"
results = "build/carpo_md_eco/results/asap7/carpo_md/base"

[files]
synth = "build/carpo_md/results/asap7/carpo_md/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/carpo_md/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/carpo_md/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their four chains are added by the flow after synthesis; func holds scan_en and test_mode low"

# Crossings
# The three functional clocks are one family from the divider, so only the
# raw resets cross asynchronously. Each meets its own reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n", "rst_qtr_n"]
modes = ["func"]
reason = "each reset port clears its domain's two-flop reset synchronizer at once and is released after two edges"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_half_n", "rst_qtr_n"]
modes = ["shift"]
reason = "the resets are held inactive by the tester while shifting; every flop then runs on scan_clk"

# The engines' record bits 127:124 are zero by the record layout, so their
# timing views give those pins no arc from the clock.
[[crossing]]
scheme = "static"
from = ["u_engine*.rec_data[124]", "u_engine*.rec_data[125]", "u_engine*.rec_data[126]", "u_engine*.rec_data[127]"]
reason = "bits 127:124 of every engine's decision record are tied to zero inside the engine and never change"

# AXI fields that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "every AXI response is OKAY (the interface's AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
         "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
         "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register is wider than 16 bits, so the upper two bytes of a write and their strobes are never used"

# Own checks, each shown to fail on a deliberately broken copy
[[fault]]
name = "divider_no_reset_load"
patch = "tests/faults/divider_no_reset_load.patch"
command = "make check-fourstate"
says = "FOURSTATE FAIL"

[[fault]]
name = "divider_short_stretch"
patch = "tests/faults/divider_short_stretch.patch"
command = "make check-divider"
says = "DIVIDER FAIL"

[[fault]]
name = "latency_bad_record"
patch = "tests/faults/latency_bad_record.patch"
command = "make check-lanes"
says = "failed on more than latency"

# The hardened engine, by its views from the engine's own run. The timing views may
# be taken from another folder with -D engine_views=PATH.
[[macro]]
name = "md_engine"
lef = "$engine_views/md_engine.lef"
gds = "build/md_engine_eco/results/asap7/md_engine/base/6_final.gds"
lib = { slow = "$engine_views/md_engine_slow.lib", typical = "$engine_views/md_engine_typ.lib", fast = "$engine_views/md_engine_fast.lib" }

# Scan ports: the project's own budgets. In func they are held by case
# analysis and still get a bound; in shift every port group gets 30% of the
# scan period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.37]
output_ns = [0.0, 0.37]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
