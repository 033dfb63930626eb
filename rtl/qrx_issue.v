module qrx_issue #(
  parameter QUEUE_COUNT_WIDTH = 4,
  parameter VERDICT_DEPTH = 4,
  parameter EVENT_DEPTH = 4
) (
  input                          clk,
  input                          rst_n,
  input                          scan_en,
  input                          core_ready,

  input                          head_valid,
  input  [9:0]                   head_conn,
  input  [61:0]                  head_pn,
  input  [15:0]                  head_tag,
  input                          head_ack_eliciting,
  input  [67:0]                  head_frame_a,
  input  [67:0]                  head_frame_b,
  input  [QUEUE_COUNT_WIDTH-1:0] queue_count,
  output                         queue_pop,

  input                          host_op_valid,
  input  [3:0]                   host_op_code,
  input  [9:0]                   host_op_index,
  input  [39:0]                  host_op_arg,
  output                         host_op_ready,
  output                         host_op_done,
  output [2:0]                   host_read_select,

  input                          dec_rd_valid,
  input  [9:0]                   dec_rd_conn,
  output                         dec_rd_grant,

  input                          verdict_pop,
  input                          event_pop,
  input                          event_wanted,
  output                         verdict_push,
  output                         event_push,

  output [3:0]                   rx_enable,
  output [3:0]                   rx_write,
  output [31:0]                  rx_address,
  output [3:0]                   ac_enable,
  output [3:0]                   ac_write,
  output [31:0]                  ac_address,
  output [3:0]                   st_enable,
  output [3:0]                   st_write,
  output [31:0]                  st_address,
  output [3:0]                   st_take_b,

  output                         rd_load_rx,
  output                         rd_load_ac,
  output                         rd_load_sta,
  output                         rd_load_stb,
  output [1:0]                   rd_conn_bank,
  output [1:0]                   rd_sta_bank,
  output [1:0]                   rd_stb_bank,
  output                         source_load,
  output                         wr_source_a_from_b,
  output                         wr_source_b_from_a,
  output                         wb_source_a_from_b,
  output                         wb_source_b_from_a,

  output reg [3:0]               rx_select,
  output reg [3:0]               ac_select,
  output reg [3:0]               sta_select,
  output reg [3:0]               stb_select,

  output reg                     md_valid,
  output reg                     md_host,
  output reg [3:0]               md_code,
  output reg                     md_split_second,
  output reg                     md_same_slot,
  output reg [9:0]               md_conn,
  output reg [61:0]              md_number,
  output reg [15:0]              md_tag,
  output reg                     md_ack_eliciting,
  output reg                     md_has_rx,
  output reg                     md_a_present,
  output reg                     md_a_fin,
  output reg [40:0]              md_a_end,
  output reg                     md_b_present,
  output reg                     md_b_fin,
  output reg [40:0]              md_b_end,
  output reg                     md_b_above_a,
  output reg                     md_b_below_a,
  output reg [40:0]              md_max_end,

  output reg                     fd_valid,
  output reg                     wr_valid,
  output                         fd_take_ranges,
  output                         wr_take_ranges
);

  localparam VERDICT_WIDTH = $clog2(VERDICT_DEPTH + 1);
  localparam EVENT_WIDTH = $clog2(EVENT_DEPTH + 1);
  localparam integer VERDICT_VALUE = VERDICT_DEPTH;
  localparam integer EVENT_VALUE = EVENT_DEPTH;
  localparam [VERDICT_WIDTH-1:0] VERDICT_FULL = VERDICT_VALUE[VERDICT_WIDTH-1:0];
  localparam [EVENT_WIDTH-1:0] EVENT_FULL = EVENT_VALUE[EVENT_WIDTH-1:0];

  localparam [3:0] CONN_INIT = 4'd1;
  localparam [3:0] CONN_GRANT = 4'd2;
  localparam [3:0] CONN_CLOSE = 4'd3;
  localparam [3:0] STREAM_OPEN = 4'd4;
  localparam [3:0] STREAM_GRANT = 4'd5;
  localparam [3:0] STREAM_CLOSE = 4'd6;
  localparam [3:0] READ_RX = 4'd8;
  localparam [3:0] READ_AC = 4'd9;
  localparam [3:0] READ_ST = 4'd10;

  // stage control
  reg        ad_valid;
  reg        ad_host;
  reg [3:0]  ad_code;
  reg        ad_split_second;
  reg        ad_same_slot;
  reg        ad_holds_event;
  reg        ad_push_verdict;
  reg        ad_has_rx;
  reg        ad_has_ac;
  reg        ad_has_sta;
  reg        ad_has_stb;
  reg [9:0]  ad_conn;
  reg [9:0]  ad_sta_slot;
  reg [9:0]  ad_stb_slot;

  reg        rd_valid;
  reg        rd_host;
  reg [3:0]  rd_code;
  reg        rd_split_second;
  reg        rd_same_slot;
  reg        rd_holds_event;
  reg        rd_push_verdict;
  reg        rd_has_rx;
  reg        rd_has_ac;
  reg        rd_has_sta;
  reg        rd_has_stb;
  reg [9:0]  rd_conn;
  reg [9:0]  rd_sta_slot;
  reg [9:0]  rd_stb_slot;

  reg        md_has_ac;
  reg        md_has_sta;
  reg        md_has_stb;
  reg        md_holds_event;
  reg        md_push_verdict;
  reg [9:0]  md_sta_slot;
  reg [9:0]  md_stb_slot;

  reg        fd_host;
  reg [3:0]  fd_code;
  reg        fd_holds_event;
  reg        fd_push_verdict;
  reg        fd_has_rx;
  reg        fd_has_ac;
  reg        fd_has_sta;
  reg        fd_has_stb;
  reg [9:0]  fd_conn;
  reg [9:0]  fd_sta_slot;
  reg [9:0]  fd_stb_slot;
  reg        fd_ranges_two_ahead;
  reg        fd_ranges_one_ahead;

  reg        wr_host;
  reg [3:0]  wr_code;
  reg        wr_holds_event;
  reg        wr_has_rx;
  reg        wr_has_ac;
  reg        wr_has_sta;
  reg        wr_has_stb;
  reg [9:0]  wr_conn;
  reg [9:0]  wr_sta_slot;
  reg [9:0]  wr_stb_slot;
  reg        wr_ranges_one_ahead;

  reg        wb_valid;
  reg        wb_host;
  reg [3:0]  wb_code;
  reg        wb_holds_event;

  reg        second_pending;
  reg        decode_first;
  reg        host_seen;
  reg [QUEUE_COUNT_WIDTH-1:0] host_barrier;
  reg [VERDICT_WIDTH-1:0] verdict_credit;
  reg [EVENT_WIDTH-1:0]   event_credit;

  // head frames
  wire        a_present = head_frame_a[0];
  wire [9:0]  a_slot = head_frame_a[10:1];
  wire [39:0] a_offset = head_frame_a[50:11];
  wire [15:0] a_length = head_frame_a[66:51];
  wire        a_fin = head_frame_a[67];
  wire        b_present = head_frame_b[0];
  wire [9:0]  b_slot = head_frame_b[10:1];
  wire [39:0] b_offset = head_frame_b[50:11];
  wire [15:0] b_length = head_frame_b[66:51];
  wire        b_fin = head_frame_b[67];

  wire same_slot = a_present && b_present && (a_slot == b_slot);
  wire split = a_present && b_present && (a_slot != b_slot) && (a_slot[1:0] == b_slot[1:0]);

  // host quarters
  wire host_rx = (host_op_code == CONN_INIT) || (host_op_code == CONN_CLOSE) || (host_op_code == READ_RX);
  wire host_ac = (host_op_code == CONN_INIT) || (host_op_code == CONN_GRANT) || (host_op_code == CONN_CLOSE) || (host_op_code == READ_AC);
  wire host_st = (host_op_code == STREAM_OPEN) || (host_op_code == STREAM_GRANT) || (host_op_code == STREAM_CLOSE) || (host_op_code == READ_ST);

  // candidate op
  wire host_eligible = host_op_valid && host_seen && (host_barrier == {QUEUE_COUNT_WIDTH{1'b0}});
  wire take_host = !second_pending && host_eligible;
  wire take_commit = !second_pending && !host_eligible && head_valid;
  wire take_split = take_commit && split;

  wire       candidate_valid = second_pending || take_host || take_commit;
  wire       candidate_rx = take_host ? host_rx : take_commit;
  wire       candidate_ac = take_host ? host_ac : 1'b1;
  wire       candidate_sta = take_host ? host_st : (take_commit && a_present);
  wire       candidate_stb = second_pending || (take_commit && b_present && !split);
  wire [9:0] candidate_conn = take_host ? host_op_index : head_conn;
  wire [9:0] candidate_sta_slot = take_host ? host_op_index : a_slot;
  wire [9:0] candidate_stb_slot = b_slot;

  wire [1:0] conn_bank = candidate_conn[1:0];
  wire [1:0] sta_bank = candidate_sta_slot[1:0];
  wire [1:0] stb_bank = candidate_stb_slot[1:0];
  wire [1:0] decode_bank = dec_rd_conn[1:0];

  // macros written in the next cycle
  reg [3:0] rx_busy_next;
  reg [3:0] ac_busy_next;
  reg [3:0] st_busy_next;
  reg [3:0] ac_busy_later;
  reg [3:0] st_busy_later;
  integer bank;

  always @(*) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      rx_busy_next[bank] = fd_valid && fd_has_rx && (fd_conn[1:0] == bank[1:0]);
      st_busy_next[bank] = fd_valid && ((fd_has_sta && (fd_sta_slot[1:0] == bank[1:0])) || (fd_has_stb && (fd_stb_slot[1:0] == bank[1:0])));
      ac_busy_next[bank] = wr_valid && wr_has_ac && (wr_conn[1:0] == bank[1:0]);
      st_busy_later[bank] = md_valid && ((md_has_sta && (md_sta_slot[1:0] == bank[1:0])) || (md_has_stb && (md_stb_slot[1:0] == bank[1:0])));
      ac_busy_later[bank] = fd_valid && fd_has_ac && (fd_conn[1:0] == bank[1:0]);
    end
  end

  // read slot taken by a write
  wire read_conflict = (candidate_rx && rx_busy_next[conn_bank]) ||
                       (candidate_ac && ac_busy_next[conn_bank]) ||
                       (candidate_sta && st_busy_next[sta_bank]) ||
                       (candidate_stb && st_busy_next[stb_bank]);

  // second op of a split commit reads one cycle later
  wire second_conflict = take_split && (ac_busy_later[conn_bank] || st_busy_later[stb_bank]);

  // The AC word is written two cycles after the others, so an op four behind
  // a writer of its connection would read it stale with no source to forward.
  wire stale_ac = (candidate_ac && fd_valid && fd_has_ac && (fd_conn == candidate_conn)) ||
                  (take_split && md_valid && md_has_ac && (md_conn == candidate_conn));

  // wait when a stream slot changes frame position one op ahead
  wire a_crosses = candidate_sta && ad_valid && ad_has_stb && (ad_stb_slot == candidate_sta_slot) &&
                   !(ad_has_sta && (ad_sta_slot == candidate_sta_slot));
  wire b_crosses = candidate_stb && ad_valid && ad_has_sta && (ad_sta_slot == candidate_stb_slot) &&
                   !(ad_has_stb && (ad_stb_slot == candidate_stb_slot));

  // output credits
  wire credit_ok = !take_commit || ((verdict_credit != {VERDICT_WIDTH{1'b0}}) && (event_credit != {EVENT_WIDTH{1'b0}}));

  // decode and commit reads of one RX macro alternate
  wire decode_clash = dec_rd_valid && candidate_rx && (decode_bank == conn_bank);
  wire decode_wins = decode_clash && decode_first;

  wire issue_op = core_ready && candidate_valid &&
                  (second_pending ||
                   (!read_conflict && !second_conflict && !stale_ac && !a_crosses && !b_crosses && credit_ok && !decode_wins));
  wire reserve = issue_op && take_commit;

  wire issue_rx = issue_op && candidate_rx;
  wire decode_grant = core_ready && dec_rd_valid && !rx_busy_next[decode_bank] &&
                      !(issue_rx && (conn_bank == decode_bank));

  assign queue_pop = issue_op && (second_pending || (take_commit && !split));
  assign host_op_ready = issue_op && take_host;
  assign dec_rd_grant = decode_grant;

  // issue state
  always @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      decode_first <= 1'b0;
      host_seen <= 1'b0;
      host_barrier <= {QUEUE_COUNT_WIDTH{1'b0}};
    end else begin
      second_pending <= issue_op && take_split;

      if (decode_grant)
        decode_first <= 1'b0;
      else if (issue_rx && decode_clash)
        decode_first <= 1'b1;

      // a host op waits for the commits queued before it
      if (host_op_ready || !host_op_valid) begin
        host_seen <= 1'b0;
      end else if (!host_seen) begin
        host_seen <= 1'b1;
        host_barrier <= queue_count - {{(QUEUE_COUNT_WIDTH-1){1'b0}}, queue_pop};
      end else if (queue_pop && (host_barrier != {QUEUE_COUNT_WIDTH{1'b0}})) begin
        host_barrier <= host_barrier - 1'b1;
      end
    end
  end

  // credits
  wire event_release = wb_valid && wb_holds_event && !event_wanted;

  assign verdict_push = fd_valid && fd_push_verdict;
  assign event_push = wb_valid && wb_holds_event && event_wanted;

  always @(posedge clk) begin
    if (!rst_n) begin
      verdict_credit <= VERDICT_FULL;
      event_credit <= EVENT_FULL;
    end else begin
      verdict_credit <= verdict_credit - {{(VERDICT_WIDTH-1){1'b0}}, reserve} + {{(VERDICT_WIDTH-1){1'b0}}, verdict_pop};
      event_credit <= event_credit - {{(EVENT_WIDTH-1){1'b0}}, reserve} + {{(EVENT_WIDTH-1){1'b0}}, event_pop} +
                      {{(EVENT_WIDTH-1){1'b0}}, event_release};
    end
  end

  // bank accesses in the next cycle
  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : access
      wire rx_store = fd_valid && fd_has_rx && (fd_conn[1:0] == index);
      wire rx_fetch = issue_rx && (conn_bank == index);
      wire rx_decode = decode_grant && (decode_bank == index);
      wire ac_store = wr_valid && wr_has_ac && (wr_conn[1:0] == index);
      wire ac_fetch = issue_op && candidate_ac && (conn_bank == index);
      wire sta_store = fd_valid && fd_has_sta && (fd_sta_slot[1:0] == index);
      wire stb_store = fd_valid && fd_has_stb && (fd_stb_slot[1:0] == index);
      wire sta_fetch = issue_op && candidate_sta && (sta_bank == index);
      wire stb_fetch = issue_op && candidate_stb && (stb_bank == index);

      assign rx_enable[index] = rx_store || rx_fetch || rx_decode;
      assign rx_write[index] = rx_store;
      assign rx_address[8*index +: 8] = rx_store ? fd_conn[9:2] : (rx_fetch ? candidate_conn[9:2] : dec_rd_conn[9:2]);

      assign ac_enable[index] = ac_store || ac_fetch;
      assign ac_write[index] = ac_store;
      assign ac_address[8*index +: 8] = ac_store ? wr_conn[9:2] : candidate_conn[9:2];

      assign st_enable[index] = sta_store || stb_store || sta_fetch || stb_fetch;
      assign st_write[index] = sta_store || stb_store;
      assign st_take_b[index] = !sta_store;
      assign st_address[8*index +: 8] = sta_store ? fd_sta_slot[9:2] :
                                        (stb_store ? fd_stb_slot[9:2] :
                                        (sta_fetch ? candidate_sta_slot[9:2] : candidate_stb_slot[9:2]));
    end
  endgenerate

  // read return
  assign rd_load_rx = rd_valid && rd_has_rx;
  assign rd_load_ac = rd_valid && rd_has_ac;
  assign rd_load_sta = rd_valid && rd_has_sta;
  assign rd_load_stb = rd_valid && rd_has_stb;
  assign rd_conn_bank = rd_conn[1:0];
  assign rd_sta_bank = rd_sta_slot[1:0];
  assign rd_stb_bank = rd_stb_slot[1:0];

  // forwarding compares in RD: one ahead is in MD, two in FD, three in WR
  wire rx_one = md_valid && md_has_rx && (md_conn == rd_conn);
  wire rx_two = fd_valid && fd_has_rx && (fd_conn == rd_conn);
  wire rx_three = wr_valid && wr_has_rx && (wr_conn == rd_conn);
  wire ac_one = md_valid && md_has_ac && (md_conn == rd_conn);
  wire ac_two = fd_valid && fd_has_ac && (fd_conn == rd_conn);
  wire ac_three = wr_valid && wr_has_ac && (wr_conn == rd_conn);

  wire sta_one = md_valid && md_has_sta && (md_sta_slot == rd_sta_slot);
  wire sta_two_a = fd_valid && fd_has_sta && (fd_sta_slot == rd_sta_slot);
  wire sta_two_b = fd_valid && fd_has_stb && (fd_stb_slot == rd_sta_slot);
  wire sta_three_a = wr_valid && wr_has_sta && (wr_sta_slot == rd_sta_slot);
  wire sta_three_b = wr_valid && wr_has_stb && (wr_stb_slot == rd_sta_slot);

  wire stb_one = md_valid && md_has_stb && (md_stb_slot == rd_stb_slot);
  wire stb_two_a = fd_valid && fd_has_sta && (fd_sta_slot == rd_stb_slot);
  wire stb_two_b = fd_valid && fd_has_stb && (fd_stb_slot == rd_stb_slot);
  wire stb_three_a = wr_valid && wr_has_sta && (wr_sta_slot == rd_stb_slot);
  wire stb_three_b = wr_valid && wr_has_stb && (wr_stb_slot == rd_stb_slot);

  function [3:0] nearest;
    input one;
    input two;
    input three;
    begin
      nearest[1] = one;
      nearest[2] = !one && two;
      nearest[3] = !one && !two && three;
      nearest[0] = !one && !two && !three;
    end
  endfunction

  assign source_load = rd_valid;
  assign wr_source_a_from_b = !sta_two_a;
  assign wr_source_b_from_a = !stb_two_b;
  assign wb_source_a_from_b = !sta_three_a;
  assign wb_source_b_from_a = !stb_three_b;

  // pipeline control
  always @(posedge clk) begin
    if (!rst_n) begin
      ad_valid <= 1'b0;
      rd_valid <= 1'b0;
      md_valid <= 1'b0;
      fd_valid <= 1'b0;
      wr_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      ad_valid <= issue_op;
      rd_valid <= ad_valid;
      md_valid <= rd_valid;
      fd_valid <= md_valid;
      wr_valid <= fd_valid;
      wb_valid <= wr_valid;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ad_host <= 1'b0;
      ad_code <= 4'd0;
      ad_split_second <= 1'b0;
      ad_same_slot <= 1'b0;
      ad_holds_event <= 1'b0;
      ad_push_verdict <= 1'b0;
      ad_has_rx <= 1'b0;
      ad_has_ac <= 1'b0;
      ad_has_sta <= 1'b0;
      ad_has_stb <= 1'b0;
      rd_host <= 1'b0;
      rd_code <= 4'd0;
      rd_split_second <= 1'b0;
      rd_same_slot <= 1'b0;
      rd_holds_event <= 1'b0;
      rd_push_verdict <= 1'b0;
      rd_has_rx <= 1'b0;
      rd_has_ac <= 1'b0;
      rd_has_sta <= 1'b0;
      rd_has_stb <= 1'b0;
      md_host <= 1'b0;
      md_code <= 4'd0;
      md_split_second <= 1'b0;
      md_same_slot <= 1'b0;
      md_holds_event <= 1'b0;
      md_push_verdict <= 1'b0;
      md_has_rx <= 1'b0;
      md_has_ac <= 1'b0;
      md_has_sta <= 1'b0;
      md_has_stb <= 1'b0;
      rx_select <= 4'b0001;
      ac_select <= 4'b0001;
      sta_select <= 4'b0001;
      stb_select <= 4'b0001;
      fd_host <= 1'b0;
      fd_code <= 4'd0;
      fd_holds_event <= 1'b0;
      fd_push_verdict <= 1'b0;
      fd_has_rx <= 1'b0;
      fd_has_ac <= 1'b0;
      fd_has_sta <= 1'b0;
      fd_has_stb <= 1'b0;
      fd_ranges_two_ahead <= 1'b0;
      fd_ranges_one_ahead <= 1'b0;
      wr_host <= 1'b0;
      wr_code <= 4'd0;
      wr_holds_event <= 1'b0;
      wr_has_ac <= 1'b0;
      wr_has_rx <= 1'b0;
      wr_has_sta <= 1'b0;
      wr_has_stb <= 1'b0;
      wr_ranges_one_ahead <= 1'b0;
      wb_host <= 1'b0;
      wb_code <= 4'd0;
      wb_holds_event <= 1'b0;
    end else begin
      ad_host <= take_host;
      ad_code <= host_op_code;
      ad_split_second <= second_pending;
      ad_same_slot <= take_commit && same_slot;
      ad_holds_event <= take_commit;
      ad_push_verdict <= second_pending || (take_commit && !split);
      ad_has_rx <= candidate_rx;
      ad_has_ac <= candidate_ac;
      ad_has_sta <= candidate_sta;
      ad_has_stb <= candidate_stb;
      rd_host <= ad_host;
      rd_code <= ad_code;
      rd_split_second <= ad_split_second;
      rd_same_slot <= ad_same_slot;
      rd_holds_event <= ad_holds_event;
      rd_push_verdict <= ad_push_verdict;
      rd_has_rx <= ad_has_rx;
      rd_has_ac <= ad_has_ac;
      rd_has_sta <= ad_has_sta;
      rd_has_stb <= ad_has_stb;
      md_host <= rd_host;
      md_code <= rd_code;
      md_split_second <= rd_split_second;
      md_same_slot <= rd_same_slot;
      md_holds_event <= rd_holds_event;
      md_push_verdict <= rd_push_verdict;
      md_has_rx <= rd_has_rx;
      md_has_ac <= rd_has_ac;
      md_has_sta <= rd_has_sta;
      md_has_stb <= rd_has_stb;
      rx_select <= nearest(rx_one, rx_two, rx_three);
      ac_select <= nearest(ac_one, ac_two, ac_three);
      sta_select <= nearest(sta_one, sta_two_a || sta_two_b, sta_three_a || sta_three_b);
      stb_select <= nearest(stb_one, stb_two_a || stb_two_b, stb_three_a || stb_three_b);
      fd_host <= md_host;
      fd_code <= md_code;
      fd_holds_event <= md_holds_event;
      fd_push_verdict <= md_push_verdict;
      fd_has_rx <= md_has_rx;
      fd_has_ac <= md_has_ac;
      fd_has_sta <= md_has_sta;
      fd_has_stb <= md_has_stb;
      fd_ranges_two_ahead <= ac_select[2];
      fd_ranges_one_ahead <= ac_select[1];
      wr_host <= fd_host;
      wr_code <= fd_code;
      wr_holds_event <= fd_holds_event;
      wr_has_ac <= fd_has_ac;
      wr_has_rx <= fd_has_rx;
      wr_has_sta <= fd_has_sta;
      wr_has_stb <= fd_has_stb;
      wr_ranges_one_ahead <= fd_ranges_one_ahead;
      wb_host <= wr_host;
      wb_code <= wr_code;
      wb_holds_event <= wr_holds_event;
    end
  end

  // op indices
  always @(posedge clk) begin
    ad_conn <= candidate_conn;
    ad_sta_slot <= candidate_sta_slot;
    ad_stb_slot <= candidate_stb_slot;
    rd_conn <= ad_conn;
    rd_sta_slot <= ad_sta_slot;
    rd_stb_slot <= ad_stb_slot;
    md_conn <= rd_conn;
    md_sta_slot <= rd_sta_slot;
    md_stb_slot <= rd_stb_slot;
    fd_conn <= md_conn;
    fd_sta_slot <= md_sta_slot;
    fd_stb_slot <= md_stb_slot;
    wr_sta_slot <= fd_sta_slot;
    wr_stb_slot <= fd_stb_slot;
    wr_conn <= fd_conn;
  end

  assign fd_take_ranges = fd_ranges_two_ahead;
  assign wr_take_ranges = wr_ranges_one_ahead;

  assign host_op_done = wb_valid && wb_host;
  assign host_read_select[0] = (wb_code == READ_RX);
  assign host_read_select[1] = (wb_code == READ_AC);
  assign host_read_select[2] = (wb_code == READ_ST);

  // op payload
  wire ad_clock;
  wire rd_clock;
  wire md_clock;

  reg [61:0] ad_number;
  reg [15:0] ad_tag;
  reg        ad_ack_eliciting;
  reg        ad_a_present;
  reg        ad_a_fin;
  reg [39:0] ad_a_offset;
  reg [15:0] ad_a_length;
  reg        ad_b_present;
  reg        ad_b_fin;
  reg [39:0] ad_b_offset;
  reg [15:0] ad_b_length;

  reg [61:0] rd_number;
  reg [15:0] rd_tag;
  reg        rd_ack_eliciting;
  reg        rd_a_present;
  reg        rd_a_fin;
  reg [40:0] rd_a_end;
  reg        rd_b_present;
  reg        rd_b_fin;
  reg [40:0] rd_b_end;

  qrx_clock_gate ad_gate (
    .clk(clk),
    .enable(issue_op),
    .test_enable(scan_en),
    .gated_clk(ad_clock)
  );

  qrx_clock_gate rd_gate (
    .clk(clk),
    .enable(ad_valid),
    .test_enable(scan_en),
    .gated_clk(rd_clock)
  );

  qrx_clock_gate md_gate (
    .clk(clk),
    .enable(rd_valid),
    .test_enable(scan_en),
    .gated_clk(md_clock)
  );

  always @(posedge ad_clock) begin
    ad_number <= take_host ? {22'd0, host_op_arg} : head_pn;
    ad_tag <= head_tag;
    ad_ack_eliciting <= head_ack_eliciting;
    ad_a_present <= take_commit && a_present;
    ad_a_fin <= a_fin;
    ad_a_offset <= a_offset;
    ad_a_length <= a_length;
    ad_b_present <= candidate_stb;
    ad_b_fin <= b_fin;
    ad_b_offset <= b_offset;
    ad_b_length <= b_length;
  end

  // end offsets
  always @(posedge rd_clock) begin
    rd_number <= ad_number;
    rd_tag <= ad_tag;
    rd_ack_eliciting <= ad_ack_eliciting;
    rd_a_present <= ad_a_present;
    rd_a_fin <= ad_a_fin;
    rd_a_end <= {1'b0, ad_a_offset} + {25'd0, ad_a_length};
    rd_b_present <= ad_b_present;
    rd_b_fin <= ad_b_fin;
    rd_b_end <= {1'b0, ad_b_offset} + {25'd0, ad_b_length};
  end

  // frame B against frame A
  wire b_above_a = rd_b_end > rd_a_end;

  always @(posedge md_clock) begin
    md_number <= rd_number;
    md_tag <= rd_tag;
    md_ack_eliciting <= rd_ack_eliciting;
    md_a_present <= rd_a_present;
    md_a_fin <= rd_a_fin;
    md_a_end <= rd_a_end;
    md_b_present <= rd_b_present;
    md_b_fin <= rd_b_fin;
    md_b_end <= rd_b_end;
    md_b_above_a <= b_above_a;
    md_b_below_a <= rd_b_end < rd_a_end;
    md_max_end <= b_above_a ? rd_b_end : rd_a_end;
  end

endmodule
