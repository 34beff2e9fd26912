include = "signoff/mullano_pnc.limits.toml"
design = "designs/mullano_pnc.json"

[files]
synth = "build/mullano_pnc/synth/mullano_pnc.v"
def = "build/mullano_pnc/layout/final.def"
gds = "build/mullano_pnc/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mullano_pnc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mullano_pnc.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[macro]]
name = "pnc_lane"
lef = "build/pnc_lane/layout/pnc_lane.lef"

[[macro]]
name = "pnc_est"
lef = "build/pnc_est/layout/pnc_est.lef"

# Test and reset ports, which the specification leaves open in func
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Asynchronous reset into the synchronizer, bounded by a maximum delay
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
