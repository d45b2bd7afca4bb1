module saca_lane_bucket_file (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clear,

  // bucket loop
  input  logic [7:0]  symbol,
  input  logic        step_valid,
  input  logic        step_kill,
  input  logic        step_decrement,
  output logic [10:0] old_pointer,
  output logic [10:0] new_pointer,

  // pair read, selected by symbol[7:1]
  output logic [10:0] even_pointer,
  output logic [10:0] odd_pointer,

  // pair reload
  input  logic        reload_valid,
  input  logic [6:0]  reload_pair,
  input  logic [10:0] reload_even,
  input  logic [10:0] reload_odd
);

  logic [10:0] entry [256];
  logic [10:0] even_entry [128];
  logic [10:0] odd_entry [128];

  // read multiplexer, split by parity so that a pair comes out of the same tree
  always_comb begin
    for (int k = 0; k < 128; k++) begin
      even_entry[k] = entry[2 * k];
      odd_entry[k] = entry[2 * k + 1];
    end
  end

  assign even_pointer = even_entry[symbol[7:1]];
  assign odd_pointer = odd_entry[symbol[7:1]];
  assign old_pointer = symbol[0] ? odd_pointer : even_pointer;
  assign new_pointer = step_decrement ? old_pointer - 11'd1 : old_pointer + 11'd1;

  // write back through one clock gate per entry
  logic step_write;

  assign step_write = step_valid & ~step_kill;

  for (genvar e = 0; e < 256; e++) begin : g_entry
    logic        gated_clk;
    logic [10:0] value;
    logic        step_hit;
    logic reload_hit;

    assign step_hit = step_write & (symbol == 8'(e));
    assign reload_hit = reload_valid & (reload_pair == 7'(e / 2));

    saca_clock_gate u_gate (
      .clk       (clk),
      .enable    (step_hit | reload_hit | clear),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (clear)
        value <= 11'd0;
      else if (reload_valid)
        value <= (e % 2 == 1) ? reload_odd : reload_even;
      else
        value <= new_pointer;
    end

    assign entry[e] = value;
  end

endmodule
