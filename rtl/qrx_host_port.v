module qrx_host_port (
  input         reg_clk,
  input         rst_n,

  input         reg_req,
  input         reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,

  output        req_level,
  output        req_we,
  output [13:0] req_addr,
  output [31:0] req_wdata,
  input         core_ack_level,
  input  [31:0] read_data,
  input         core_ready
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] LAUNCH = 2'd1;
  localparam [1:0] CORE = 2'd2;
  localparam [1:0] DONE = 2'd3;

  localparam [13:0] ID_ADDRESS = 14'h0000;
  localparam [13:0] STATUS_ADDRESS = 14'h0001;
  localparam [31:0] ID_VALUE = 32'h5152_0001;

  // core levels
  wire core_ack;
  wire ready;

  qrx_sync #(
    .WIDTH(2)
  ) core_sync (
    .clk(reg_clk),
    .d({core_ack_level, core_ready}),
    .q({core_ack, ready})
  );

  // port sampling
  reg [1:0]  state;
  reg        request;
  reg        sample_we;
  reg [13:0] sample_addr;
  reg [31:0] sample_wdata;

  always @(posedge reg_clk) begin
    if (!rst_n)
      request <= 1'b0;
    else
      request <= reg_req;
  end

  // the sample is held from the launch until the port is idle again, and stays put through a reset
  always @(posedge reg_clk) begin
    if (rst_n && (state == IDLE)) begin
      sample_we <= reg_we;
      sample_addr <= reg_addr[15:2];
      sample_wdata <= reg_wdata;
    end
  end

  wire id_hit = (sample_addr == ID_ADDRESS);
  wire status_hit = (sample_addr == STATUS_ADDRESS);
  wire local_hit = id_hit || status_hit;
  wire start = (state == IDLE) && request;

  // status
  reg core_reset;

  wire clear_core_reset = start && status_hit && sample_we && sample_wdata[1];

  always @(posedge reg_clk) begin
    if (!rst_n)
      core_reset <= 1'b1;
    else if (!ready)
      core_reset <= 1'b1;
    else if (clear_core_reset)
      core_reset <= 1'b0;
  end

  // handshakes
  reg        level;
  reg        acknowledge;
  reg [31:0] rdata;

  always @(posedge reg_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      level <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (local_hit) begin
              acknowledge <= 1'b1;
              state <= DONE;
            end else begin
              state <= LAUNCH;
            end
          end
        end
        LAUNCH: begin
          if (!core_ack) begin
            level <= 1'b1;
            state <= CORE;
          end
        end
        CORE: begin
          if (core_ack) begin
            level <= 1'b0;
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // read data
  always @(posedge reg_clk) begin
    if (start && local_hit && !sample_we) begin
      if (id_hit)
        rdata <= ID_VALUE;
      else
        rdata <= {30'd0, core_reset, ready};
    end else if ((state == CORE) && core_ack && !sample_we) begin
      rdata <= read_data;
    end
  end

  assign reg_ack = acknowledge;
  assign reg_rdata = rdata;

  assign req_level = level;
  assign req_we = sample_we;
  assign req_addr = sample_addr;
  assign req_wdata = sample_wdata;

endmodule
