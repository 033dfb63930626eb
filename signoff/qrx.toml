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

# register-port request level into the core
[[crossing]]
scheme = "synchroniser"
from = ["host_port.level*"]
reason = "four-phase request level, held until the acknowledge is seen"

# core acknowledge and ready levels into the register port
[[crossing]]
scheme = "synchroniser"
from = ["host_engine.acknowledge*", "host_engine.ready*"]
reason = "acknowledge level of the handshake and the level that the reset sweep has ended"

# request words
[[crossing]]
scheme = "qualified"
from = ["host_port.sample_we*", "host_port.sample_addr*", "host_port.sample_wdata*"]
reason = "held from the launch until the port is idle again; the core copies them through a clock gate that opens on the synchronized request level"

# read data
[[crossing]]
scheme = "qualified"
from = ["host_engine.read_register*"]
reason = "loaded before the acknowledge rises and held until the next command; the port loads it on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode hands the reset pins straight to the flops, and the tester holds them while the chains shift"
