module fakeram_256x128 #(
  parameter BITS = 128,
  parameter WORD_DEPTH = 256,
  parameter ADDR_WIDTH = 8
) (
  input                       clk,
  input                       ce_in,
  input                       we_in,
  input      [ADDR_WIDTH-1:0] addr_in,
  input      [BITS-1:0]       wd_in,
  output reg [BITS-1:0]       rd_out
);

  reg [BITS-1:0] memory [0:WORD_DEPTH-1];

  // a write replaces the word and leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
