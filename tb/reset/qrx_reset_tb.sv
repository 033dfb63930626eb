`timescale 1ns/1ps

module qrx_reset_tb;

  localparam real CLK_HALF_NS = 0.4715;
  localparam real REG_CLK_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam int SWEEP_CYCLES = 256;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(REG_CLK_HALF_NS) reg_clk = ~reg_clk;

  // idle links, with the readies of the outputs high
  logic cry_dec_req_valid = 1'b0;
  logic [47:0] cry_dec_req_data = '0;
  logic cry_dec_rsp_ready = 1'b1;
  logic cry_cmt_valid = 1'b0;
  logic [255:0] cry_cmt_data = '0;
  logic trn_vrd_ready = 1'b1;
  logic trn_ack_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  // func mode
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;

  wire cry_dec_req_ready;
  wire cry_dec_rsp_valid;
  wire [63:0] cry_dec_rsp_data;
  wire cry_cmt_ready;
  wire trn_vrd_valid;
  wire [63:0] trn_vrd_data;
  wire trn_ack_valid;
  wire [95:0] trn_ack_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [16:0] scan_out;

  qrx dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cry_dec_req_valid(cry_dec_req_valid),
    .cry_dec_req_ready(cry_dec_req_ready),
    .cry_dec_req_data(cry_dec_req_data),
    .cry_dec_rsp_valid(cry_dec_rsp_valid),
    .cry_dec_rsp_ready(cry_dec_rsp_ready),
    .cry_dec_rsp_data(cry_dec_rsp_data),
    .cry_cmt_valid(cry_cmt_valid),
    .cry_cmt_ready(cry_cmt_ready),
    .cry_cmt_data(cry_cmt_data),
    .trn_vrd_valid(trn_vrd_valid),
    .trn_vrd_ready(trn_vrd_ready),
    .trn_vrd_data(trn_vrd_data),
    .trn_ack_valid(trn_ack_valid),
    .trn_ack_ready(trn_ack_ready),
    .trn_ack_data(trn_ack_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // control outputs
  wire [5:0] links = {cry_dec_req_ready, cry_dec_rsp_valid, cry_cmt_ready, trn_vrd_valid, trn_ack_valid, reg_ack};
  string link_names [6] = '{"cry_dec_req_ready", "cry_dec_rsp_valid", "cry_cmt_ready", "trn_vrd_valid",
                            "trn_ack_valid", "reg_ack"};

  int unknown [6];
  int scan_unknown [17];
  bit checking = 1'b0;

  // An output is judged at both clock edges, because the register-port
  // acknowledge and the core links change on different clocks.
  task automatic judge();
    for (int index = 0; index < 6; index++) begin
      if ($isunknown(links[5 - index])) begin
        if (unknown[index] == 0) begin
          $display("%t: %s is %b", $realtime, link_names[index], links[5 - index]);
        end
        unknown[index]++;
      end
    end
    for (int chain = 0; chain < 17; chain++) begin
      if ($isunknown(scan_out[chain])) begin
        if (scan_unknown[chain] == 0) begin
          $display("%t: scan_out[%0d] is %b", $realtime, chain, scan_out[chain]);
        end
        scan_unknown[chain]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      judge();
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      judge();
    end
  end

  initial begin
    int failures;
    failures = 0;
    for (int index = 0; index < 6; index++) begin
      unknown[index] = 0;
    end
    for (int chain = 0; chain < 17; chain++) begin
      scan_unknown[chain] = 0;
    end

    // both resets asserted together, held over a few edges of each clock
    #(2.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);

    // released together, then the core sweeps its macros
    @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (SWEEP_CYCLES + SETTLE_CYCLES) @(posedge clk);

    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    repeat (4) @(posedge reg_clk);
    checking = 1'b0;

    $display("after the sweep: cry_dec_req_ready %b cry_cmt_ready %b cry_dec_rsp_valid %b trn_vrd_valid %b trn_ack_valid %b reg_ack %b scan_out %b",
             cry_dec_req_ready, cry_cmt_ready, cry_dec_rsp_valid, trn_vrd_valid, trn_ack_valid, reg_ack, scan_out);
    for (int index = 0; index < 6; index++) begin
      if (unknown[index] > 0) begin
        $display("%s: FAIL, unknown at %0d edges", link_names[index], unknown[index]);
        failures++;
      end
    end
    for (int chain = 0; chain < 17; chain++) begin
      if (scan_unknown[chain] > 0) begin
        $display("scan_out[%0d]: FAIL, unknown at %0d edges", chain, scan_unknown[chain]);
        failures++;
      end
    end
    if (failures > 0) begin
      $display("RESET FAIL: %0d control outputs unknown after the reset sweep", failures);
      $fatal(1, "unknown control outputs");
    end
    $display("RESET PASS: no control output unknown after the reset sweep");
    $finish;
  end

endmodule
