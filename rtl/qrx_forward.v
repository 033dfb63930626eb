module qrx_forward (
  input          clk,
  input          scan_en,

  input  [511:0] bank_rx_data,
  input  [511:0] bank_ac_data,
  input  [511:0] bank_st_data,

  input          rd_load_rx,
  input          rd_load_ac,
  input          rd_load_sta,
  input          rd_load_stb,
  input  [1:0]   rd_conn_bank,
  input  [1:0]   rd_sta_bank,
  input  [1:0]   rd_stb_bank,

  input          source_load,
  input          wr_source_a_from_b,
  input          wr_source_b_from_a,
  input          wb_source_a_from_b,
  input          wb_source_b_from_a,

  input  [3:0]   rx_select,
  input  [3:0]   ac_select,
  input  [3:0]   sta_select,
  input  [3:0]   stb_select,

  input  [127:0] fd_rx,
  input  [127:0] fd_ac,
  input  [127:0] fd_sta,
  input  [127:0] fd_stb,
  input  [127:0] wr_rx,
  input  [127:0] wr_ac,
  input  [127:0] wr_sta,
  input  [127:0] wr_stb,
  input  [127:0] wb_rx,
  input  [127:0] wb_ac,

  output [127:0] md_rx,
  output [127:0] md_ac,
  output [127:0] md_sta,
  output [127:0] md_stb
);

  // read return registers at the centre
  reg [127:0] return_rx;
  reg [127:0] return_ac;
  reg [127:0] return_sta;
  reg [127:0] return_stb;

  wire return_rx_clock;
  wire return_ac_clock;
  wire return_sta_clock;
  wire return_stb_clock;

  qrx_clock_gate return_rx_gate (
    .clk(clk),
    .enable(rd_load_rx),
    .test_enable(scan_en),
    .gated_clk(return_rx_clock)
  );

  qrx_clock_gate return_ac_gate (
    .clk(clk),
    .enable(rd_load_ac),
    .test_enable(scan_en),
    .gated_clk(return_ac_clock)
  );

  qrx_clock_gate return_sta_gate (
    .clk(clk),
    .enable(rd_load_sta),
    .test_enable(scan_en),
    .gated_clk(return_sta_clock)
  );

  qrx_clock_gate return_stb_gate (
    .clk(clk),
    .enable(rd_load_stb),
    .test_enable(scan_en),
    .gated_clk(return_stb_clock)
  );

  always @(posedge return_rx_clock) begin
    return_rx <= bank_rx_data[128*rd_conn_bank +: 128];
  end

  always @(posedge return_ac_clock) begin
    return_ac <= bank_ac_data[128*rd_conn_bank +: 128];
  end

  always @(posedge return_sta_clock) begin
    return_sta <= bank_st_data[128*rd_sta_bank +: 128];
  end

  always @(posedge return_stb_clock) begin
    return_stb <= bank_st_data[128*rd_stb_bank +: 128];
  end

  // Stream results two and three ahead are taken in the frame position that
  // matched, one cycle early, so the mux in front of modify stays 4:1.
  reg [127:0] wr_source_a;
  reg [127:0] wr_source_b;
  reg [127:0] wb_source_a;
  reg [127:0] wb_source_b;

  wire source_clock;

  qrx_clock_gate source_gate (
    .clk(clk),
    .enable(source_load),
    .test_enable(scan_en),
    .gated_clk(source_clock)
  );

  always @(posedge source_clock) begin
    wr_source_a <= wr_source_a_from_b ? fd_stb : fd_sta;
    wr_source_b <= wr_source_b_from_a ? fd_sta : fd_stb;
    wb_source_a <= wb_source_a_from_b ? wr_stb : wr_sta;
    wb_source_b <= wb_source_b_from_a ? wr_sta : wr_stb;
  end

  // one-hot forwarding mux
  function [127:0] pick;
    input [3:0]   select;
    input [127:0] read_value;
    input [127:0] fd_value;
    input [127:0] wr_value;
    input [127:0] wb_value;
    begin
      pick = ({128{select[0]}} & read_value) |
             ({128{select[1]}} & fd_value) |
             ({128{select[2]}} & wr_value) |
             ({128{select[3]}} & wb_value);
    end
  endfunction

  assign md_rx = pick(rx_select, return_rx, fd_rx, wr_rx, wb_rx);
  assign md_ac = pick(ac_select, return_ac, fd_ac, wr_ac, wb_ac);
  assign md_sta = pick(sta_select, return_sta, fd_sta, wr_source_a, wb_source_a);
  assign md_stb = pick(stb_select, return_stb, fd_stb, wr_source_b, wb_source_b);

endmodule
