module qrx_ack_fold (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              sweep_active,

  input              fd_valid,
  input              wr_valid,
  input              fd_take_ranges,
  input              wr_take_ranges,

  input      [127:0] fd_rx,
  input      [127:0] fd_ac,
  input      [127:0] fd_sta,
  input      [127:0] fd_stb,
  input      [63:0]  fd_leaving,
  input      [7:0]   fd_shift,
  input              fd_event_candidate,
  input              fd_ack_eliciting,
  input              fd_clear_ranges,
  input      [9:0]   fd_conn,

  input      [2:0]   host_read_select,

  output reg [127:0] wr_rx,
  output reg [127:0] wr_ac,
  output reg [127:0] wr_sta,
  output reg [127:0] wr_stb,
  output reg [127:0] wb_rx,
  output reg [127:0] wb_ac,

  output     [127:0] rx_write_data,
  output     [127:0] ac_write_data,

  output             event_wanted,
  output     [9:0]   event_conn,
  output     [61:0]  event_largest,
  output     [63:0]  event_bitmap,
  output     [43:0]  event_ranges,

  output     [127:0] host_op_rdata
);

  // run search over the leaving bits

  // Bit i of the leaving vector is the packet 64 - shift + i below the new
  // bottom of the window, so the lowest set bit is the top of the first run.
  wire [63:0] tops = fd_leaving & ~{fd_leaving[62:0], 1'b0};
  wire [63:0] bottoms = fd_leaving & ~{1'b0, fd_leaving[63:1]};

  // Count the run tops below each bit with a parallel prefix of one-hot
  // counts (0 to 3, none of them meaning four or more).
  reg [3:0] level [0:6][0:63];
  integer position;
  integer stage;
  integer span;

  always @(*) begin
    for (position = 0; position < 64; position = position + 1) begin
      if (position == 0)
        level[0][position] = 4'b0001;
      else
        level[0][position] = tops[position-1] ? 4'b0010 : 4'b0001;
    end
    for (stage = 0; stage < 6; stage = stage + 1) begin
      span = 1 << stage;
      for (position = 0; position < 64; position = position + 1) begin
        if ((position & span) != 0)
          level[stage+1][position] = combine(level[stage][(position & ~(span - 1)) - 1], level[stage][position]);
        else
          level[stage+1][position] = level[stage][position];
      end
    end
  end

  function [3:0] combine;
    input [3:0] low;
    input [3:0] high;
    begin
      combine[0] = low[0] & high[0];
      combine[1] = (low[0] & high[1]) | (low[1] & high[0]);
      combine[2] = (low[0] & high[2]) | (low[1] & high[1]) | (low[2] & high[0]);
      combine[3] = (low[0] & high[3]) | (low[1] & high[2]) | (low[2] & high[1]) | (low[3] & high[0]);
    end
  endfunction

  // first three tops and bottoms
  reg [63:0] top_first;
  reg [63:0] top_second;
  reg [63:0] top_third;
  reg [63:0] bottom_first;
  reg [63:0] bottom_second;
  reg [63:0] bottom_third;

  always @(*) begin
    for (position = 0; position < 64; position = position + 1) begin
      top_first[position] = tops[position] & level[6][position][0];
      top_second[position] = tops[position] & level[6][position][1];
      top_third[position] = tops[position] & level[6][position][2];
      bottom_first[position] = bottoms[position] &
                               ((tops[position] & level[6][position][0]) | (!tops[position] & level[6][position][1]));
      bottom_second[position] = bottoms[position] &
                                ((tops[position] & level[6][position][1]) | (!tops[position] & level[6][position][2]));
      bottom_third[position] = bottoms[position] &
                               ((tops[position] & level[6][position][2]) | (!tops[position] & level[6][position][3]));
    end
  end

  function [5:0] encode;
    input [63:0] one_hot;
    integer bit_index;
    begin
      encode = 6'd0;
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
        encode = encode | ({6{one_hot[bit_index]}} & bit_index[5:0]);
    end
  endfunction

  wire [2:0] run_found = {|top_third, |top_second, |top_first};

  // WR register
  reg [2:0]  wr_run_found;
  reg [5:0]  wr_top_first;
  reg [5:0]  wr_top_second;
  reg [5:0]  wr_top_third;
  reg [5:0]  wr_bottom_first;
  reg [5:0]  wr_bottom_second;
  reg [5:0]  wr_bottom_third;
  reg [7:0]  wr_shift;
  reg        wr_event_candidate;
  reg        wr_ack_eliciting;
  reg        wr_clear_ranges;
  reg [9:0]  wr_conn;

  wire wr_clock;

  qrx_clock_gate wr_gate (
    .clk(clk),
    .enable(fd_valid),
    .test_enable(scan_en),
    .gated_clk(wr_clock)
  );

  // ranges two ahead are final by now
  always @(posedge wr_clock) begin
    wr_rx <= fd_rx;
    wr_ac <= {fd_ac[127:124], fd_take_ranges ? wb_ac[123:80] : fd_ac[123:80], fd_ac[79:0]};
    wr_sta <= fd_sta;
    wr_stb <= fd_stb;
    wr_run_found <= run_found;
    wr_top_first <= encode(top_first);
    wr_top_second <= encode(top_second);
    wr_top_third <= encode(top_third);
    wr_bottom_first <= encode(bottom_first);
    wr_bottom_second <= encode(bottom_second);
    wr_bottom_third <= encode(bottom_third);
    wr_shift <= fd_shift;
    wr_event_candidate <= fd_event_candidate;
    wr_ack_eliciting <= fd_ack_eliciting;
    wr_clear_ranges <= fd_clear_ranges;
    wr_conn <= fd_conn;
  end

  // merge with the old ranges
  wire [43:0] old_ranges = wr_take_ranges ? wb_ac[123:80] : wr_ac[123:80];
  wire [6:0]  old_gap_first = old_ranges[6:0];
  wire [6:0]  old_length_first = old_ranges[13:7];
  wire [13:0] old_second = old_ranges[27:14];
  wire [13:0] old_third = old_ranges[41:28];
  wire [1:0]  old_count = old_ranges[43:42];

  // runs found in FD
  wire [6:0] length_first = {1'b0, wr_bottom_first} - {1'b0, wr_top_first} + 7'd1;
  wire [6:0] length_second = {1'b0, wr_bottom_second} - {1'b0, wr_top_second} + 7'd1;
  wire [6:0] length_third = {1'b0, wr_bottom_third} - {1'b0, wr_top_third} + 7'd1;
  wire [6:0] gap_second = {1'b0, wr_top_second} - {1'b0, wr_bottom_first} - 7'd1;
  wire [6:0] gap_third = {1'b0, wr_top_third} - {1'b0, wr_bottom_second} - 7'd1;
  wire [8:0] gap_first = {3'd0, wr_top_first} + {1'b0, wr_shift} - 9'd64;
  wire       first_too_far = gap_first[8:7] != 2'b00;

  wire [1:0] run_count = wr_run_found[2] ? 2'd3 : (wr_run_found[1] ? 2'd2 : (wr_run_found[0] ? 2'd1 : 2'd0));
  wire [5:0] last_bottom = wr_run_found[2] ? wr_bottom_third : (wr_run_found[1] ? wr_bottom_second : wr_bottom_first);
  wire [6:0] last_length = wr_run_found[2] ? length_third : (wr_run_found[1] ? length_second : length_first);

  // the last run joins the first old range when they touch
  wire joined = wr_run_found[0] && (last_bottom == 6'd63) && (old_count != 2'd0) && (old_gap_first == 7'd0);
  wire [7:0] joined_length = {1'b0, last_length} + {1'b0, old_length_first};
  wire joined_capped = joined_length[7];
  wire [6:0] last_length_final = joined ? (joined_capped ? 7'd127 : joined_length[6:0]) : last_length;

  // first old range below the runs
  wire [8:0] old_gap_moved = wr_run_found[0] ? ({2'd0, old_gap_first} + 9'd63 - {3'd0, last_bottom}) :
                                                ({2'd0, old_gap_first} + {1'b0, wr_shift});
  wire old_first_dropped = old_gap_moved[8:7] != 2'b00;

  // old ranges kept below the runs
  wire [13:0] tail_first = joined ? old_second : {old_length_first, old_gap_moved[6:0]};
  wire [13:0] tail_second = joined ? old_third : old_second;
  wire [13:0] tail_third = joined ? 14'd0 : old_third;
  wire [1:0]  tail_count = joined ? (joined_capped ? 2'd0 : old_count - 2'd1) :
                           (old_first_dropped ? 2'd0 : old_count);

  wire [13:0] run_first = {run_count == 2'd1 ? last_length_final : length_first, gap_first[6:0]};
  wire [13:0] run_second = {run_count == 2'd2 ? last_length_final : length_second, gap_second};
  wire [13:0] run_third = {last_length_final, gap_third};

  reg [13:0] range_first;
  reg [13:0] range_second;
  reg [13:0] range_third;
  reg [2:0]  range_sum;

  always @(*) begin
    case (run_count)
      2'd0: begin
        range_first = tail_first;
        range_second = tail_second;
        range_third = tail_third;
      end
      2'd1: begin
        range_first = run_first;
        range_second = tail_first;
        range_third = tail_second;
      end
      2'd2: begin
        range_first = run_first;
        range_second = run_second;
        range_third = tail_first;
      end
      default: begin
        range_first = run_first;
        range_second = run_second;
        range_third = run_third;
      end
    endcase
    range_sum = {1'b0, run_count} + {1'b0, tail_count};
  end

  wire [1:0] new_count = (wr_clear_ranges || (wr_run_found[0] && first_too_far)) ? 2'd0 :
                         (range_sum[2] ? 2'd3 : range_sum[1:0]);

  // unused ranges read as zero
  wire [43:0] new_ranges = {new_count,
                            (new_count == 2'd3) ? range_third : 14'd0,
                            (new_count[1]) ? range_second : 14'd0,
                            (new_count != 2'd0) ? range_first : 14'd0};

  // WB register
  reg        wb_event_candidate;
  reg        wb_ack_eliciting;
  reg [43:0] wb_old_ranges;
  reg [9:0]  wb_conn;
  reg [127:0] wb_sta;

  wire wb_clock;

  qrx_clock_gate wb_gate (
    .clk(clk),
    .enable(wr_valid),
    .test_enable(scan_en),
    .gated_clk(wb_clock)
  );

  always @(posedge wb_clock) begin
    wb_rx <= wr_rx;
    wb_ac <= {wr_ac[127:124], new_ranges, wr_ac[79:0]};
    wb_sta <= wr_sta;
    wb_event_candidate <= wr_event_candidate;
    wb_ack_eliciting <= wr_ack_eliciting;
    wb_old_ranges <= old_ranges;
    wb_conn <= wr_conn;
  end

  // events
  wire ranges_changed = wb_ac[123:80] != wb_old_ranges;

  assign event_wanted = wb_event_candidate && (wb_ack_eliciting || ranges_changed);
  assign event_conn = wb_conn;
  assign event_largest = wb_rx[61:0];
  assign event_bitmap = wb_rx[125:62];
  assign event_ranges = wb_ac[123:80];

  // Write data is forced to zero during the reset sweep, because the WR and
  // WB registers have no reset.
  reg sweeping;

  always @(posedge clk) begin
    if (!rst_n)
      sweeping <= 1'b0;
    else
      sweeping <= sweep_active;
  end

  assign rx_write_data = sweeping ? 128'd0 : wr_rx;
  assign ac_write_data = sweeping ? 128'd0 : wb_ac;

  // host read result
  assign host_op_rdata = ({128{host_read_select[0]}} & wb_rx) |
                         ({128{host_read_select[1]}} & wb_ac) |
                         ({128{host_read_select[2]}} & wb_sta);

endmodule
