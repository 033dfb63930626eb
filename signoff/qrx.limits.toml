kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000

[limits]
ir_drop_pct = 2.0                   # the block's share of the 3% of the requirements; the chip's grid to the block's pins takes the rest
clock_slew_ps = 50

[timing]
max_slew_ns = 0.090

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# register-port clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# crypto engine
[[timing.port]]
name = ["cry_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# transport engine
[[timing.port]]
name = ["trn_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# register port
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0      # estimate

# one packet every three cycles
[[goal]]
figure = "bench_throughput_mpps"
min = 353.0

# uncontended decode latency
[[goal]]
figure = "bench_max_decode_cycles"
max = 7

# outline at RTL freeze: 52% starting utilization, 4:1 strip
[[goal]]
figure = "die_area_um2"
max = 46200.0
