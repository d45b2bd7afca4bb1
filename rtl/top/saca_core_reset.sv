module saca_core_reset
  import saca_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             port_enable,
  output logic             reset,
  output logic [LANES-1:0] lane_reset,
  output logic             recursion_reset
);

  logic reset_n;

  saca_reset_sync u_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (reset_n)
  );

  // the port handshake outputs are masked from the edge at which the synchronizer output falls,
  // one edge before the synchronous reset clears the logic behind them
  assign port_enable = reset_n;
  assign reset = !reset_n;

  // one register a partition, placed at its rst pin
  always_ff @(posedge clk) begin
    lane_reset <= {LANES{!reset_n}};
    recursion_reset <= !reset_n;
  end

endmodule
