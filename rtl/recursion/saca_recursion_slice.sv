module saca_recursion_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // two entries, so both ready and valid come straight from registers
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             take;
  logic             out_valid_next;
  logic             spare_valid_next;

  assign accept = in_valid && in_ready;
  assign take = out_valid && out_ready;

  always_comb begin
    if (!out_valid || take) begin
      out_valid_next = spare_valid || accept;
      spare_valid_next = spare_valid && accept;
    end
    else begin
      out_valid_next = 1'b1;
      spare_valid_next = spare_valid || accept;
    end
  end

  // the output word changes only with a beat and is cleared by the reset,
  // so the last flag that it carries is never unknown at the port
  always_ff @(posedge clk) begin
    if (rst)
      out_data <= '0;
    else if ((!out_valid || take) && (spare_valid || accept))
      out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge clk) begin
    if (accept && (spare_valid || (out_valid && !take)))
      spare_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end
    else begin
      out_valid <= out_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next;
    end
  end

endmodule
