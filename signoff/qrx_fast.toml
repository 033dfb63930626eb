include = ["signoff/qrx.limits.toml", "signoff/qrx_common.toml"]
design = "design_fast.json"

# the 1.12 GHz speed grade, built in build/fast
[vars]
synth = "build/fast/synth/qrx.v"
layout = "build/fast/flow"

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrx_func.sdc"]
vars = { QRX_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/qrx_shift.sdc"]
vars = { QRX_GRADE = "fast" }

# scan ports in func: 40% of the core period
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

# release 1.5 targets of the fast grade
[[goal]]
figure = "placed_cells"
max = 49000

[[goal]]
figure = "cell_area_um2"
max = 8100.0

[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 9.3
