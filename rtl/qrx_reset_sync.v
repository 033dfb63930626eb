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
  assign rst_n_out = test_mode ? rst_n_in : second;

endmodule
