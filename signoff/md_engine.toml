include = "signoff/md_engine.limits.toml"
design = "designs/md_engine.json"
patience = 2

[files]
synth = "build/md_engine/results/asap7/md_engine/base/1_2_yosys.v"
odb = "build/md_engine/results/asap7/md_engine/base/6_final.odb"
gds = "build/md_engine/results/asap7/md_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/md_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/md_engine/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

# The top's SRAMs, for the bench that tests the engine where it stands
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

# Engine ports: the project's own budgets. The top drives and takes every
# engine pin from a register next to the engine's edge, so 35% of the period
# is left to each side of the boundary.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.389]
output_ns = [0.0, 0.389]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
