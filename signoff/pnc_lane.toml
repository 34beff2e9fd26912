include = "signoff/pnc_lane.limits.toml"
design = "designs/pnc_lane.json"

[files]
synth = "build/pnc_lane/synth/pnc_lane.v"
def = "build/pnc_lane/layout/final.def"
gds = "build/pnc_lane/layout/final.gds"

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
