module saca_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // assertion and release both pass the two stages, so no output of the
  // domain changes at a time that is not one of its own clock edges
  saca_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (reset_n_in),
    .sync_out (reset_n_out)
  );

endmodule
