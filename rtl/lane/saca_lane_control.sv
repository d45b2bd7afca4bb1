module saca_lane_control
  import saca_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // loader
  output logic        load_enable,
  input  logic        load_started,
  input  logic        load_done,
  input  logic [10:0] load_length,
  input  logic        load_truncated,
  output logic        bucket_clear,

  // bucket pointers
  output logic        prefix_start,
  output logic [1:0]  prefix_operation,
  input  logic        prefix_done,

  // typing, naming, sending, seeding
  output logic        typing_start,
  input  logic        typing_done,
  input  logic [9:0]  lms_count,
  output logic        naming_start,
  input  logic        naming_done,
  input  logic [9:0]  name_count,
  output logic        sending_start,
  input  logic        sending_done,
  output logic        regions_start,
  input  logic        regions_done,
  output logic        seeding_start,
  input  logic        seeding_done,

  // induce pipeline
  output logic        induce_start,
  output induce_command_t induce_command,
  output logic        induce_final,
  input  logic        induce_busy,

  // drain
  output logic        clear_start,
  output logic        drain_start,
  output logic [10:0] drain_length,
  output logic        drain_truncated,
  input  logic        drain_owns_banks,
  input  logic        drain_busy,

  output lane_phase_t phase,
  output logic [10:0] length,
  output logic        holds_block
);

  logic launched;
  logic settled;
  logic truncated;
  logic cleared;
  logic unique_names;
  logic seeded;
  logic done_seen;
  logic unit_done;

  lane_phase_t next_phase;
  logic        phase_done;

  // each phase launches its units once, then waits for them
  assign prefix_start = ~launched & ((phase == PHASE_COUNTS) | (phase == PHASE_HEADS) | (phase == PHASE_TAILS));
  assign typing_start = ~launched & (phase == PHASE_TYPING);
  // a block without LMS positions has nothing to name or to seed
  logic no_lms;

  assign no_lms = lms_count == 10'd0;
  assign naming_start = ~launched & (phase == PHASE_NAMING) & ~no_lms;
  assign sending_start = ~launched & (phase == PHASE_SENDING);
  assign regions_start = ~launched & (phase == PHASE_REGIONS);
  assign seeding_start = ~launched & (phase == PHASE_SEEDING);
  assign drain_start = (phase == PHASE_HANDOFF) & ~drain_busy;
  assign induce_start = ~launched & ((phase == PHASE_SCAN_L) | (phase == PHASE_SCAN_S)
                                     | (((phase == PHASE_NAMING) | (phase == PHASE_MOVE)) & ~no_lms)
                                     | (phase == PHASE_SENDING) | (phase == PHASE_SEEDING));


  always_comb begin
    prefix_operation = 2'd2;
    if (phase == PHASE_COUNTS)
      prefix_operation = 2'd0;
    else if (phase == PHASE_HEADS)
      prefix_operation = 2'd1;
    case (phase)
      PHASE_SCAN_L, PHASE_SEEDING: induce_command = INDUCE_SCAN_L;
      PHASE_SCAN_S: induce_command = INDUCE_SCAN_S;
      PHASE_NAMING, PHASE_SENDING: induce_command = INDUCE_STREAM_UP;
      PHASE_MOVE: induce_command = INDUCE_STREAM_DOWN;
      default: induce_command = INDUCE_IDLE;
    endcase
  end

  assign load_enable = (phase == PHASE_IDLE) & cleared;
  assign drain_length = length;
  assign drain_truncated = truncated;
  assign holds_block = phase != PHASE_IDLE;

  // done pulses of the units, held until the phase ends
  assign unit_done = done_seen | prefix_done | typing_done | naming_done | sending_done | regions_done;

  always_comb begin
    phase_done = 1'b0;
    next_phase = phase;
    case (phase)
      PHASE_IDLE: begin
        phase_done = load_started;
        next_phase = PHASE_LOAD;
      end
      PHASE_LOAD: begin
        phase_done = load_done;
        next_phase = (load_length == 11'd0) ? PHASE_HANDOFF : PHASE_COUNTS;
      end
      PHASE_WAIT: begin
        phase_done = ~drain_owns_banks;
        next_phase = PHASE_TYPING;
      end
      PHASE_COUNTS, PHASE_HEADS, PHASE_TYPING, PHASE_REGIONS: begin
        phase_done = settled & unit_done;
        case (phase)
          PHASE_COUNTS: next_phase = PHASE_WAIT;
          PHASE_HEADS: next_phase = (induce_final & ~seeded & ~unique_names) ? PHASE_SEEDING : PHASE_SCAN_L;
          PHASE_REGIONS: next_phase = PHASE_HEADS;
          default: next_phase = PHASE_TYPING_END;
        endcase
      end
      PHASE_TYPING_END: begin
        phase_done = ~induce_busy;
        next_phase = PHASE_HEADS;
      end
      PHASE_SCAN_L: begin
        phase_done = settled & ~induce_busy;
        next_phase = PHASE_TAILS;
      end
      PHASE_TAILS: begin
        phase_done = settled & unit_done;
        if (!induce_final || seeded)
          next_phase = PHASE_SCAN_S;
        else if (unique_names)
          next_phase = PHASE_MOVE;
        else
          next_phase = PHASE_SENDING;
      end
      PHASE_SCAN_S: begin
        phase_done = settled & ~induce_busy;
        next_phase = induce_final ? PHASE_HANDOFF : PHASE_NAMING;
      end
      PHASE_NAMING, PHASE_SENDING: begin
        phase_done = (settled & unit_done & ~induce_busy) | ((phase == PHASE_NAMING) & no_lms);
        next_phase = (phase == PHASE_NAMING) ? PHASE_TAILS : PHASE_REGIONS;
      end
      PHASE_MOVE: begin
        phase_done = (settled & ~induce_busy) | no_lms;
        next_phase = PHASE_HEADS;
      end
      PHASE_SEEDING: begin
        phase_done = settled & seeding_done & ~induce_busy;
        next_phase = PHASE_TAILS;
      end
      default: begin
        phase_done = ~drain_busy;
        next_phase = PHASE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      launched <= 1'b0;
      settled <= 1'b0;
      done_seen <= 1'b0;
      induce_final <= 1'b0;
      unique_names <= 1'b0;
      seeded <= 1'b0;
      bucket_clear <= 1'b0;
    end
    else begin
      bucket_clear <= load_started & (phase == PHASE_IDLE);
      if (phase_done) begin
        phase <= next_phase;
        launched <= 1'b0;
        settled <= 1'b0;
        done_seen <= 1'b0;
      end
      else begin
        launched <= 1'b1;
        settled <= launched;
        done_seen <= unit_done & launched;
      end
      if (phase == PHASE_LOAD && load_done) begin
        induce_final <= 1'b0;
        seeded <= 1'b0;
      end
      if (phase == PHASE_NAMING && phase_done) begin
        induce_final <= 1'b1;
        unique_names <= no_lms | (name_count == lms_count);
      end
      if ((phase == PHASE_MOVE || phase == PHASE_SEEDING) && phase_done)
        seeded <= 1'b1;
    end
  end

  // block length, taken at the end of the load
  logic length_clock;

  saca_clock_gate u_length_gate (
    .clk       (clk),
    .enable    (rst | ((phase == PHASE_LOAD) & load_done)),
    .scan_en   (scan_en),
    .gated_clk (length_clock)
  );

  always_ff @(posedge length_clock) begin
    if (rst) begin
      length <= 11'd0;
      truncated <= 1'b0;
    end
    else begin
      length <= load_length;
      truncated <= load_truncated;
    end
  end

  // slots are cleared once after a reset, before the first block places a seed
  always_ff @(posedge clk) begin
    if (rst)
      cleared <= 1'b0;
    else if (clear_start)
      cleared <= 1'b1;
  end

  assign clear_start = ~cleared;

endmodule
