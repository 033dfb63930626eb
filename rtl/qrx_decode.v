module qrx_decode #(
  parameter RESPONSE_DEPTH = 4
) (
  input          clk,
  input          rst_n,
  input          core_ready,
  input          scan_en,

  input          cry_dec_req_valid,
  output         cry_dec_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [47:0]  cry_dec_req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output         cry_dec_rsp_valid,
  input          cry_dec_rsp_ready,
  output [63:0]  cry_dec_rsp_data,

  output         dec_rd_valid,
  output [9:0]   dec_rd_conn,
  input          dec_rd_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [511:0] rx_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam COUNT_WIDTH = $clog2(RESPONSE_DEPTH + 1);
  localparam integer DEPTH_VALUE = RESPONSE_DEPTH;
  localparam [COUNT_WIDTH-1:0] CREDIT_LIMIT = DEPTH_VALUE[COUNT_WIDTH-1:0];

  // request fields
  wire [9:0]  request_conn = cry_dec_req_data[9:0];
  wire [31:0] request_truncated = cry_dec_req_data[41:10];
  wire [1:0]  request_length = cry_dec_req_data[43:42];
  wire [43:0] request_entry = {request_length, request_truncated, request_conn};

  reg ready;
  wire request_accept = cry_dec_req_valid && ready && core_ready;

  // request queue
  reg        head_valid;
  reg [43:0] head_entry;
  reg        second_valid;
  reg [43:0] second_entry;

  wire grant = head_valid && dec_rd_grant;
  wire head_from_request = request_accept && (!head_valid || grant) && !second_valid;
  wire head_from_second = grant && second_valid;
  wire second_from_request = request_accept && !head_from_request;

  wire head_clock;
  wire second_clock;

  qrx_clock_gate head_gate (
    .clk(clk),
    .enable(head_from_request || head_from_second),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  qrx_clock_gate second_gate (
    .clk(clk),
    .enable(second_from_request),
    .test_enable(scan_en),
    .gated_clk(second_clock)
  );

  always @(posedge head_clock) begin
    if (head_from_second)
      head_entry <= second_entry;
    else
      head_entry <= request_entry;
  end

  always @(posedge second_clock) begin
    second_entry <= request_entry;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= head_from_request || head_from_second || (head_valid && !grant);
      second_valid <= second_from_request || (second_valid && !grant);
    end
  end

  assign dec_rd_valid = head_valid;
  assign dec_rd_conn = head_entry[9:0];

  // credit for the response fifo
  reg  [COUNT_WIDTH-1:0] outstanding;
  wire                   response_pop = cry_dec_rsp_valid && cry_dec_rsp_ready;
  wire [COUNT_WIDTH-1:0] outstanding_next = outstanding + {{(COUNT_WIDTH-1){1'b0}}, request_accept} - {{(COUNT_WIDTH-1){1'b0}}, response_pop};
  wire                   queue_full_next = (head_valid && !grant && (second_valid || request_accept)) || (second_valid && request_accept);

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= {COUNT_WIDTH{1'b0}};
      ready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      ready <= (outstanding_next != CREDIT_LIMIT) && !queue_full_next;
    end
  end

  assign cry_dec_req_ready = ready && core_ready;

  // address and sample cycles
  reg        address_valid;
  reg [35:0] address_fields;
  reg        sample_valid;
  reg [35:0] sample_fields;

  wire address_clock;
  wire sample_clock;

  qrx_clock_gate address_gate (
    .clk(clk),
    .enable(grant),
    .test_enable(scan_en),
    .gated_clk(address_clock)
  );

  qrx_clock_gate sample_gate (
    .clk(clk),
    .enable(address_valid),
    .test_enable(scan_en),
    .gated_clk(sample_clock)
  );

  always @(posedge address_clock) begin
    address_fields <= {head_entry[43:10], head_entry[1:0]};
  end

  always @(posedge sample_clock) begin
    sample_fields <= address_fields;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      address_valid <= grant;
      sample_valid <= address_valid;
    end
  end

  // D3: word of the granted bank
  wire [1:0]  sample_bank = sample_fields[1:0];
  wire [61:0] bank_largest = rx_rdata[128*sample_bank +: 62];
  wire [1:0]  bank_flags = rx_rdata[128*sample_bank + 126 +: 2];

  reg        word_valid;
  reg [61:0] word_largest;
  reg        word_received;
  reg        word_initialized;
  reg [31:0] word_truncated;
  reg [1:0]  word_length;

  wire word_clock;

  qrx_clock_gate word_gate (
    .clk(clk),
    .enable(sample_valid),
    .test_enable(scan_en),
    .gated_clk(word_clock)
  );

  always @(posedge word_clock) begin
    word_largest <= bank_largest;
    word_received <= bank_flags[0];
    word_initialized <= bank_flags[1];
    word_truncated <= sample_fields[33:2];
    word_length <= sample_fields[35:34];
  end

  always @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= sample_valid;
  end

  // D4: window sizes
  reg [63:0] window;

  always @(*) begin
    case (word_length)
      2'd0: window = 64'h0000_0000_0000_0100;
      2'd1: window = 64'h0000_0000_0001_0000;
      2'd2: window = 64'h0000_0000_0100_0000;
      default: window = 64'h0000_0001_0000_0000;
    endcase
  end

  wire [62:0] half_window = window[63:1];
  wire [62:0] mask = window[62:0] - 63'd1;

  wire        known = word_initialized && word_received;
  wire [62:0] largest = {1'b0, word_largest};
  wire [62:0] truncated = {31'd0, word_truncated};

  wire [62:0] largest_next = largest + 63'd1;
  wire [62:0] lower_sum = largest + (63'd1 - half_window);
  wire [62:0] upper_sum = largest + (63'd1 + half_window);
  wire [61:0] plus_sum = largest[61:0] + (62'd1 + window[61:0]);
  wire [61:0] minus_sum = largest[61:0] + (62'd1 - window[61:0]);

  // with no packet yet, expected is 0
  wire [62:0] expected = known ? largest_next : 63'd0;
  wire [62:0] lower_bound = known ? lower_sum : (63'd0 - half_window);
  wire [62:0] upper_bound = known ? upper_sum : half_window;
  wire [61:0] expected_plus = known ? plus_sum : window[61:0];
  wire [61:0] expected_minus = known ? minus_sum : (62'd0 - window[61:0]);

  wire [62:0] candidate = (expected & ~mask) | truncated;
  wire [61:0] candidate_plus = (expected_plus & ~mask[61:0]) | truncated[61:0];
  wire [61:0] candidate_minus = (expected_minus & ~mask[61:0]) | truncated[61:0];

  // bounds are kept in 63 bits because the candidate and the upper bound are never negative and the lower bound stays above -2^62
  reg        bounds_valid;
  reg [62:0] bounds_candidate;
  reg [62:0] bounds_lower;
  reg [62:0] bounds_upper;
  reg [61:0] bounds_plus;
  reg [61:0] bounds_minus;
  reg [1:0]  bounds_length;
  reg        bounds_uninitialized;

  wire bounds_clock;

  qrx_clock_gate bounds_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(bounds_clock)
  );

  always @(posedge bounds_clock) begin
    bounds_candidate <= candidate;
    bounds_lower <= lower_bound;
    bounds_upper <= upper_bound;
    bounds_plus <= candidate_plus;
    bounds_minus <= candidate_minus;
    bounds_length <= word_length;
    bounds_uninitialized <= !word_initialized;
  end

  always @(posedge clk) begin
    if (!rst_n)
      bounds_valid <= 1'b0;
    else
      bounds_valid <= word_valid;
  end

  // D5: compares and selection
  reg [63:0] top_limit;
  reg [63:0] bottom_limit;

  always @(*) begin
    case (bounds_length)
      2'd0: begin
        top_limit = 64'h4000_0000_0000_0000 - 64'h0000_0000_0000_0100;
        bottom_limit = 64'h0000_0000_0000_0100;
      end
      2'd1: begin
        top_limit = 64'h4000_0000_0000_0000 - 64'h0000_0000_0001_0000;
        bottom_limit = 64'h0000_0000_0001_0000;
      end
      2'd2: begin
        top_limit = 64'h4000_0000_0000_0000 - 64'h0000_0000_0100_0000;
        bottom_limit = 64'h0000_0000_0100_0000;
      end
      default: begin
        top_limit = 64'h4000_0000_0000_0000 - 64'h0000_0001_0000_0000;
        bottom_limit = 64'h0000_0001_0000_0000;
      end
    endcase
  end

  wire [63:0] candidate_value = {1'b0, bounds_candidate};
  wire [63:0] lower_value = {bounds_lower[62], bounds_lower};
  wire [63:0] upper_value = {1'b0, bounds_upper};

  wire take_plus = ($signed(candidate_value) <= $signed(lower_value)) && (candidate_value < top_limit);
  wire take_minus = ($signed(candidate_value) > $signed(upper_value)) && (candidate_value >= bottom_limit);

  reg [61:0] packet_number;

  always @(*) begin
    if (take_plus)
      packet_number = bounds_plus;
    else if (take_minus)
      packet_number = bounds_minus;
    else
      packet_number = bounds_candidate[61:0];
  end

  // response fifo, its head is the response register
  wire [62:0] response_word;

  /* verilator lint_off UNUSEDSIGNAL */
  wire                   response_push_ready;
  wire [COUNT_WIDTH-1:0] response_count;
  /* verilator lint_on UNUSEDSIGNAL */

  qrx_fifo #(
    .WIDTH(63),
    .DEPTH(RESPONSE_DEPTH)
  ) response_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push_valid(bounds_valid),
    .push_ready(response_push_ready),
    .push_data({bounds_uninitialized, packet_number}),
    .pop_valid(cry_dec_rsp_valid),
    .pop_ready(cry_dec_rsp_ready),
    .pop_data(response_word),
    .count(response_count)
  );

  assign cry_dec_rsp_data = {1'b0, response_word};

endmodule
