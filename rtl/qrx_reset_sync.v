module qrx_reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg first;
  reg second;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // scan shifts with the reset pin in direct control
  // Kept as two terms so that synthesis builds no consensus term, which
  // would let the raw reset reach the core with test_mode low.
  (* keep *) wire bypass = test_mode & rst_n_in;
  (* keep *) wire synced = !test_mode & second;

  assign rst_n_out = bypass | synced;

endmodule
