include = "signoff/md_engine_lanes4.limits.toml"
design = "designs/md_engine_lanes4.json"
patience = 2

[files]
synth = "build/md_engine_lanes4/results/asap7/md_engine_lanes4/base/1_2_yosys.v"
odb = "build/md_engine_lanes4_eco/results/asap7/md_engine_lanes4/base/6_final.odb"
gds = "build/md_engine_lanes4_eco/results/asap7/md_engine_lanes4/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/md_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/md_engine/shift.sdc"]

# Scan
# The flow swaps every flop for an SDFH after the floorplan and stitches four
# chains after global placement, so the RTL's scan ports are rewired there.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their four chains are added by the flow after synthesis; func holds scan_en and test_mode low"

# Fields of the fixed layouts that the engine neither reads nor drives
[[allow]]
what = "unread_input"
names = ["cand_data[0]", "cand_data[1]", "cand_data[2]", "cand_data[101]", "cand_data[102]", "cand_data[103]",
         "cand_data[104]", "cand_data[105]", "cand_data[106]", "cand_data[107]", "cand_data[108]", "cand_data[109]",
         "cand_data[110]", "cand_data[111]", "cand_data[112]", "cand_data[113]", "cand_data[114]", "cand_data[115]",
         "cand_data[116]", "cand_data[117]", "cand_data[118]", "cand_data[119]", "cand_data[120]", "cand_data[121]",
         "cand_data[122]", "cand_data[123]", "cand_data[124]", "cand_data[125]", "cand_data[126]", "cand_data[127]"]
reason = "present, engine and reserved bits of the candidate are decoded and checked by the distributor at the top; the engine port keeps the full 128-bit layout"

[[allow]]
what = "constant_output"
names = ["rec_data[124]", "rec_data[125]", "rec_data[126]", "rec_data[127]"]
reason = "bits 127:124 of the decision record are zero by the specification's record layout"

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
