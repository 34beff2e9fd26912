include = "signoff/pnc_est.limits.toml"
design = "designs/pnc_est.json"

[files]
synth = "build/pnc_est/synth/pnc_est.v"
def = "build/pnc_est/layout/final.def"
gds = "build/pnc_est/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pnc_est.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pnc_est.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
