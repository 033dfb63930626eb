module qrx_bank (
  input          clk,
  input          rst_n,

  input          sweep_active,
  input  [7:0]   sweep_addr,

  input          rx_enable,
  input          rx_write,
  input  [7:0]   rx_address,
  input          ac_enable,
  input          ac_write,
  input  [7:0]   ac_address,
  input          st_enable,
  input          st_write,
  input  [7:0]   st_address,
  input          st_take_b,

  input  [127:0] rx_write_data,
  input  [127:0] ac_write_data,
  input  [127:0] sta_write_data,
  input  [127:0] stb_write_data,

  output [127:0] rx_read_data,
  output [127:0] ac_read_data,
  output [127:0] st_read_data
);

  reg       rx_enable_q;
  reg       rx_write_q;
  reg [7:0] rx_address_q;
  reg       ac_enable_q;
  reg       ac_write_q;
  reg [7:0] ac_address_q;
  reg       st_enable_q;
  reg       st_write_q;
  reg [7:0] st_address_q;
  reg       st_select_a_q;
  reg       st_select_b_q;

  // address registers at the macros
  always @(posedge clk) begin
    if (!rst_n) begin
      rx_enable_q <= 1'b0;
      rx_write_q <= 1'b0;
      ac_enable_q <= 1'b0;
      ac_write_q <= 1'b0;
      st_enable_q <= 1'b0;
      st_write_q <= 1'b0;
      st_select_a_q <= 1'b0;
      st_select_b_q <= 1'b0;
    end else begin
      rx_enable_q <= sweep_active || rx_enable;
      rx_write_q <= sweep_active || rx_write;
      ac_enable_q <= sweep_active || ac_enable;
      ac_write_q <= sweep_active || ac_write;
      st_enable_q <= sweep_active || st_enable;
      st_write_q <= sweep_active || st_write;
      st_select_a_q <= !sweep_active && st_write && !st_take_b;
      st_select_b_q <= !sweep_active && st_write && st_take_b;
    end
  end

  always @(posedge clk) begin
    rx_address_q <= sweep_active ? sweep_addr : rx_address;
    ac_address_q <= sweep_active ? sweep_addr : ac_address;
    st_address_q <= sweep_active ? sweep_addr : st_address;
  end

  // stream write data, zero while sweeping
  wire [127:0] st_write_data = ({128{st_select_a_q}} & sta_write_data) | ({128{st_select_b_q}} & stb_write_data);

  qrx_sram_256x128 rx_macro (
    .clk(clk),
    .ce(rx_enable_q),
    .we(rx_write_q),
    .addr(rx_address_q),
    .wdata(rx_write_data),
    .rdata(rx_read_data)
  );

  qrx_sram_256x128 ac_macro (
    .clk(clk),
    .ce(ac_enable_q),
    .we(ac_write_q),
    .addr(ac_address_q),
    .wdata(ac_write_data),
    .rdata(ac_read_data)
  );

  qrx_sram_256x128 st_macro (
    .clk(clk),
    .ce(st_enable_q),
    .we(st_write_q),
    .addr(st_address_q),
    .wdata(st_write_data),
    .rdata(st_read_data)
  );

endmodule
