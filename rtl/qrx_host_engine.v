module qrx_host_engine (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          req_level,
  input          req_we,
  input  [13:0]  req_addr,
  input  [31:0]  req_wdata,
  output         core_ack_level,
  output [31:0]  read_data,

  output         host_op_valid,
  input          host_op_ready,
  output [3:0]   host_op_code,
  output [9:0]   host_op_index,
  output [39:0]  host_op_arg,
  input          host_op_done,
  input  [127:0] host_op_rdata,

  output         sweep_active,
  output [7:0]   sweep_addr,
  output         core_ready
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] DECODE = 3'd1;
  localparam [2:0] ISSUE = 3'd2;
  localparam [2:0] WAIT = 3'd3;
  localparam [2:0] ACKNOWLEDGE = 3'd4;

  localparam [13:0] ARG_BASE = 14'h0004;
  localparam [13:0] COMMAND_ADDRESS = 14'h0008;
  localparam [13:0] RESULT_BASE = 14'h000c;

  // request level
  wire level;

  qrx_sync level_sync (
    .clk(clk),
    .d(req_level),
    .q(level)
  );

  // reset sweep
  reg       sweeping;
  reg [7:0] sweep_count;
  reg       ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_count <= 8'd0;
      ready <= 1'b0;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_count == 8'hff) begin
        sweeping <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  assign sweep_active = sweeping;
  assign sweep_addr = sweep_count;
  assign core_ready = ready;

  // command state
  reg [2:0] state;
  reg       dropped;
  reg       acknowledge;
  reg       op_valid;

  wire first_sight = (state == IDLE) && level && ready;

  // copy of the request
  reg        copy_we;
  reg [13:0] copy_addr;
  reg [31:0] copy_wdata;

  wire copy_clock;

  qrx_clock_gate copy_gate (
    .clk(clk),
    .enable(first_sight),
    .test_enable(scan_en),
    .gated_clk(copy_clock)
  );

  always @(posedge copy_clock) begin
    copy_we <= req_we;
    copy_addr <= req_addr;
    copy_wdata <= req_wdata;
  end

  // address decode
  wire       arg_hit = (copy_addr[13:2] == ARG_BASE[13:2]);
  wire       result_hit = (copy_addr[13:2] == RESULT_BASE[13:2]);
  wire       command_hit = (copy_addr == COMMAND_ADDRESS);
  wire [1:0] word = copy_addr[1:0];

  wire [3:0] opcode = copy_wdata[3:0];
  wire       defined_opcode = ((opcode >= 4'd1) && (opcode <= 4'd6)) || ((opcode >= 4'd8) && (opcode <= 4'd10));
  wire       read_opcode = (opcode >= 4'd8) && (opcode <= 4'd10);
  wire       start_op = (state == DECODE) && copy_we && command_hit && defined_opcode;

  wire decode_done = (state == DECODE) && !start_op;
  wire op_done = (state == WAIT) && host_op_done;

  // a fall of the level during the command means the port was reset, so the command ends without an acknowledge
  wire dropped_now = dropped || !level;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      dropped <= 1'b0;
      acknowledge <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (first_sight)
            state <= DECODE;
        end
        DECODE: begin
          dropped <= dropped_now;
          if (start_op) begin
            op_valid <= 1'b1;
            state <= ISSUE;
          end else if (dropped_now) begin
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        ISSUE: begin
          dropped <= dropped_now;
          if (host_op_ready) begin
            op_valid <= 1'b0;
            state <= WAIT;
          end
        end
        WAIT: begin
          dropped <= dropped_now;
          if (host_op_done) begin
            if (dropped_now) begin
              state <= IDLE;
            end else begin
              acknowledge <= 1'b1;
              state <= ACKNOWLEDGE;
            end
          end
        end
        default: begin
          if (!level) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign core_ack_level = acknowledge;

  assign host_op_valid = op_valid;
  assign host_op_code = opcode;
  assign host_op_index = copy_wdata[25:16];

  // operands
  wire [127:0] arguments;

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : argument
      wire       argument_clock;
      reg [31:0] value;

      qrx_clock_gate argument_gate (
        .clk(clk),
        .enable(decode_done && copy_we && arg_hit && (word == index)),
        .test_enable(scan_en),
        .gated_clk(argument_clock)
      );

      always @(posedge argument_clock) begin
        value <= copy_wdata;
      end

      assign arguments[32*index +: 32] = value;
    end
  endgenerate

  assign host_op_arg = arguments[39:0];

  // results of read commands
  reg [127:0] results;

  wire results_clock;

  qrx_clock_gate results_gate (
    .clk(clk),
    .enable(op_done && read_opcode),
    .test_enable(scan_en),
    .gated_clk(results_clock)
  );

  always @(posedge results_clock) begin
    results <= host_op_rdata;
  end

  // read data, kept through a core reset
  reg  [31:0] read_value;
  reg  [31:0] read_register;

  always @(*) begin
    if (arg_hit)
      read_value = arguments[32*word +: 32];
    else if (result_hit)
      read_value = results[32*word +: 32];
    else
      read_value = 32'd0;
  end

  wire read_clock;

  qrx_clock_gate read_gate (
    .clk(clk),
    .enable(decode_done && !copy_we),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always @(posedge read_clock) begin
    read_register <= read_value;
  end

  assign read_data = read_register;

endmodule
