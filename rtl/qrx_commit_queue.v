module qrx_commit_queue #(
  parameter DEPTH = 8
) (
  input                             clk,
  input                             rst_n,
  input                             scan_en,
  input                             core_ready,

  input                             commit_valid,
  output                            commit_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [255:0]                    commit_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output                            head_valid,
  output [9:0]                      head_conn,
  output [61:0]                     head_pn,
  output [15:0]                     head_tag,
  output                            head_ack_eliciting,
  output [67:0]                     head_frame_a,
  output [67:0]                     head_frame_b,
  input                             pop,
  output [$clog2(DEPTH+1)-1:0]      count
);

  localparam INDEX_WIDTH = $clog2(DEPTH);
  localparam COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam ENTRY_WIDTH = 225;
  localparam integer LAST_INDEX = DEPTH - 1;
  localparam [INDEX_WIDTH-1:0] LAST = LAST_INDEX[INDEX_WIDTH-1:0];
  localparam integer DEPTH_VALUE = DEPTH;
  localparam [COUNT_WIDTH-1:0] FULL = DEPTH_VALUE[COUNT_WIDTH-1:0];

  reg [INDEX_WIDTH-1:0] write_index;
  reg [INDEX_WIDTH-1:0] read_index;
  reg [COUNT_WIDTH-1:0] occupancy;
  reg                   ready;

  // reserved bits are not stored
  wire push = commit_valid && ready && core_ready;
  wire [ENTRY_WIDTH-1:0] push_entry = {commit_data[231:96], commit_data[88:0]};

  wire [COUNT_WIDTH-1:0] next_occupancy = occupancy + {{(COUNT_WIDTH-1){1'b0}}, push} - {{(COUNT_WIDTH-1){1'b0}}, pop};

  // entries
  wire [ENTRY_WIDTH-1:0] entry [0:DEPTH-1];

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : slot
      wire entry_clock;
      reg [ENTRY_WIDTH-1:0] data;

      qrx_clock_gate gate (
        .clk(clk),
        .enable(push && (write_index == index)),
        .test_enable(scan_en),
        .gated_clk(entry_clock)
      );

      always @(posedge entry_clock) begin
        data <= push_entry;
      end

      assign entry[index] = data;
    end
  endgenerate

  // pointers and count
  always @(posedge clk) begin
    if (!rst_n) begin
      write_index <= {INDEX_WIDTH{1'b0}};
      read_index <= {INDEX_WIDTH{1'b0}};
      occupancy <= {COUNT_WIDTH{1'b0}};
      ready <= 1'b0;
    end else begin
      if (push)
        write_index <= (write_index == LAST) ? {INDEX_WIDTH{1'b0}} : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == LAST) ? {INDEX_WIDTH{1'b0}} : read_index + 1'b1;
      occupancy <= next_occupancy;
      ready <= (next_occupancy != FULL);
    end
  end

  // head fields
  wire [ENTRY_WIDTH-1:0] head = entry[read_index];

  assign head_valid = (occupancy != {COUNT_WIDTH{1'b0}});
  assign head_conn = head[9:0];
  assign head_pn = head[71:10];
  assign head_tag = head[87:72];
  assign head_ack_eliciting = head[88];
  assign head_frame_a = head[156:89];
  assign head_frame_b = head[224:157];

  assign commit_ready = ready && core_ready;
  assign count = occupancy;

endmodule
