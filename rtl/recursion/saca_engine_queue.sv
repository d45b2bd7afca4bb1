module saca_engine_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic [$clog2(DEPTH):0] count
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;

  // An entry takes its own clock gate only where the push comes from
  // registers, since the gate's enable is then timed early in the cycle.
  if (GATED) begin : g_gated
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic             gated_clk;
      logic [WIDTH-1:0] value;

      saca_clock_gate u_gate (
        .clk       (clk),
        .enable    (push && (write_index == INDEX_BITS'(e))),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk)
        value <= push_data;

      assign storage[e] = value;
    end
  end
  else begin : g_plain
    always_ff @(posedge clk) begin
      if (push)
        storage[write_index] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end
    else begin
      if (push)
        write_index <= write_index + 1'b1;
      if (pop)
        read_index <= read_index + 1'b1;
      count <= count + push - pop;
    end
  end

  assign head = storage[read_index];
  assign empty = (count == '0);

endmodule
