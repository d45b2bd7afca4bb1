module enable_probe_start (
  input logic reset
);

  // counting starts at the first release and never stops
  always @(reset) begin
    if (reset === 1'b0)
      enable_probe_pkg::counting = 1'b1;
  end

endmodule
