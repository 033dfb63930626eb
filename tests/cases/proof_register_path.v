module register_path (
  input          clk,
  input          rst_n,
  input          reg_hold,
  input          reg_rst_n,
  input          test_mode,
  input          scan_en,

  input          reg_req,
  output         reg_ack,
  input          reg_we,
  input  [15:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output [31:0]  reg_rdata,

  output         host_op_valid,
  input          host_op_ready,
  output [3:0]   host_op_code,
  output [9:0]   host_op_index,
  output [39:0]  host_op_arg,
  input          host_op_done,
  input  [127:0] host_op_rdata,

  output         sweep_active,
  output [7:0]   sweep_addr,
  output         core_ready,
  output         core_rst_n
);

  // The interface specification lets the register port rely on clk being at
  // least four times as fast as reg_clk, so reg_clk is made from clk here,
  // each half period lasting 2 to 8 clk cycles as reg_hold chooses.
  reg [2:0] pace;
  reg       reg_clk;

  wire turn = (pace == 3'd7) || ((pace >= 3'd1) && !reg_hold);

  always @(posedge clk) begin
    pace <= turn ? 3'd0 : pace + 3'd1;
    if (turn)
      reg_clk <= !reg_clk;
  end

  // resets
  wire reg_rst_sync_n;

  qrx_reset_sync core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  qrx_reset_sync reg_reset_sync (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_rst_sync_n)
  );

  // register port
  wire        req_level;
  wire        req_we;
  wire [13:0] req_addr;
  wire [31:0] req_wdata;
  wire        core_ack_level;
  wire [31:0] read_data;

  qrx_host_port host_port (
    .reg_clk(reg_clk),
    .rst_n(reg_rst_sync_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .req_level(req_level),
    .req_we(req_we),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .core_ack_level(core_ack_level),
    .read_data(read_data),
    .core_ready(core_ready)
  );

  qrx_host_engine host_engine (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_level(req_level),
    .req_we(req_we),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .core_ack_level(core_ack_level),
    .read_data(read_data),
    .host_op_valid(host_op_valid),
    .host_op_ready(host_op_ready),
    .host_op_code(host_op_code),
    .host_op_index(host_op_index),
    .host_op_arg(host_op_arg),
    .host_op_done(host_op_done),
    .host_op_rdata(host_op_rdata),
    .sweep_active(sweep_active),
    .sweep_addr(sweep_addr),
    .core_ready(core_ready)
  );

endmodule
