include = "signoff/pnc_lane.limits.toml"
design = "designs/pnc_lane.json"

[files]
synth = "build/pnc_lane/synth/pnc_lane.v"
def = "build/pnc_lane/layout/final.def"
gds = "build/pnc_lane/layout/final.gds"

# Power on the testbench's workload run in the functional mode, at the typical corner. The supply
# enters over the M6 block pins, and the memories count with the powers of the limits.
[power]
mode = "func"
workload = "test=workload"

[[mode]]
name = "func"
sdc = ["constraints/pnc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_lane.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Partition budgets, derived from the top's hops in the timing budgets document
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cin_*"
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dout_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "gth_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.012, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "chw_*"
modes = ["func"]
input_ns = [0.012, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.012, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsb_*"
modes = ["func"]
input_ns = [0.012, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.012, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Inputs driven by a register keep their 12 ps minimum in shift too
[[timing.port]]
name = "bc_*"
modes = ["shift"]
input_ns = [0.012, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "chw_*"
modes = ["shift"]
input_ns = [0.012, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.012, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsb_*"
modes = ["shift"]
input_ns = [0.012, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.012, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Area and power recovery: setup at SS no lower than in release 1.1
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0468
