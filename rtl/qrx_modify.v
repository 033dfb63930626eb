module qrx_modify (
  input              clk,
  input              scan_en,

  input              md_valid,
  input              md_host,
  input      [3:0]   md_code,
  input              md_split_second,
  input              md_same_slot,
  input      [9:0]   md_conn,
  input      [61:0]  md_number,
  input      [15:0]  md_tag,
  input              md_ack_eliciting,
  input              md_has_rx,
  input              md_a_present,
  input              md_a_fin,
  input      [40:0]  md_a_end,
  input              md_b_present,
  input              md_b_fin,
  input      [40:0]  md_b_end,
  input              md_b_above_a,
  input              md_b_below_a,
  input      [40:0]  md_max_end,

  input      [127:0] md_rx,
  input      [127:0] md_ac,
  input      [127:0] md_sta,
  input      [127:0] md_stb,

  output reg [127:0] fd_rx,
  output reg [127:0] fd_ac,
  output reg [127:0] fd_sta,
  output reg [127:0] fd_stb,
  output reg [63:0]  fd_leaving,
  output reg [7:0]   fd_shift,
  output reg         fd_event_candidate,
  output reg         fd_ack_eliciting,
  output reg         fd_clear_ranges,
  output reg [1:0]   fd_result,
  output reg [3:0]   fd_status_a,
  output reg [3:0]   fd_status_b,
  output reg [15:0]  fd_tag,
  output reg [9:0]   fd_conn
);

  localparam [1:0] ACCEPTED = 2'd0;
  localparam [1:0] DUPLICATE = 2'd1;
  localparam [1:0] TOO_OLD = 2'd2;
  localparam [1:0] UNINIT = 2'd3;

  localparam [3:0] ABSENT = 4'd0;
  localparam [3:0] OK = 4'd1;
  localparam [3:0] NOT_OPEN = 4'd2;
  localparam [3:0] FINAL_SIZE = 4'd3;
  localparam [3:0] STREAM_CREDIT = 4'd4;
  localparam [3:0] CONN_CREDIT = 4'd5;
  localparam [3:0] SKIPPED = 4'd6;

  localparam [3:0] CONN_INIT = 4'd1;
  localparam [3:0] CONN_GRANT = 4'd2;
  localparam [3:0] CONN_CLOSE = 4'd3;
  localparam [3:0] STREAM_OPEN = 4'd4;
  localparam [3:0] STREAM_GRANT = 4'd5;
  localparam [3:0] STREAM_CLOSE = 4'd6;

  reg fd_accepted;

  // receive state
  wire [61:0] largest = md_rx[61:0];
  wire [63:0] bitmap = md_rx[125:62];
  wire        received = md_rx[126];
  wire        connection_valid = md_rx[127];

  // connection credit
  wire [39:0] limit = md_ac[39:0];
  wire [39:0] total = md_ac[79:40];

  // stream state of each frame
  wire [39:0] a_highest = md_sta[39:0];
  wire [39:0] a_final = md_sta[79:40];
  wire [39:0] a_credit = md_sta[119:80];
  wire        a_final_known = md_sta[120];
  wire        a_open = md_sta[121];
  wire [39:0] b_highest = md_stb[39:0];
  wire [39:0] b_final = md_stb[79:40];
  wire [39:0] b_credit = md_stb[119:80];
  wire        b_final_known = md_stb[120];
  wire        b_open = md_stb[121];

  // window position, both directions side by side
  /* verilator lint_off UNUSEDSIGNAL */
  wire [62:0] ahead = {1'b0, md_number} - {1'b0, largest};
  wire [62:0] behind = {1'b0, largest} - {1'b0, md_number};
  /* verilator lint_on UNUSEDSIGNAL */

  wire advance = behind[62];
  wire far_ahead = |ahead[61:6];
  wire very_far_ahead = |ahead[61:8];
  wire too_old = !behind[62] && (|behind[61:6]);
  wire seen = bitmap[behind[5:0]];
  wire first_packet = !received;

  wire accepted_here = connection_valid && (first_packet || advance || (!too_old && !seen));
  wire [1:0] result_here = !connection_valid ? UNINIT :
                           (first_packet || advance) ? ACCEPTED :
                           too_old ? TOO_OLD :
                           seen ? DUPLICATE : ACCEPTED;

  // the second op of a split commit takes the decision of the first, now in FD
  wire accepted = md_split_second ? fd_accepted : accepted_here;
  wire [1:0] result = md_split_second ? fd_result : result_here;

  // new receive state
  wire [63:0] shifted_bitmap = far_ahead ? 64'd0 : (bitmap << ahead[5:0]);
  wire [63:0] marked_bitmap = bitmap | (64'd1 << behind[5:0]);
  wire [63:0] new_bitmap = first_packet ? 64'd1 :
                           advance ? (shifted_bitmap | 64'd1) : marked_bitmap;
  wire [61:0] new_largest = (first_packet || advance) ? md_number : largest;
  wire [127:0] commit_rx = accepted_here ? {2'b11, new_bitmap, new_largest} : md_rx;

  // bits leaving the window
  wire [63:0] leaving_mask = far_ahead ? {64{1'b1}} : ~({64{1'b1}} >> ahead[5:0]);
  wire fold = md_has_rx && connection_valid && received && advance && !md_host;
  wire [63:0] leaving = fold ? (bitmap & leaving_mask) : 64'd0;
  wire [7:0] shift = !fold ? 8'd0 : (very_far_ahead ? 8'd255 : ahead[7:0]);

  // frame A stream checks
  wire a_grows = md_a_end > {1'b0, a_highest};
  wire a_final_bad = (a_final_known && (md_a_end > {1'b0, a_final})) ||
                     (md_a_fin && a_final_known && (md_a_end != {1'b0, a_final})) ||
                     (md_a_fin && !a_final_known && (md_a_end < {1'b0, a_highest}));
  wire a_credit_bad = md_a_end > {1'b0, a_credit};

  // frame B stream checks, alone and after frame A on the same slot
  wire b_grows = md_b_end > {1'b0, b_highest};
  wire b_final_bad = (b_final_known && (md_b_end > {1'b0, b_final})) ||
                     (md_b_fin && b_final_known && (md_b_end != {1'b0, b_final})) ||
                     (md_b_fin && !b_final_known && (md_b_end < {1'b0, b_highest}));
  wire b_final_bad_after_a = md_a_fin ? (md_b_above_a || (md_b_fin && (md_b_above_a || md_b_below_a))) :
                             (b_final_bad || (md_b_fin && !b_final_known && md_b_below_a));
  wire b_credit_bad = md_b_end > {1'b0, b_credit};
  wire max_grows = md_max_end > {1'b0, b_highest};

  // connection credit, each case summed on its own
  /* verilator lint_off UNUSEDSIGNAL */
  wire [39:0] room = limit - total;
  wire [39:0] room_a = limit - total - md_a_end[39:0] + a_highest;
  wire [39:0] room_b = limit - total - md_b_end[39:0] + b_highest;
  wire [39:0] room_both = limit - total - md_a_end[39:0] + a_highest - md_b_end[39:0] + b_highest;
  wire [39:0] room_same = limit - total - md_max_end[39:0] + b_highest;
  /* verilator lint_on UNUSEDSIGNAL */

  // Bit 39 of a room is its sign only while the new bytes stay below 2^39,
  // because the host keeps the outstanding credit below 2^39. A frame with
  // 2^39 new bytes or more always exceeds it.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [40:0] a_new = md_a_end - {1'b0, a_highest};
  wire [40:0] b_new = md_b_end - {1'b0, b_highest};
  wire [40:0] b_over_a = md_b_end - md_a_end;
  /* verilator lint_on UNUSEDSIGNAL */
  wire a_new_large = a_grows && (a_new[40] || a_new[39]);
  wire b_new_large = b_grows && (b_new[40] || b_new[39]);
  wire b_over_a_large = md_b_above_a && (b_over_a[40] || b_over_a[39]);
  wire b_new_large_after_a = a_grows ? b_over_a_large : b_new_large;

  wire a_conn_bad = a_new_large || (a_grows ? room_a[39] : room[39]);
  wire b_conn_bad = b_new_large || (b_grows ? room_b[39] : room[39]);
  wire b_conn_bad_after_a = md_same_slot ? (b_new_large_after_a || (max_grows ? room_same[39] : room[39])) :
                            b_new_large || ((a_grows && b_grows) ? room_both[39] :
                                            a_grows ? room_a[39] :
                                            b_grows ? room_b[39] : room[39]);

  // frame outcomes
  wire a_pass = md_a_present && a_open && !a_final_bad && !a_credit_bad && !a_conn_bad;
  wire b_pass_alone = b_open && !b_final_bad && !b_credit_bad && !b_conn_bad;
  wire b_pass_after_a = b_open && !(md_same_slot ? b_final_bad_after_a : b_final_bad) && !b_credit_bad && !b_conn_bad_after_a;
  wire b_pass = md_b_present && (a_pass ? b_pass_after_a : b_pass_alone);

  wire [3:0] a_check = !a_open ? NOT_OPEN :
                       a_final_bad ? FINAL_SIZE :
                       a_credit_bad ? STREAM_CREDIT :
                       a_conn_bad ? CONN_CREDIT : OK;
  wire b_final_seen = a_pass && md_same_slot ? b_final_bad_after_a : b_final_bad;
  wire b_conn_seen = a_pass ? b_conn_bad_after_a : b_conn_bad;
  wire [3:0] b_check = !b_open ? NOT_OPEN :
                       b_final_seen ? FINAL_SIZE :
                       b_credit_bad ? STREAM_CREDIT :
                       b_conn_seen ? CONN_CREDIT : OK;

  wire [3:0] status_a = md_split_second ? fd_status_a :
                        !md_a_present ? ABSENT :
                        !accepted ? SKIPPED : a_check;
  wire [3:0] status_b = !md_b_present ? ABSENT :
                        !accepted ? SKIPPED : b_check;

  wire apply_a = accepted && a_pass;
  wire apply_b = accepted && b_pass;

  // new connection total, candidates selected by the pass flags
  wire [39:0] total_a = a_grows ? (total + md_a_end[39:0] - a_highest) : total;
  wire [39:0] total_b = b_grows ? (total + md_b_end[39:0] - b_highest) : total;
  wire [39:0] total_both = (a_grows && b_grows) ? (total + md_a_end[39:0] - a_highest + md_b_end[39:0] - b_highest) :
                           a_grows ? (total + md_a_end[39:0] - a_highest) :
                           b_grows ? (total + md_b_end[39:0] - b_highest) : total;
  wire [39:0] total_same = max_grows ? (total + md_max_end[39:0] - b_highest) : total;
  wire [39:0] new_total = (apply_a && apply_b) ? (md_same_slot ? total_same : total_both) :
                          apply_a ? total_a :
                          apply_b ? total_b : total;
  wire [127:0] commit_ac = {md_ac[127:80], new_total, limit};

  // new stream states
  wire [39:0] a_new_highest = a_grows ? md_a_end[39:0] : a_highest;
  wire [39:0] b_new_highest = b_grows ? md_b_end[39:0] : b_highest;
  wire [127:0] a_stream = {md_sta[127:121], a_final_known || md_a_fin, a_credit,
                           md_a_fin ? md_a_end[39:0] : a_final, a_new_highest};
  wire [127:0] b_stream = {md_stb[127:121], b_final_known || md_b_fin, b_credit,
                           md_b_fin ? md_b_end[39:0] : b_final, b_new_highest};

  wire [39:0] same_highest = (apply_a && apply_b) ? (max_grows ? md_max_end[39:0] : b_highest) :
                             apply_a ? a_new_highest :
                             apply_b ? b_new_highest : b_highest;
  wire [39:0] same_final = (apply_b && md_b_fin) ? md_b_end[39:0] :
                           (apply_a && md_a_fin) ? md_a_end[39:0] : b_final;
  wire same_final_known = b_final_known || (apply_a && md_a_fin) || (apply_b && md_b_fin);
  wire [127:0] same_stream = {md_stb[127:121], same_final_known, b_credit, same_final, same_highest};

  wire [127:0] commit_sta = md_same_slot ? same_stream : (apply_a ? a_stream : md_sta);
  wire [127:0] commit_stb = md_same_slot ? same_stream : (apply_b ? b_stream : md_stb);

  // host commands
  wire [39:0] argument = md_number[39:0];
  wire [39:0] grant_step = argument - limit;
  wire grant_ahead = (grant_step != 40'd0) && !grant_step[39];
  wire stream_raise = argument > a_credit;

  reg [127:0] host_rx;
  reg [127:0] host_ac;
  reg [127:0] host_st;

  always @(*) begin
    host_rx = md_rx;
    host_ac = md_ac;
    host_st = md_sta;
    case (md_code)
      // An initialized connection or an open slot is kept, so that a copy
      // sent again after a register-port reset undoes no commit.
      CONN_INIT: begin
        if (!connection_valid) begin
          host_rx = {1'b1, 127'd0};
          host_ac = {88'd0, argument};
        end
      end
      CONN_GRANT: begin
        host_ac = {md_ac[127:40], grant_ahead ? argument : limit};
      end
      CONN_CLOSE: begin
        host_rx = 128'd0;
        host_ac = 128'd0;
      end
      STREAM_OPEN: begin
        if (!a_open)
          host_st = {6'd0, 1'b1, 1'b0, argument, 40'd0, 40'd0};
      end
      STREAM_GRANT: begin
        host_st = {md_sta[127:120], stream_raise ? argument : a_credit, md_sta[79:0]};
      end
      STREAM_CLOSE: begin
        host_st = 128'd0;
      end
      default: begin
      end
    endcase
  end

  // FD register
  wire fd_clock;

  qrx_clock_gate fd_gate (
    .clk(clk),
    .enable(md_valid),
    .test_enable(scan_en),
    .gated_clk(fd_clock)
  );

  always @(posedge fd_clock) begin
    fd_rx <= md_host ? host_rx : commit_rx;
    fd_ac <= md_host ? host_ac : commit_ac;
    fd_sta <= md_host ? host_st : commit_sta;
    fd_stb <= md_host ? md_stb : commit_stb;
    fd_leaving <= leaving;
    fd_shift <= shift;
    fd_accepted <= accepted;
    fd_event_candidate <= !md_host && md_has_rx && accepted;
    fd_ack_eliciting <= md_ack_eliciting;
    fd_clear_ranges <= md_host && (((md_code == CONN_INIT) && !connection_valid) || (md_code == CONN_CLOSE));
    fd_result <= result;
    fd_status_a <= status_a;
    fd_status_b <= status_b;
    fd_tag <= md_tag;
    fd_conn <= md_conn;
  end

endmodule
