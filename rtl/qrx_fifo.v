module qrx_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4
) (
  input                           clk,
  input                           rst_n,
  input                           test_enable,
  input                           push_valid,
  output                          push_ready,
  input      [WIDTH-1:0]          push_data,
  output                          pop_valid,
  input                           pop_ready,
  output     [WIDTH-1:0]          pop_data,
  output     [$clog2(DEPTH+1)-1:0] count
);

  localparam COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam TAIL_DEPTH = (DEPTH > 1) ? DEPTH - 1 : 1;
  localparam POINTER_WIDTH = (TAIL_DEPTH > 1) ? $clog2(TAIL_DEPTH) : 1;
  localparam integer LAST_INDEX = TAIL_DEPTH - 1;
  localparam [POINTER_WIDTH-1:0] LAST = LAST_INDEX[POINTER_WIDTH-1:0];
  localparam integer DEPTH_INDEX = DEPTH;
  localparam [COUNT_WIDTH-1:0] FULL_COUNT = DEPTH_INDEX[COUNT_WIDTH-1:0];

  reg                     head_valid;
  reg [WIDTH-1:0]         head_data;
  reg [WIDTH-1:0]         tail [0:TAIL_DEPTH-1];
  reg [POINTER_WIDTH-1:0] read_pointer;
  reg [POINTER_WIDTH-1:0] write_pointer;
  reg [COUNT_WIDTH-1:0]   tail_count;
  reg [COUNT_WIDTH-1:0]   total;
  reg                     full;

  wire push = push_valid && !full;
  wire pop = head_valid && pop_ready;
  wire tail_empty = (tail_count == {COUNT_WIDTH{1'b0}});

  // head fill
  wire head_from_push = push && (!head_valid || pop) && tail_empty;
  wire head_from_tail = pop && !tail_empty;
  wire tail_push = push && !head_from_push;
  wire tail_pop = head_from_tail;

  wire [COUNT_WIDTH-1:0] next_total = total + {{(COUNT_WIDTH-1){1'b0}}, push} - {{(COUNT_WIDTH-1){1'b0}}, pop};

  function [POINTER_WIDTH-1:0] advance;
    input [POINTER_WIDTH-1:0] pointer;
    begin
      if (pointer == LAST)
        advance = {POINTER_WIDTH{1'b0}};
      else
        advance = pointer + 1'b1;
    end
  endfunction

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_pointer <= {POINTER_WIDTH{1'b0}};
      write_pointer <= {POINTER_WIDTH{1'b0}};
      tail_count <= {COUNT_WIDTH{1'b0}};
      total <= {COUNT_WIDTH{1'b0}};
      full <= 1'b0;
    end else begin
      if (head_from_push || head_from_tail)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;
      if (tail_push)
        write_pointer <= advance(write_pointer);
      if (tail_pop)
        read_pointer <= advance(read_pointer);
      tail_count <= tail_count + {{(COUNT_WIDTH-1){1'b0}}, tail_push} - {{(COUNT_WIDTH-1){1'b0}}, tail_pop};
      total <= next_total;
      full <= (next_total == FULL_COUNT);
    end
  end

  // oldest tail entry
  reg [WIDTH-1:0] tail_data;
  integer         entry;

  always @(*) begin
    tail_data = tail[0];
    for (entry = 1; entry < TAIL_DEPTH; entry = entry + 1) begin
      if (read_pointer == entry[POINTER_WIDTH-1:0])
        tail_data = tail[entry];
    end
  end

  // data
  // The head's source follows from the tail count alone, so pop_ready,
  // which arrives late from the port, reaches only the load enable.
  wire [WIDTH-1:0] head_next = tail_empty ? push_data : tail_data;
  wire             head_load = head_from_push || head_from_tail;

  // A clock gate takes the load enable, so that the late pop_ready meets
  // its setup at one gate instead of at every bit of the head.
  wire head_clock;

  qrx_clock_gate head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_enable),
    .gated_clk(head_clock)
  );

  always @(posedge head_clock) begin
    head_data <= head_next;
  end

  always @(posedge clk) begin
    if (tail_push)
      tail[write_pointer] <= push_data;
  end

  assign push_ready = !full;
  assign pop_valid = head_valid;
  assign pop_data = head_data;
  assign count = total;

endmodule
