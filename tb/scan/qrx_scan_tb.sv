`timescale 1ns/1ps

module qrx_scan_tb;

  localparam int CHAINS = 17;
  localparam int CORE_CHAINS = 16;
  localparam int PATTERN_BITS = 128;
  localparam real HALF_PERIOD_NS = 5.0;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // functional inputs held low
  logic cry_dec_req_valid = 1'b0;
  logic [47:0] cry_dec_req_data = '0;
  logic cry_dec_rsp_ready = 1'b0;
  logic cry_cmt_valid = 1'b0;
  logic [255:0] cry_cmt_data = '0;
  logic trn_vrd_ready = 1'b0;
  logic trn_ack_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  // outputs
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

  // shift mode
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [16:0] scan_in = '0;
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

  // chain lengths and polarities from the netlist
  int length [CHAINS];
  bit invert [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];

  // Each chain gets its own sequence, so that a swap of two chains or a
  // short between them shows as a mismatch.
  function automatic bit pattern(int chain, int step);
    bit [31:0] value;
    value = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b) ^ (step * 32'hc2b2_ae35);
    value = value ^ (value >> 15);
    value = value * 32'h2c1b_3c6d;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // one shift pass on the chains of one clock
  task automatic shift(int first, int last, bit core);
    int steps = 0;
    for (int chain = first; chain <= last; chain++) begin
      if (length[chain] + PATTERN_BITS > steps) begin
        steps = length[chain] + PATTERN_BITS;
      end
    end
    for (int step = 0; step < steps; step++) begin
      for (int chain = first; chain <= last; chain++) begin
        scan_in[chain] = pattern(chain, step);
      end
      #(HALF_PERIOD_NS);
      if (core) begin
        clk = 1'b1;
      end else begin
        reg_clk = 1'b1;
      end
      #(HALF_PERIOD_NS);
      for (int chain = first; chain <= last; chain++) begin
        int launched = step - length[chain] + 1;
        if (launched >= 0 && launched < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, launched) ^ invert[chain])) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d step %0d: scan_out %b, expected %b", chain, step, scan_out[chain],
                       pattern(chain, launched) ^ invert[chain]);
            end
            mismatches[chain]++;
          end
        end
      end
      clk = 1'b0;
      reg_clk = 1'b0;
    end
  endtask

  initial begin
    int errors;
    int given_length;
    int given_invert;
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $fatal(1, "no length or polarity given for chain %0d", chain);
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d has no flops", chain);
      end
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    // the core chains first, then the register-port chain on its own clock
    shift(0, CORE_CHAINS - 1, 1'b1);
    shift(CORE_CHAINS, CHAINS - 1, 1'b0);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0 || checked[chain] != PATTERN_BITS) begin
        $display("chain %0d: FAIL, length %0d, %0d of %0d bits wrong", chain, length[chain], mismatches[chain],
                 checked[chain]);
        errors++;
      end else begin
        $display("chain %0d: pass, length %0d, %0d bits, %s", chain, length[chain], checked[chain],
                 invert[chain] ? "inverted" : "true");
      end
    end
    if (errors > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
