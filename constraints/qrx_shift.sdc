# clocks
source [file join [file dirname [info script]] speed_grade.tcl]
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan shift holds test_mode high, so the reset pins reach the flops
# straight, past the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] grade.tcl]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set host_edge [at_mean_arrival reg_clk]

# crypto engine, north edge
set crypto_inputs [get_ports {cry_dec_req_valid cry_dec_req_data* cry_dec_rsp_ready cry_cmt_valid cry_cmt_data*}]
set crypto_outputs [get_ports {cry_dec_req_ready cry_dec_rsp_valid cry_dec_rsp_data* cry_cmt_ready}]
set_input_delay {*}$core_edge -max 425 $crypto_inputs
set_input_delay {*}$core_edge -min 0 $crypto_inputs
set_output_delay {*}$core_edge -max 425 $crypto_outputs
set_output_delay {*}$core_edge -min 0 $crypto_outputs

# transport engine, south edge
set transport_inputs [get_ports {trn_vrd_ready trn_ack_ready}]
set transport_outputs [get_ports {trn_vrd_valid trn_vrd_data* trn_ack_valid trn_ack_data*}]
set_input_delay {*}$core_edge -max 380 $transport_inputs
set_input_delay {*}$core_edge -min 0 $transport_inputs
set_output_delay {*}$core_edge -max 380 $transport_outputs
set_output_delay {*}$core_edge -min 0 $transport_outputs

# register port, west edge
set host_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set host_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$host_edge -max 5000 $host_inputs
set_input_delay {*}$host_edge -min 0 $host_inputs
set_output_delay {*}$host_edge -max 5000 $host_outputs
set_output_delay {*}$host_edge -min 0 $host_outputs

# test ports, east edge
# the tester drives and samples the chains with 40% of the shift period.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 4000 [get_ports $core_scan_inputs]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_edge -max 4000 [get_ports $core_scan_outputs]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$host_edge -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$host_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$host_edge -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$host_edge -min 0 [get_ports {scan_out[16]}]

# scan enable
# the chip's test controller launches scan_en from a register on the falling
# edge of the shift clock, and its wire across the chip takes at most 2.5 ns.
# the change between shift and capture thus reaches every SE and test-enable
# pin between half a period after one rising edge and the next.
set_input_delay {*}$core_edge -clock_fall -max 2500 [get_ports scan_en]
set_input_delay {*}$core_edge -clock_fall -min 0 [get_ports scan_en]

# resets
# rst_n and reg_rst_n are asserted asynchronously and released through the
# reset synchronizers, so they have no cycle relation to either clock. each is
# bounded by one functional core clock period from its pin, and has no hold
# check.
# the release grade starts them at the mean clock arrival (see speed_grade.tcl)
if {$reset_bound_start eq "pin"} {
  set_input_delay -clock clk 0 [get_ports rst_n]
  set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
} else {
  set_input_delay {*}$core_edge 0 [get_ports rst_n]
  set_input_delay {*}$host_edge 0 [get_ports reg_rst_n]
}
# asynchronous core reset
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# asynchronous core reset, no hold relation
set_false_path -hold -from [get_ports rst_n]
# asynchronous register-port reset
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $core_period
# asynchronous register-port reset, no hold relation
set_false_path -hold -from [get_ports reg_rst_n]

# the timer leaves the asynchronous clear arcs of the reset synchronizers
# out of paths unless asked. they carry the reset to the gated readies and
# valids, so they are turned on to time that path.
set sta_preset_clear_arcs_enabled 1

# the readies and valids of the engine links are gated by the core reset as
# it is asserted, so that no transfer is taken at the edge on which the reset
# clears the logic behind them. that path from the pin gets the bound of the
# reset, of which the port budget is a part.
set reset_gated_outputs [get_ports {cry_dec_req_ready cry_cmt_ready cry_dec_rsp_valid trn_vrd_valid trn_ack_valid}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $reset_gated_outputs $core_period

# crossings between clk and reg_clk
# each crossing is a level through a two-flop synchronizer, or a word that
# the handshake holds still while it is read. paths are bounded by one
# functional core clock period, which keeps the skew of a word well
# inside the two cycles that its qualifying level takes to pass the
# synchronizer. hold does not apply across the unrelated clocks.
set request_level [get_cells {host_port.level*}]
set request_words [get_cells {host_port.sample_we* host_port.sample_addr* host_port.sample_wdata*}]
set request_sync [get_cells {host_engine.level_sync.first*}]
set request_copy [get_cells {host_engine.copy_*}]
set core_levels [get_cells {host_engine.acknowledge* host_engine.ready*}]
set core_word [get_cells {host_engine.read_register*}]
set core_sync [get_cells {host_port.core_sync.first*}]
set read_copy [get_cells {host_port.rdata*}]
# request level into the core synchronizer
set_max_delay -ignore_clock_latency -from $request_level -to $request_sync $core_period
# request level, unrelated clocks
set_false_path -hold -from $request_level -to $request_sync
# held address, data and write flag, copied after the level is seen
set_max_delay -ignore_clock_latency -from $request_words -to $request_copy $core_period
# held request words, unrelated clocks
set_false_path -hold -from $request_words -to $request_copy
# acknowledge and ready levels into the register-port synchronizer
set_max_delay -ignore_clock_latency -from $core_levels -to $core_sync $core_period
# core levels, unrelated clocks
set_false_path -hold -from $core_levels -to $core_sync
# held read data, loaded after the acknowledge is seen
set_max_delay -ignore_clock_latency -from $core_word -to $read_copy $core_period
# held read data, unrelated clocks
set_false_path -hold -from $core_word -to $read_copy
