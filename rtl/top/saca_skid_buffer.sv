module saca_skid_buffer #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] FLAGS = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             head_free;
  logic             skid_valid_next;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign head_free = !out_valid || pop;

  // in_ready is registered, so a beat can arrive in the cycle after the head stalls; the skid
  // register takes it, and in_ready is high only while the skid register is empty
  assign skid_valid_next = !head_free && (skid_valid || push);

  // head
  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else if (head_free)
      out_valid <= skid_valid || push;
  end

  // flag bits of the head are reset, so a flag such as the last beat's reads low until the first beat
  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (reset && FLAGS[i])
        out_data[i] <= 1'b0;
      else if (head_free && skid_valid)
        out_data[i] <= skid_data[i];
      else if (head_free && push)
        out_data[i] <= in_data[i];
    end
  end

  // skid
  always_ff @(posedge clk) begin
    if (reset)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (push && !head_free)
      skid_data <= in_data;
  end

  // ready for the next cycle
  always_ff @(posedge clk) begin
    if (reset)
      in_ready <= 1'b0;
    else
      in_ready <= !skid_valid_next && allow;
  end

  // checks start at the first reset, since every register holds a random value until then
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
    else if (reset_seen && push)
      assert (!skid_valid) else $error("skid buffer took a beat while full");
  end

endmodule
