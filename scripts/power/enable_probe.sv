module enable_probe (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;

  // the value before the edge, which the gate's latch holds
  always @(posedge clk) begin
    if (enable_probe_pkg::counting) begin
      cycles++;
      if (enable)
        enabled++;
    end
  end

  final
    $display("ENABLE_PROBE %m %0d %0d", cycles, enabled);

endmodule
