include = ["signoff/qrx.limits.toml", "signoff/qrx_common.toml"]
design = "design.json"

# a copy of a finished layout can be judged with -D synth=... -D layout=...
[vars]
synth = "build/synth/qrx.v"
layout = "build/flow"

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qrx_shift.sdc"]

# scan ports in func: 40% of the core period
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# release 1.1 targets: area and power recovery on the RTL of release 1.0.1.
# the repair cells and the global route overflow have no sign-off figure;
# make release-targets judges them.
[[goal]]
figure = "placed_cells"
max = 48000

[[goal]]
figure = "cell_area_um2"
max = 7900.0

[[goal]]
figure = "std_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 8.8
