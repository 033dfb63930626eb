module formal_decode_wait #(
  parameter RESPONSE_LIMIT = 16,
  parameter READY_LOW_LIMIT = 5,
  parameter HEAD_WAIT_LIMIT = 5,
  parameter PACED_HOST = 0,
  parameter SAME_BANK = 0
) (
  input          clk,
  input          rst_n,

  input          cry_dec_req_valid,
  input  [47:0]  cry_dec_req_data,
  input  [511:0] rx_rdata,

  input          cry_cmt_valid,
  input  [255:0] cry_cmt_data,

  input          host_op_valid,
  input  [3:0]   host_op_code,
  input  [9:0]   host_op_index,
  input  [39:0]  host_op_arg,

  input          trn_vrd_ready,
  input          trn_ack_ready,
  input          event_wanted,

  input          pick
);

  localparam COMMIT_QUEUE_DEPTH = 16;
  localparam QUEUE_COUNT_WIDTH = $clog2(COMMIT_QUEUE_DEPTH + 1);

  wire core_ready = 1'b1;
  wire cry_dec_rsp_ready = 1'b1;

  // decode
  wire        cry_dec_req_ready;
  wire        cry_dec_rsp_valid;
  wire        dec_rd_valid;
  wire [9:0]  dec_rd_conn;
  wire        dec_rd_grant;

  qrx_decode decode (
    .clk(clk),
    .rst_n(rst_n),
    .core_ready(core_ready),
    .scan_en(1'b0),
    .cry_dec_req_valid(cry_dec_req_valid),
    .cry_dec_req_ready(cry_dec_req_ready),
    .cry_dec_req_data(cry_dec_req_data),
    .cry_dec_rsp_valid(cry_dec_rsp_valid),
    .cry_dec_rsp_ready(cry_dec_rsp_ready),
    .cry_dec_rsp_data(),
    .dec_rd_valid(dec_rd_valid),
    .dec_rd_conn(dec_rd_conn),
    .dec_rd_grant(dec_rd_grant),
    .rx_rdata(rx_rdata)
  );

  // commit queue
  wire                         head_valid;
  wire [9:0]                   head_conn;
  wire [61:0]                  head_pn;
  wire [15:0]                  head_tag;
  wire                         head_ack_eliciting;
  wire [67:0]                  head_frame_a;
  wire [67:0]                  head_frame_b;
  wire                         queue_pop;
  wire [QUEUE_COUNT_WIDTH-1:0] queue_count;

  qrx_commit_queue #(
    .DEPTH(COMMIT_QUEUE_DEPTH)
  ) commit_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .core_ready(core_ready),
    .commit_valid(cry_cmt_valid),
    .commit_ready(),
    .commit_data(cry_cmt_data),
    .head_valid(head_valid),
    .head_conn(head_conn),
    .head_pn(head_pn),
    .head_tag(head_tag),
    .head_ack_eliciting(head_ack_eliciting),
    .head_frame_a(head_frame_a),
    .head_frame_b(head_frame_b),
    .pop(queue_pop),
    .count(queue_count)
  );

  // issue, with the payload and bank outputs left open
  wire host_op_ready;
  wire verdict_pop;
  wire event_pop;
  wire verdict_push;
  wire event_push;

  qrx_issue #(
    .QUEUE_COUNT_WIDTH(QUEUE_COUNT_WIDTH),
    .VERDICT_DEPTH(4),
    .EVENT_DEPTH(4)
  ) issue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .core_ready(core_ready),
    .head_valid(head_valid),
    .head_conn(head_conn),
    .head_pn(head_pn),
    .head_tag(head_tag),
    .head_ack_eliciting(head_ack_eliciting),
    .head_frame_a(head_frame_a),
    .head_frame_b(head_frame_b),
    .queue_count(queue_count),
    .queue_pop(queue_pop),
    .host_op_valid(host_op_valid),
    .host_op_code(host_op_code),
    .host_op_index(host_op_index),
    .host_op_arg(host_op_arg),
    .host_op_ready(host_op_ready),
    .host_op_done(),
    .host_read_select(),
    .dec_rd_valid(dec_rd_valid),
    .dec_rd_conn(dec_rd_conn),
    .dec_rd_grant(dec_rd_grant),
    .verdict_pop(verdict_pop),
    .event_pop(event_pop),
    .event_wanted(event_wanted),
    .verdict_push(verdict_push),
    .event_push(event_push),
    .rx_enable(),
    .rx_write(),
    .rx_address(),
    .ac_enable(),
    .ac_write(),
    .ac_address(),
    .st_enable(),
    .st_write(),
    .st_address(),
    .st_take_b(),
    .rd_load_rx(),
    .rd_load_ac(),
    .rd_load_sta(),
    .rd_load_stb(),
    .rd_conn_bank(),
    .rd_sta_bank(),
    .rd_stb_bank(),
    .source_load(),
    .wr_source_a_from_b(),
    .wr_source_b_from_a(),
    .wb_source_a_from_b(),
    .wb_source_b_from_a(),
    .rx_select(),
    .ac_select(),
    .sta_select(),
    .stb_select(),
    .md_valid(),
    .md_host(),
    .md_code(),
    .md_split_second(),
    .md_same_slot(),
    .md_conn(),
    .md_number(),
    .md_tag(),
    .md_ack_eliciting(),
    .md_has_rx(),
    .md_a_present(),
    .md_a_fin(),
    .md_a_end(),
    .md_b_present(),
    .md_b_fin(),
    .md_b_end(),
    .md_b_above_a(),
    .md_b_below_a(),
    .md_max_end(),
    .fd_valid(),
    .wr_valid(),
    .fd_take_ranges(),
    .wr_take_ranges()
  );

  // verdict and event credits come back through the real output FIFOs
  qrx_verdict #(
    .VERDICT_DEPTH(4),
    .EVENT_DEPTH(4)
  ) verdict (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .verdict_push(verdict_push),
    .verdict_tag(16'd0),
    .verdict_conn(10'd0),
    .verdict_result(2'd0),
    .verdict_status_a(4'd0),
    .verdict_status_b(4'd0),
    .event_push(event_push),
    .event_conn(10'd0),
    .event_largest(62'd0),
    .event_bitmap(64'd0),
    .event_ranges(44'd0),
    .trn_vrd_valid(),
    .trn_vrd_ready(trn_vrd_ready),
    .trn_vrd_data(),
    .trn_ack_valid(),
    .trn_ack_ready(trn_ack_ready),
    .trn_ack_data(),
    .verdict_pop(verdict_pop),
    .event_pop(event_pop)
  );

  // reset in the first step only
  reg first_step = 1'b1;
  reg settled = 1'b0;

  always @(posedge clk) begin
    first_step <= 1'b0;
    settled <= rst_n;
  end

  always @* begin
    if (first_step)
      assume (!rst_n);
    else
      assume (rst_n);
  end

  // host command held until taken
  reg        host_waiting = 1'b0;
  reg [3:0]  host_code_held;
  reg [9:0]  host_index_held;
  reg [39:0] host_arg_held;

  always @(posedge clk) begin
    host_waiting <= rst_n && host_op_valid && !host_op_ready;
    host_code_held <= host_op_code;
    host_index_held <= host_op_index;
    host_arg_held <= host_op_arg;
  end

  always @* begin
    if (host_waiting) begin
      assume (host_op_valid);
      assume (host_op_code == host_code_held);
      assume (host_op_index == host_index_held);
      assume (host_op_arg == host_arg_held);
    end
  end

  // The host engine sends a command only after the last one completed and
  // the register port went through a full handshake, so the paced traces
  // allow one command.
  reg host_taken = 1'b0;

  always @(posedge clk) begin
    if (host_op_ready)
      host_taken <= 1'b1;
  end

  always @* begin
    if (PACED_HOST && host_taken)
      assume (!host_op_valid);
  end

  // every request on one bank
  always @* begin
    if (SAME_BANK)
      assume (cry_dec_req_data[1:0] == 2'd0);
  end

  // handshakes
  wire request_transfer = cry_dec_req_valid && cry_dec_req_ready;
  wire response_transfer = cry_dec_rsp_valid && cry_dec_rsp_ready;
  wire grant = decode.head_valid && dec_rd_grant;

  // wait of the decode queue head
  reg [3:0] head_wait = 4'd0;

  always @(posedge clk) begin
    if (!rst_n || !dec_rd_valid || grant)
      head_wait <= 4'd0;
    else if (head_wait != 4'hf)
      head_wait <= head_wait + 4'd1;
  end

  // Ready is counted from the second cycle after reset, because on the chip
  // core_ready stays low for the whole reset sweep.
  reg [3:0] ready_low = 4'd0;

  always @(posedge clk) begin
    if (!rst_n || !settled || cry_dec_req_ready)
      ready_low <= 4'd0;
    else if (ready_low != 4'hf)
      ready_low <= ready_low + 4'd1;
  end

  // one request picked at its transfer, with the responses due before it
  reg       tracking = 1'b0;
  reg [4:0] age;
  reg [2:0] ahead;

  wire tracked_response = tracking && (ahead == 3'd0) && response_transfer;

  always @(posedge clk) begin
    if (!rst_n) begin
      tracking <= 1'b0;
    end else if (!tracking) begin
      if (pick && request_transfer) begin
        tracking <= 1'b1;
        age <= 5'd1;
        ahead <= decode.outstanding - {2'd0, response_transfer};
      end
    end else if (tracked_response) begin
      tracking <= 1'b0;
    end else begin
      if (age != 5'h1f)
        age <= age + 5'd1;
      if (response_transfer)
        ahead <= ahead - 3'd1;
    end
  end

  // bounds
  always @* begin
    if (settled) begin
      assert (!dec_rd_valid || (head_wait <= HEAD_WAIT_LIMIT));
      assert (cry_dec_req_ready || (ready_low < READY_LOW_LIMIT));
      assert (!tracking || (age <= RESPONSE_LIMIT));
    end
  end

  // invariants
  wire [2:0] in_flight = decode.head_valid + decode.second_valid + decode.address_valid +
                         decode.sample_valid + decode.word_valid + decode.bounds_valid +
                         decode.response_fifo.total;

  always @* begin
    if (settled) begin
      assert (decode.outstanding == in_flight);
      assert (decode.outstanding <= 3'd4);
      assert (!decode.second_valid || decode.head_valid);
      assert (!decode.ready || ((decode.outstanding != 3'd4) && !decode.second_valid));
      assert (decode.response_fifo.tail_count == 3'd0);
      assert (decode.response_fifo.total == decode.response_fifo.head_valid);
      assert (!decode.response_fifo.full);
      assert (decode.head_valid || !issue.decode_first);
      assert (!tracking || (ahead < decode.outstanding));
    end
  end

  // worst cases
  always @* begin
    if (settled) begin
      cover (grant && (head_wait == HEAD_WAIT_LIMIT));
      cover (cry_dec_req_ready && (ready_low == READY_LOW_LIMIT));
      cover (tracked_response && (age == RESPONSE_LIMIT));
    end
  end

endmodule
