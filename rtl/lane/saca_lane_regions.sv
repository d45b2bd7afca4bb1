module saca_lane_regions
  import saca_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0]  lowest,
  input  logic [7:0]  highest,
  output logic        done,
  output logic [8:0]  region_count,

  // region starts in the bucket file, through the bucket-loop symbol register
  output logic        select_valid,
  output logic [7:0]  select_symbol,
  input  logic [10:0] even_pointer,
  input  logic [10:0] odd_pointer,

  // bucket ends
  output logic        counts_enable,
  output logic [7:0]  counts_address,
  input  logic [31:0] counts_read_data,

  // region list in the text fields, word k holding the first and the last slot of region k
  output logic        text_enable,
  output logic        text_write,
  output logic [7:0]  text_address,
  output logic [63:0] text_write_data,
  input  logic [63:0] text_read_data
);

  // one symbol at a time: select and read its pair, then read, patch and write the list word
  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    PAIR,
    CHECK,
    LIST_READ,
    LIST_WAIT,
    LIST_WRITE
  } state_t;

  state_t      state;
  logic [7:0]  symbol;
  logic [21:0] pair_ends;
  logic [10:0] pair_even;
  logic [10:0] pair_odd;
  logic [10:0] start_slot;
  logic [10:0] end_slot;
  logic [63:0] list_word;

  // a region runs from the start left by the sending pass to the bucket end
  assign start_slot = symbol[0] ? pair_odd : pair_even;
  assign end_slot = symbol[0] ? pair_ends[21:11] : pair_ends[10:0];

  assign select_valid = state == SELECT;
  assign select_symbol = symbol;
  assign counts_enable = state == SELECT;
  assign counts_address = {1'b0, symbol[7:1]};

  assign text_enable = (state == LIST_READ) | (state == LIST_WRITE);
  assign text_write = state == LIST_WRITE;
  assign text_address = region_count[7:0];

  always_comb begin
    text_write_data = list_word;
    text_write_data[TEXT_FIELD0_LSB +: 10] = start_slot[9:0];
    text_write_data[TEXT_FIELD1_LSB +: 10] = 10'(end_slot - 11'd1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
    end
    else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            symbol <= lowest;
            state <= SELECT;
          end
        end
        SELECT: state <= PAIR;
        PAIR: state <= CHECK;
        CHECK: begin
          if (start_slot < end_slot) begin
            state <= LIST_READ;
          end
          else if (symbol == highest) begin
            state <= IDLE;
            done <= 1'b1;
          end
          else begin
            symbol <= symbol + 8'd1;
            state <= SELECT;
          end
        end
        LIST_READ: state <= LIST_WAIT;
        LIST_WAIT: state <= LIST_WRITE;
        default: begin
          if (symbol == highest) begin
            state <= IDLE;
            done <= 1'b1;
          end
          else begin
            symbol <= symbol + 8'd1;
            state <= SELECT;
          end
        end
      endcase
    end
  end

  // pair registers
  logic pair_clock;

  saca_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (state == PAIR),
    .scan_en   (scan_en),
    .gated_clk (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_ends <= counts_read_data[21:0];
    pair_even <= even_pointer;
    pair_odd <= odd_pointer;
  end

  // list word
  logic list_clock;

  saca_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (state == LIST_WAIT),
    .scan_en   (scan_en),
    .gated_clk (list_clock)
  );

  always_ff @(posedge list_clock)
    list_word <= text_read_data;

  // region count, cleared at the start and counted in the list write
  logic count_clock;

  saca_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (rst | ((state == IDLE) & start) | (state == LIST_WRITE)),
    .scan_en   (scan_en),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (rst || state == IDLE)
      region_count <= 9'd0;
    else
      region_count <= region_count + 9'd1;
  end

endmodule
