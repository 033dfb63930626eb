module qrx_verdict #(
  parameter VERDICT_DEPTH = 4,
  parameter EVENT_DEPTH = 4
) (
  input         clk,
  input         rst_n,
  input         scan_en,

  input         verdict_push,
  input  [15:0] verdict_tag,
  input  [9:0]  verdict_conn,
  input  [1:0]  verdict_result,
  input  [3:0]  verdict_status_a,
  input  [3:0]  verdict_status_b,

  input         event_push,
  input  [9:0]  event_conn,
  input  [61:0] event_largest,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [63:0] event_bitmap,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [43:0] event_ranges,

  output        trn_vrd_valid,
  input         trn_vrd_ready,
  output [63:0] trn_vrd_data,
  output        trn_ack_valid,
  input         trn_ack_ready,
  output [95:0] trn_ack_data,

  output        verdict_pop,
  output        event_pop
);

  localparam VERDICT_COUNT_WIDTH = $clog2(VERDICT_DEPTH + 1);
  localparam EVENT_COUNT_WIDTH = $clog2(EVENT_DEPTH + 1);

  // verdicts
  wire [35:0] verdict_word = {verdict_status_b, verdict_status_a, verdict_result, verdict_conn, verdict_tag};
  wire [35:0] verdict_head;
  /* verilator lint_off UNUSEDSIGNAL */
  wire        verdict_ready;
  wire [VERDICT_COUNT_WIDTH-1:0] verdict_count;
  wire         pair_ready;
  wire [EVENT_COUNT_WIDTH-1:0] pair_count;
  /* verilator lint_on UNUSEDSIGNAL */

  qrx_fifo #(
    .WIDTH(36),
    .DEPTH(VERDICT_DEPTH)
  ) verdict_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push_valid(verdict_push),
    .push_ready(verdict_ready),
    .push_data(verdict_word),
    .pop_valid(trn_vrd_valid),
    .pop_ready(trn_vrd_ready),
    .pop_data(verdict_head),
    .count(verdict_count)
  );

  assign trn_vrd_data = {28'd0, verdict_head};
  // Credits go back to issue a cycle after the pop, so that the late
  // trn_*_ready inputs end at the output registers.
  reg verdict_popped;

  always @(posedge clk) begin
    if (!rst_n)
      verdict_popped <= 1'b0;
    else
      verdict_popped <= trn_vrd_valid && trn_vrd_ready;
  end

  assign verdict_pop = verdict_popped;

  // event pairs, the range half behind the window half
  wire [94:0] window_word = {event_bitmap[23:1], event_largest, event_conn};
  wire [83:0] range_word = {event_ranges, event_bitmap[63:24]};
  wire [178:0] pair_head;
  wire         pair_valid;

  reg        out_valid;
  reg        out_range;
  reg [95:0] out_word;

  wire out_free = !out_valid || trn_ack_ready;
  wire load_window = out_free && pair_valid && !out_range;
  wire load_range = out_free && out_range;
  wire pair_pop = load_range;

  qrx_fifo #(
    .WIDTH(179),
    .DEPTH(EVENT_DEPTH)
  ) event_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push_valid(event_push),
    .push_ready(pair_ready),
    .push_data({range_word, window_word}),
    .pop_valid(pair_valid),
    .pop_ready(pair_pop),
    .pop_data(pair_head),
    .count(pair_count)
  );

  // output register, two words from each pair
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_range <= 1'b0;
    end else begin
      if (load_window || load_range)
        out_valid <= 1'b1;
      else if (trn_ack_ready)
        out_valid <= 1'b0;
      if (load_window)
        out_range <= 1'b1;
      else if (load_range)
        out_range <= 1'b0;
    end
  end

  wire out_clock;

  qrx_clock_gate out_gate (
    .clk(clk),
    .enable(load_window || load_range),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always @(posedge out_clock) begin
    if (load_range)
      out_word <= {1'b1, 1'b0, pair_head[178:95], pair_head[9:0]};
    else
      out_word <= {1'b0, pair_head[94:0]};
  end

  assign trn_ack_valid = out_valid;
  assign trn_ack_data = out_word;
  reg pair_popped;

  always @(posedge clk) begin
    if (!rst_n)
      pair_popped <= 1'b0;
    else
      pair_popped <= pair_pop;
  end

  assign event_pop = pair_popped;

endmodule
