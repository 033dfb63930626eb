include = "signoff/qrx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/qrx.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrx_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
