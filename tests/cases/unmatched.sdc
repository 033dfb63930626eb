create_clock -name clk -period 943 [get_ports clk]
set_input_delay 425 -clock clk [get_ports cry_dec_req_data*]
