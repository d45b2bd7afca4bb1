module saca_lane_drain
  import saca_pkg::*;
  import saca_lane_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // clear of every slot after a reset, and a block to drain
  input  logic             clear_start,
  input  logic             start,
  input  logic [10:0]      length,
  input  logic             truncated,
  output logic             owns_banks,
  output logic             busy,
  output logic             holding,

  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][7:0]  bank_address,
  input  logic [3:0][31:0] bank_read_data,

  output logic             drain_valid,
  input  logic             drain_ready,
  output logic [63:0]      drain_data,
  output logic             drain_last
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    DRAIN,
    FINAL_CLEAR
  } state_t;

  state_t      state;
  logic [8:0]  beat;
  logic [8:0]  last_beat;
  logic [7:0]  clear_word;
  logic        block_truncated;
  logic [10:0] block_length;

  // output register with a queue of three behind it, and a read issued only into free room
  logic [64:0] queue [4];
  logic [2:0]  queue_count;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        read_valid;
  logic        read_last;
  logic [8:0]  read_beat;
  logic        raw_valid;
  logic        raw_last;
  logic [8:0]  raw_beat;
  logic [1:0]  raw_bank;
  logic [3:0][31:0] raw_data;
  logic        issue;
  logic        push;
  logic        refill;
  logic        queue_empty;
  logic        queue_push;
  logic        queue_pop;
  logic [2:0]  count_refilled;
  logic [2:0]  count_kept;
  logic [64:0] pushed;

  assign issue = (state == DRAIN) & ((3'(drain_valid) + queue_count + 3'(read_valid) + 3'(raw_valid)) < 3'd4);

  // drain_ready only selects between outcomes formed from registers, so the port passes the refill
  // gate and a select or enable before the flip-flops
  assign refill = drain_ready | ~drain_valid;
  assign queue_empty = queue_count == 3'd0;
  assign queue_pop = refill & ~queue_empty;
  assign queue_push = push & ~(refill & queue_empty);
  assign count_refilled = queue_empty ? 3'd0 : queue_count - 3'd1 + 3'(push);
  assign count_kept = queue_count + 3'(push);

  // each beat reads two banks, and the other two banks of the row behind it are cleared
  logic [1:0] low_bank;
  logic [7:0] beat_word;

  assign low_bank = {beat[0], 1'b0};
  assign beat_word = beat[8:1];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_address[b] = beat_word;
    end
    case (state)
      CLEAR, FINAL_CLEAR: begin
        for (int b = 0; b < 4; b++) begin
          bank_enable[b] = 1'b1;
          bank_write[b] = 1'b1;
          bank_address[b] = clear_word;
        end
      end
      DRAIN: begin
        if (issue && block_length != 11'd0) begin
          for (int b = 0; b < 4; b++) begin
            if (2'(b) == low_bank || 2'(b) == low_bank + 2'd1) begin
              bank_enable[b] = 1'b1;
            end
            else if (beat[0] || beat_word != 8'd0) begin
              bank_enable[b] = 1'b1;
              bank_write[b] = 1'b1;
              bank_address[b] = beat[0] ? beat_word : beat_word - 8'd1;
            end
          end
        end
      end
      default: ;
    endcase
  end

  // egress entries
  localparam int SLOT_BWT = saca_lane_pkg::SLOT_BWT_LSB;

  function automatic logic [31:0] egress(logic [31:0] entry, logic present, logic cut);
    logic [31:0] word;
    word = '0;
    if (present) begin
      word[ENTRY_INDEX_LSB +: 10] = entry[9:0];
      word[ENTRY_BWT_LSB +: 8] = entry[SLOT_BWT +: 8];
      word[ENTRY_SENTINEL_BIT] = entry[9:0] == 10'd0;
      word[ENTRY_TRUNCATED_BIT] = cut;
      word[ENTRY_VALID_BIT] = 1'b1;
    end
    return word;
  endfunction

  logic [1:0]  read_bank;
  logic [10:0] read_slot;

  // bank outputs are registered before they are packed
  always_ff @(posedge clk) begin
    raw_data <= bank_read_data;
    raw_beat <= read_beat;
    raw_bank <= read_bank;
    raw_last <= read_last;
  end

  assign read_slot = {1'b0, raw_beat, 1'b0};
  assign push = raw_valid;
  assign pushed = {raw_last,
                   egress(raw_data[raw_bank + 2'd1], read_slot + 11'd1 < block_length, block_truncated),
                   egress(raw_data[raw_bank], block_length != 11'd0, block_truncated)};

  // the tail entry is free whenever a beat arrives, so it is written even when the beat goes
  // straight to the output register, which keeps drain_ready off the queue's enables
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clock;

    saca_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push & (queue_tail == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [64:0] entry;

    always_ff @(posedge entry_clock)
      entry <= pushed;

    assign queue[e] = entry;
  end

  // output data, clocked on a refill only; the port's ready reaches the gate through one gate
  logic output_clock;

  saca_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (refill),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!queue_empty)
      drain_data <= queue[queue_head][63:0];
    else
      drain_data <= pushed[63:0];
  end

  // the last flag is low whenever drain_valid is
  always_ff @(posedge clk) begin
    if (rst)
      drain_last <= 1'b0;
    else if (refill) begin
      if (!queue_empty)
        drain_last <= queue[queue_head][64];
      else
        drain_last <= push & raw_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      queue_count <= 3'd0;
      drain_valid <= 1'b0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      read_valid <= 1'b0;
      raw_valid <= 1'b0;
    end
    else begin
      read_valid <= issue;
      raw_valid <= read_valid;
      read_beat <= beat;
      read_bank <= low_bank;
      read_last <= beat == last_beat;
      queue_count <= refill ? count_refilled : count_kept;
      if (queue_push)
        queue_tail <= queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      if (refill)
        drain_valid <= ~queue_empty | push;
      case (state)
        IDLE: begin
          if (clear_start) begin
            clear_word <= 8'd0;
            state <= CLEAR;
          end
          else if (start) begin
            state <= DRAIN;
          end
        end
        CLEAR: begin
          clear_word <= clear_word + 8'd1;
          if (clear_word == 8'd255)
            state <= IDLE;
        end
        DRAIN: begin
          if (issue) begin
            if (beat == last_beat) begin
              clear_word <= beat_word;
              state <= (block_length == 11'd0) ? IDLE : FINAL_CLEAR;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // block registers, taken at the start of a drain
  logic block_start;
  logic block_clock;

  assign block_start = ~rst & (state == IDLE) & ~clear_start & start;

  saca_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (block_start),
    .scan_en   (scan_en),
    .gated_clk (block_clock)
  );

  always_ff @(posedge block_clock) begin
    block_length <= length;
    block_truncated <= truncated;
    last_beat <= (length == 11'd0) ? 9'd0 : 9'((length - 11'd1) >> 1);
  end

  // beat counter
  logic beat_clock;

  saca_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (block_start | (~rst & issue)),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (state == IDLE)
      beat <= 9'd0;
    else
      beat <= beat + 9'd1;
  end

  // checks start at the first reset, since every register holds a random value until then
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    else if (reset_seen && push)
      assert (queue_count != 3'd4) else $error("drain queue entry overwritten");
  end

  assign owns_banks = state != IDLE;
  assign busy = (state != IDLE) | read_valid | raw_valid | drain_valid;
  assign holding = (state == DRAIN) | read_valid | raw_valid | drain_valid;

endmodule
