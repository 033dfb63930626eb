[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# clock drivers
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_L"

# shift mode keeps the functional budgets on the engine links and the register port
[[timing.port]]
name = ["cry_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["trn_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports: 40% of the 10 ns shift period
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan enable in shift, from the falling edge of the shift clock
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.5]

# drivers and loads of every other port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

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

# reserved fields, driven low
[[allow]]
what = "constant_output"
names = [
  "cry_dec_rsp_data[63]", "trn_vrd_data[36]", "trn_vrd_data[37]", "trn_vrd_data[38]", "trn_vrd_data[39]", "trn_vrd_data[40]",
  "trn_vrd_data[41]", "trn_vrd_data[42]", "trn_vrd_data[43]", "trn_vrd_data[44]", "trn_vrd_data[45]", "trn_vrd_data[46]",
  "trn_vrd_data[47]", "trn_vrd_data[48]", "trn_vrd_data[49]", "trn_vrd_data[50]", "trn_vrd_data[51]", "trn_vrd_data[52]",
  "trn_vrd_data[53]", "trn_vrd_data[54]", "trn_vrd_data[55]", "trn_vrd_data[56]", "trn_vrd_data[57]", "trn_vrd_data[58]",
  "trn_vrd_data[59]", "trn_vrd_data[60]", "trn_vrd_data[61]", "trn_vrd_data[62]", "trn_vrd_data[63]"
]
reason = "reserved bits of the decode response and the verdict, which the interface specification drives to 0"

# reserved fields and the byte offset of the register address
[[allow]]
what = "unread_input"
names = [
  "cry_dec_req_data[44]", "cry_dec_req_data[45]", "cry_dec_req_data[46]", "cry_dec_req_data[47]", "cry_cmt_data[89]", "cry_cmt_data[90]",
  "cry_cmt_data[91]", "cry_cmt_data[92]", "cry_cmt_data[93]", "cry_cmt_data[94]", "cry_cmt_data[95]", "cry_cmt_data[232]",
  "cry_cmt_data[233]", "cry_cmt_data[234]", "cry_cmt_data[235]", "cry_cmt_data[236]", "cry_cmt_data[237]", "cry_cmt_data[238]",
  "cry_cmt_data[239]", "cry_cmt_data[240]", "cry_cmt_data[241]", "cry_cmt_data[242]", "cry_cmt_data[243]", "cry_cmt_data[244]",
  "cry_cmt_data[245]", "cry_cmt_data[246]", "cry_cmt_data[247]", "cry_cmt_data[248]", "cry_cmt_data[249]", "cry_cmt_data[250]",
  "cry_cmt_data[251]", "cry_cmt_data[252]", "cry_cmt_data[253]", "cry_cmt_data[254]", "cry_cmt_data[255]", "reg_addr[0]",
  "reg_addr[1]"
]
reason = "reserved bits of the decode request and the commit, and reg_addr[1:0], which the register port ignores as the interface specification says"
