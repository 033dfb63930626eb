module qrx #(
  parameter COMMIT_QUEUE_DEPTH = 16
) (
  input          clk,
  input          rst_n,
  input          reg_clk,
  input          reg_rst_n,

  input          cry_dec_req_valid,
  output         cry_dec_req_ready,
  input  [47:0]  cry_dec_req_data,
  output         cry_dec_rsp_valid,
  input          cry_dec_rsp_ready,
  output [63:0]  cry_dec_rsp_data,

  input          cry_cmt_valid,
  output         cry_cmt_ready,
  input  [255:0] cry_cmt_data,

  output         trn_vrd_valid,
  input          trn_vrd_ready,
  output [63:0]  trn_vrd_data,
  output         trn_ack_valid,
  input          trn_ack_ready,
  output [95:0]  trn_ack_data,

  input          reg_req,
  output         reg_ack,
  input          reg_we,
  input  [15:0]  reg_addr,
  input  [31:0]  reg_wdata,
  output [31:0]  reg_rdata,

  input          test_mode,
  input          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [16:0]  scan_out
);

  localparam QUEUE_COUNT_WIDTH = $clog2(COMMIT_QUEUE_DEPTH + 1);
  localparam VERDICT_DEPTH = 4;
  localparam EVENT_DEPTH = 4;

  // resets
  wire core_rst_n;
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
  wire         req_level;
  wire         req_we;
  wire [13:0]  req_addr;
  wire [31:0]  req_wdata;
  wire         core_ack_level;
  wire [31:0]  read_data;
  wire         core_ready;
  wire         sweep_active;
  wire [7:0]   sweep_addr;

  wire         host_op_valid;
  wire         host_op_ready;
  wire [3:0]   host_op_code;
  wire [9:0]   host_op_index;
  wire [39:0]  host_op_arg;
  wire         host_op_done;
  wire [127:0] host_op_rdata;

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

  // decode
  wire         decode_request_ready;
  wire         decode_response_valid;
  wire         dec_rd_valid;
  wire [9:0]   dec_rd_conn;
  wire         dec_rd_grant;
  wire [511:0] bank_rx_data;
  wire [511:0] bank_ac_data;
  wire [511:0] bank_st_data;

  qrx_decode decode (
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ready(core_ready),
    .scan_en(scan_en),
    .cry_dec_req_valid(cry_dec_req_valid),
    .cry_dec_req_ready(decode_request_ready),
    .cry_dec_req_data(cry_dec_req_data),
    .cry_dec_rsp_valid(decode_response_valid),
    .cry_dec_rsp_ready(cry_dec_rsp_ready),
    .cry_dec_rsp_data(cry_dec_rsp_data),
    .dec_rd_valid(dec_rd_valid),
    .dec_rd_conn(dec_rd_conn),
    .dec_rd_grant(dec_rd_grant),
    .rx_rdata(bank_rx_data)
  );

  // commit queue
  wire                         commit_ready;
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
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .commit_valid(cry_cmt_valid),
    .commit_ready(commit_ready),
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

  // issue
  wire [2:0]   host_read_select;
  wire         verdict_pop;
  wire         event_pop;
  wire         event_wanted;
  wire         verdict_push;
  wire         event_push;
  wire [3:0]   rx_enable;
  wire [3:0]   rx_write;
  wire [31:0]  rx_address;
  wire [3:0]   ac_enable;
  wire [3:0]   ac_write;
  wire [31:0]  ac_address;
  wire [3:0]   st_enable;
  wire [3:0]   st_write;
  wire [31:0]  st_address;
  wire [3:0]   st_take_b;
  wire         rd_load_rx;
  wire         rd_load_ac;
  wire         rd_load_sta;
  wire         rd_load_stb;
  wire [1:0]   rd_conn_bank;
  wire [1:0]   rd_sta_bank;
  wire [1:0]   rd_stb_bank;
  wire         source_load;
  wire         wr_source_a_from_b;
  wire         wr_source_b_from_a;
  wire         wb_source_a_from_b;
  wire         wb_source_b_from_a;
  wire [3:0]   rx_select;
  wire [3:0]   ac_select;
  wire [3:0]   sta_select;
  wire [3:0]   stb_select;
  wire         md_valid;
  wire         md_host;
  wire [3:0]   md_code;
  wire         md_split_second;
  wire         md_same_slot;
  wire [9:0]   md_conn;
  wire [61:0]  md_number;
  wire [15:0]  md_tag;
  wire         md_ack_eliciting;
  wire         md_has_rx;
  wire         md_a_present;
  wire         md_a_fin;
  wire [40:0]  md_a_end;
  wire         md_b_present;
  wire         md_b_fin;
  wire [40:0]  md_b_end;
  wire         md_b_above_a;
  wire         md_b_below_a;
  wire [40:0]  md_max_end;
  wire         fd_valid;
  wire         wr_valid;
  wire         fd_take_ranges;
  wire         wr_take_ranges;

  qrx_issue #(
    .QUEUE_COUNT_WIDTH(QUEUE_COUNT_WIDTH),
    .VERDICT_DEPTH(VERDICT_DEPTH),
    .EVENT_DEPTH(EVENT_DEPTH)
  ) issue (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .host_op_done(host_op_done),
    .host_read_select(host_read_select),
    .dec_rd_valid(dec_rd_valid),
    .dec_rd_conn(dec_rd_conn),
    .dec_rd_grant(dec_rd_grant),
    .verdict_pop(verdict_pop),
    .event_pop(event_pop),
    .event_wanted(event_wanted),
    .verdict_push(verdict_push),
    .event_push(event_push),
    .rx_enable(rx_enable),
    .rx_write(rx_write),
    .rx_address(rx_address),
    .ac_enable(ac_enable),
    .ac_write(ac_write),
    .ac_address(ac_address),
    .st_enable(st_enable),
    .st_write(st_write),
    .st_address(st_address),
    .st_take_b(st_take_b),
    .rd_load_rx(rd_load_rx),
    .rd_load_ac(rd_load_ac),
    .rd_load_sta(rd_load_sta),
    .rd_load_stb(rd_load_stb),
    .rd_conn_bank(rd_conn_bank),
    .rd_sta_bank(rd_sta_bank),
    .rd_stb_bank(rd_stb_bank),
    .source_load(source_load),
    .wr_source_a_from_b(wr_source_a_from_b),
    .wr_source_b_from_a(wr_source_b_from_a),
    .wb_source_a_from_b(wb_source_a_from_b),
    .wb_source_b_from_a(wb_source_b_from_a),
    .rx_select(rx_select),
    .ac_select(ac_select),
    .sta_select(sta_select),
    .stb_select(stb_select),
    .md_valid(md_valid),
    .md_host(md_host),
    .md_code(md_code),
    .md_split_second(md_split_second),
    .md_same_slot(md_same_slot),
    .md_conn(md_conn),
    .md_number(md_number),
    .md_tag(md_tag),
    .md_ack_eliciting(md_ack_eliciting),
    .md_has_rx(md_has_rx),
    .md_a_present(md_a_present),
    .md_a_fin(md_a_fin),
    .md_a_end(md_a_end),
    .md_b_present(md_b_present),
    .md_b_fin(md_b_fin),
    .md_b_end(md_b_end),
    .md_b_above_a(md_b_above_a),
    .md_b_below_a(md_b_below_a),
    .md_max_end(md_max_end),
    .fd_valid(fd_valid),
    .wr_valid(wr_valid),
    .fd_take_ranges(fd_take_ranges),
    .wr_take_ranges(wr_take_ranges)
  );

  // banks
  wire [127:0] rx_write_data;
  wire [127:0] ac_write_data;
  wire [127:0] wr_rx;
  wire [127:0] wr_ac;
  wire [127:0] wr_sta;
  wire [127:0] wr_stb;
  wire [127:0] wb_rx;
  wire [127:0] wb_ac;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : bank
      qrx_bank macros (
        .clk(clk),
        .rst_n(core_rst_n),
        .sweep_active(sweep_active),
        .sweep_addr(sweep_addr),
        .rx_enable(rx_enable[index]),
        .rx_write(rx_write[index]),
        .rx_address(rx_address[8*index +: 8]),
        .ac_enable(ac_enable[index]),
        .ac_write(ac_write[index]),
        .ac_address(ac_address[8*index +: 8]),
        .st_enable(st_enable[index]),
        .st_write(st_write[index]),
        .st_address(st_address[8*index +: 8]),
        .st_take_b(st_take_b[index]),
        .rx_write_data(rx_write_data),
        .ac_write_data(ac_write_data),
        .sta_write_data(wr_sta),
        .stb_write_data(wr_stb),
        .rx_read_data(bank_rx_data[128*index +: 128]),
        .ac_read_data(bank_ac_data[128*index +: 128]),
        .st_read_data(bank_st_data[128*index +: 128])
      );
    end
  endgenerate

  // forwarding
  wire [127:0] md_rx;
  wire [127:0] md_ac;
  wire [127:0] md_sta;
  wire [127:0] md_stb;
  wire [127:0] fd_rx;
  wire [127:0] fd_ac;
  wire [127:0] fd_sta;
  wire [127:0] fd_stb;

  qrx_forward forward (
    .clk(clk),
    .scan_en(scan_en),
    .bank_rx_data(bank_rx_data),
    .bank_ac_data(bank_ac_data),
    .bank_st_data(bank_st_data),
    .rd_load_rx(rd_load_rx),
    .rd_load_ac(rd_load_ac),
    .rd_load_sta(rd_load_sta),
    .rd_load_stb(rd_load_stb),
    .rd_conn_bank(rd_conn_bank),
    .rd_sta_bank(rd_sta_bank),
    .rd_stb_bank(rd_stb_bank),
    .source_load(source_load),
    .wr_source_a_from_b(wr_source_a_from_b),
    .wr_source_b_from_a(wr_source_b_from_a),
    .wb_source_a_from_b(wb_source_a_from_b),
    .wb_source_b_from_a(wb_source_b_from_a),
    .rx_select(rx_select),
    .ac_select(ac_select),
    .sta_select(sta_select),
    .stb_select(stb_select),
    .fd_rx(fd_rx),
    .fd_ac(fd_ac),
    .fd_sta(fd_sta),
    .fd_stb(fd_stb),
    .wr_rx(wr_rx),
    .wr_ac(wr_ac),
    .wr_sta(wr_sta),
    .wr_stb(wr_stb),
    .wb_rx(wb_rx),
    .wb_ac(wb_ac),
    .md_rx(md_rx),
    .md_ac(md_ac),
    .md_sta(md_sta),
    .md_stb(md_stb)
  );

  // modify
  wire [63:0] fd_leaving;
  wire [7:0]  fd_shift;
  wire        fd_event_candidate;
  wire        fd_ack_eliciting;
  wire        fd_clear_ranges;
  wire [1:0]  fd_result;
  wire [3:0]  fd_status_a;
  wire [3:0]  fd_status_b;
  wire [15:0] fd_tag;
  wire [9:0]  fd_conn;

  qrx_modify modify (
    .clk(clk),
    .scan_en(scan_en),
    .md_valid(md_valid),
    .md_host(md_host),
    .md_code(md_code),
    .md_split_second(md_split_second),
    .md_same_slot(md_same_slot),
    .md_conn(md_conn),
    .md_number(md_number),
    .md_tag(md_tag),
    .md_ack_eliciting(md_ack_eliciting),
    .md_has_rx(md_has_rx),
    .md_a_present(md_a_present),
    .md_a_fin(md_a_fin),
    .md_a_end(md_a_end),
    .md_b_present(md_b_present),
    .md_b_fin(md_b_fin),
    .md_b_end(md_b_end),
    .md_b_above_a(md_b_above_a),
    .md_b_below_a(md_b_below_a),
    .md_max_end(md_max_end),
    .md_rx(md_rx),
    .md_ac(md_ac),
    .md_sta(md_sta),
    .md_stb(md_stb),
    .fd_rx(fd_rx),
    .fd_ac(fd_ac),
    .fd_sta(fd_sta),
    .fd_stb(fd_stb),
    .fd_leaving(fd_leaving),
    .fd_shift(fd_shift),
    .fd_event_candidate(fd_event_candidate),
    .fd_ack_eliciting(fd_ack_eliciting),
    .fd_clear_ranges(fd_clear_ranges),
    .fd_result(fd_result),
    .fd_status_a(fd_status_a),
    .fd_status_b(fd_status_b),
    .fd_tag(fd_tag),
    .fd_conn(fd_conn)
  );

  // ACK fold
  wire [9:0]  event_conn;
  wire [61:0] event_largest;
  wire [63:0] event_bitmap;
  wire [43:0] event_ranges;

  qrx_ack_fold ack_fold (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sweep_active(sweep_active),
    .fd_valid(fd_valid),
    .wr_valid(wr_valid),
    .fd_take_ranges(fd_take_ranges),
    .wr_take_ranges(wr_take_ranges),
    .fd_rx(fd_rx),
    .fd_ac(fd_ac),
    .fd_sta(fd_sta),
    .fd_stb(fd_stb),
    .fd_leaving(fd_leaving),
    .fd_shift(fd_shift),
    .fd_event_candidate(fd_event_candidate),
    .fd_ack_eliciting(fd_ack_eliciting),
    .fd_clear_ranges(fd_clear_ranges),
    .fd_conn(fd_conn),
    .host_read_select(host_read_select),
    .wr_rx(wr_rx),
    .wr_ac(wr_ac),
    .wr_sta(wr_sta),
    .wr_stb(wr_stb),
    .wb_rx(wb_rx),
    .wb_ac(wb_ac),
    .rx_write_data(rx_write_data),
    .ac_write_data(ac_write_data),
    .event_wanted(event_wanted),
    .event_conn(event_conn),
    .event_largest(event_largest),
    .event_bitmap(event_bitmap),
    .event_ranges(event_ranges),
    .host_op_rdata(host_op_rdata)
  );

  // verdicts and events
  wire verdict_valid;
  wire event_valid;

  qrx_verdict #(
    .VERDICT_DEPTH(VERDICT_DEPTH),
    .EVENT_DEPTH(EVENT_DEPTH)
  ) verdict (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .verdict_push(verdict_push),
    .verdict_tag(fd_tag),
    .verdict_conn(fd_conn),
    .verdict_result(fd_result),
    .verdict_status_a(fd_status_a),
    .verdict_status_b(fd_status_b),
    .event_push(event_push),
    .event_conn(event_conn),
    .event_largest(event_largest),
    .event_bitmap(event_bitmap),
    .event_ranges(event_ranges),
    .trn_vrd_valid(verdict_valid),
    .trn_vrd_ready(trn_vrd_ready),
    .trn_vrd_data(trn_vrd_data),
    .trn_ack_valid(event_valid),
    .trn_ack_ready(trn_ack_ready),
    .trn_ack_data(trn_ack_data),
    .verdict_pop(verdict_pop),
    .event_pop(event_pop)
  );

  // Link handshakes drop as soon as the core reset is asserted, so no
  // transfer is taken at the edge at which the reset clears the logic.
  assign cry_dec_req_ready = decode_request_ready && core_rst_n;
  assign cry_dec_rsp_valid = decode_response_valid && core_rst_n;
  assign cry_cmt_ready = commit_ready && core_rst_n;
  assign trn_vrd_valid = verdict_valid && core_rst_n;
  assign trn_ack_valid = event_valid && core_rst_n;

  // chains are stitched in layout
  assign scan_out = 17'd0;

endmodule
