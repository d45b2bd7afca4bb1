module saca_engine_receive
  import saca_engine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    start,
  output logic                    busy,
  output logic [POINTER_BITS-1:0] length,
  output logic [POINTER_BITS-1:0] bucket_count,

  // reduced string
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [POS_BITS-1:0]     in_index,
  input  logic [8:0]              in_name,
  input  logic                    in_last,

  // name stored at its index, and counted in its bucket
  output logic [1:0]              sa_write,
  output logic [7:0]              sa_address,
  output logic [31:0]             sa_write_data,
  output logic                    step_valid,
  output logic [8:0]              step_bucket
);

  logic accept;

  assign in_ready = busy;
  assign accept = in_valid && busy;

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (start)
      busy <= 1'b1;
    else if (accept && in_last)
      busy <= 1'b0;
  end

  logic length_clk;

  saca_clock_gate u_length_gate (
    .clk       (clk),
    .enable    (start || accept),
    .scan_en   (scan_en),
    .gated_clk (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (start)
      length <= '0;
    else
      length <= length + 1'b1;
  end

  // the bucket count loads only on a larger name, which a compare decides late in the cycle
  always_ff @(posedge clk) begin
    if (start)
      bucket_count <= '0;
    else if (accept && ({1'b0, in_name} >= bucket_count))
      bucket_count <= {1'b0, in_name} + 1'b1;
  end

  assign sa_write = {accept && in_index[0], accept && !in_index[0]};
  assign sa_address = in_index[8:1];
  assign sa_write_data = {{(32-9){1'b0}}, in_name};
  assign step_valid = accept;
  assign step_bucket = in_name;

endmodule
