module saca_engine_control
  import saca_engine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // arbiter
  input  logic                    grant,
  output logic                    free,

  // phase and its parameters
  output logic [PHASE_BITS-1:0]   phase,
  output logic                    phase_start,
  output logic [ROUND_BITS-1:0]   round,
  output logic                    level_zero,
  output logic [POS_BITS-1:0]     text_base,
  output logic [POS_BITS-1:0]     child_base,
  output logic [POINTER_BITS-1:0] length,
  output logic [POINTER_BITS-1:0] bucket_count,
  output logic [POINTER_BITS-1:0] child_length,
  output logic [POINTER_BITS-1:0] lms_count,
  output logic                    mapped,
  output logic [6:0]              table_base,
  output logic                    table_stored,
  output logic [6:0]              child_table_base,
  output logic                    child_table_stored,
  output logic                    text_in_counts,
  output logic [6:0]              text_word_base,
  output logic                    child_text_in_counts,
  output logic [6:0]              child_text_word_base,
  output logic                    dual_tables,

  // units
  input  logic                    receive_busy,
  input  logic [POINTER_BITS-1:0] receive_length,
  input  logic [POINTER_BITS-1:0] receive_bucket_count,
  input  logic                    pack_busy,
  input  logic                    table_busy,
  input  logic                    seed_busy,
  input  logic                    induce_busy,
  input  logic                    bucket_idle,
  input  logic                    name_busy,
  input  logic [POINTER_BITS-1:0] name_lms_count,
  input  logic [POINTER_BITS-1:0] name_count,
  input  logic                    build_busy,
  input  logic                    output_busy
);

  // Levels 0 to 8 can run SA-IS (a level of m positions has at most m/2 LMS
  // positions), and only a level with a child is ever returned to, so the
  // stack holds levels 0 to 7.
  localparam int LEVELS = 8;

  logic [LEVEL_BITS-1:0]   level;
  logic [POINTER_BITS-1:0] length_stack [LEVELS];
  logic [POINTER_BITS-1:0] bucket_stack [LEVELS];
  logic [6:0]              base_stack [LEVELS];
  logic [POINTER_BITS-1:0] table_end;
  logic [LEVELS-1:0]       stored_stack;
  logic [6:0]              text_base_stack [LEVELS];
  logic [LEVELS-1:0]       text_stack;
  logic [POINTER_BITS-1:0] counts_end;
  logic [POINTER_BITS-1:0] child_text_start;
  logic [POINTER_BITS-1:0] next_bucket_count;
  logic                    phase_done;
  logic                    units_busy;

  always_comb begin
    case (phase)
      PHASE_CLEAR:        units_busy = table_busy;
      PHASE_RECEIVE:      units_busy = receive_busy || !bucket_idle;
      PHASE_PACK:         units_busy = pack_busy || table_busy;
      PHASE_SEED:         units_busy = seed_busy || !bucket_idle;
      PHASE_NAME:         units_busy = name_busy;
      PHASE_BUILD:        units_busy = build_busy;
      PHASE_OUTPUT:       units_busy = output_busy || table_busy;
      PHASE_FIRST_L, PHASE_FINAL_L:
                          units_busy = induce_busy || (dual_tables && table_busy);
      PHASE_FIRST_S, PHASE_MAP, PHASE_PLACE, PHASE_FINAL_S:
                          units_busy = induce_busy;
      default:            units_busy = table_busy;
    endcase
  end

  assign phase_done = !phase_start && !units_busy && (phase != PHASE_FREE);

  // With at most 256 buckets the heads and the tails sit in the two halves of
  // the pointer file, and the tails are reloaded behind the L scan.
  assign dual_tables = table_stored && (bucket_count <= POINTER_BITS'(256));

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_CLEAR;
      phase_start <= 1'b1;
    end
    else begin
      phase_start <= 1'b0;
      if (phase == PHASE_FREE) begin
        if (grant) begin
          phase <= PHASE_RECEIVE;
          phase_start <= 1'b1;
        end
      end
      else if (phase_done) begin
        phase_start <= 1'b1;
        case (phase)
          PHASE_CLEAR:         begin phase <= PHASE_FREE; phase_start <= 1'b0; end
          PHASE_RECEIVE:       phase <= PHASE_PACK;
          PHASE_PACK:          phase <= PHASE_FIRST_TAILS;
          PHASE_FIRST_TAILS:   phase <= PHASE_SEED;
          PHASE_SEED:          phase <= PHASE_FIRST_HEADS;
          PHASE_FIRST_HEADS:   phase <= PHASE_FIRST_L;
          PHASE_FIRST_L:       phase <= dual_tables ? PHASE_FIRST_S : PHASE_FIRST_TAILS_S;
          PHASE_FIRST_TAILS_S: phase <= PHASE_FIRST_S;
          PHASE_FIRST_S:       phase <= PHASE_NAME;
          PHASE_NAME:          phase <= (name_count < name_lms_count) ? PHASE_BUILD : PHASE_FINAL_HEADS;
          PHASE_BUILD:         phase <= PHASE_FIRST_TAILS;
          PHASE_MAP:           phase <= PHASE_FINAL_TAILS;
          PHASE_FINAL_TAILS:   phase <= PHASE_PLACE;
          PHASE_PLACE:         phase <= PHASE_FINAL_HEADS;
          PHASE_FINAL_HEADS:   phase <= PHASE_FINAL_L;
          PHASE_FINAL_L:       phase <= dual_tables ? PHASE_FINAL_S : PHASE_FINAL_TAILS_S;
          PHASE_FINAL_TAILS_S: phase <= PHASE_FINAL_S;
          PHASE_FINAL_S:       phase <= (level == '0) ? PHASE_OUTPUT : PHASE_MAP;
          default:             begin phase <= PHASE_FREE; phase_start <= 1'b0; end
        endcase
      end
    end
  end

  assign free = (phase == PHASE_FREE);

  // levels, rounds and the stack of lengths and bucket counts
  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
      round <= '0;
      mapped <= 1'b0;
    end
    else if (phase == PHASE_FREE && grant) begin
      level <= '0;
      round <= '0;
      mapped <= 1'b0;
    end
    else if (phase_done) begin
      case (phase)
        PHASE_PACK:
          round <= round + 1'b1;
        PHASE_NAME: begin
          round <= round + 1'b1;
          mapped <= 1'b0;
        end
        PHASE_BUILD:
          level <= level + 1'b1;
        PHASE_FINAL_S:
          if (level != '0) begin
            level <= level - 1'b1;
            round <= round + 1'b1;
            mapped <= 1'b1;
          end
        default: ;
      endcase
    end
  end

  // ends of the phases that load the level's figures
  logic receive_done;
  logic name_done;
  logic build_done;
  logic return_done;

  assign receive_done = (phase == PHASE_RECEIVE) && phase_done;
  assign name_done = (phase == PHASE_NAME) && phase_done;
  assign build_done = (phase == PHASE_BUILD) && phase_done;
  assign return_done = (phase == PHASE_FINAL_S) && phase_done && (level != '0);

  // the child's figures
  logic child_clk;

  saca_clock_gate u_child_gate (
    .clk       (clk),
    .enable    (name_done),
    .scan_en   (scan_en),
    .gated_clk (child_clk)
  );

  always_ff @(posedge child_clk) begin
    lms_count <= name_lms_count;
    next_bucket_count <= name_count;
    child_table_base <= 7'(counts_end);
    child_table_stored <= (counts_end + ((name_lms_count + 3) >> 2)) <= 10'd128;
    child_text_word_base <= 7'(child_text_start);
    child_text_in_counts <= (child_text_start + ((name_lms_count + 3) >> 2)) <= 10'd128;
  end

  // stack, one clock gate a level: level 0 loads at the end of the receive,
  // level e at the end of the build on level e - 1
  for (genvar e = 0; e < LEVELS; e++) begin : g_stack
    logic                    push;
    logic                    stack_clk;
    logic [POINTER_BITS-1:0] length_value;
    logic [POINTER_BITS-1:0] bucket_value;
    logic [6:0]              base_value;
    logic                    stored_value;
    logic [6:0]              text_base_value;
    logic                    text_value;

    if (e == 0) begin : g_receive
      assign push = receive_done;
    end
    else begin : g_build
      assign push = build_done && (level == LEVEL_BITS'(e - 1));
    end

    saca_clock_gate u_gate (
      .clk       (clk),
      .enable    (push),
      .scan_en   (scan_en),
      .gated_clk (stack_clk)
    );

    // level 0's text word base is never loaded, as before: a level with its
    // text outside the counts memory does not read it
    if (e == 0) begin : g_receive_entry
      always_ff @(posedge stack_clk) begin
        length_value <= receive_length;
        bucket_value <= receive_bucket_count;
        base_value <= '0;
        stored_value <= 1'b1;
        text_value <= 1'b0;
      end
    end
    else begin : g_build_entry
      always_ff @(posedge stack_clk) begin
        length_value <= lms_count;
        bucket_value <= next_bucket_count;
        base_value <= child_table_base;
        stored_value <= child_table_stored;
        text_base_value <= child_text_word_base;
        text_value <= child_text_in_counts;
      end
    end

    assign length_stack[e] = length_value;
    assign bucket_stack[e] = bucket_value;
    assign base_stack[e] = base_value;
    assign stored_stack[e] = stored_value;
    assign text_base_stack[e] = text_base_value;
    assign text_stack[e] = text_value;
  end

  // The counts memory holds level 0's bucket starts, then for each deeper
  // level its starts and its text, four to a word, while they fit. A level
  // whose starts do not fit reads them from its text entries in the
  // suffix-array space, and a level whose text does not fit reads that text.
  // The build copies one start word for every four positions of the next
  // level, so the fit is judged on its positions, and a level whose starts
  // are not stored ends the memory, so no deeper level wraps onto level 0.
  // the end of the level's words settles long before its naming ends
  assign table_end = table_stored ? {3'b0, table_base} + ((bucket_count + 3) >> 2) : 10'd128;

  always_ff @(posedge clk)
    counts_end <= text_in_counts ? {3'b0, text_word_base} + ((length + 3) >> 2) : table_end;

  assign child_text_start = counts_end + ((name_count + 3) >> 2);

  // the current level's figures, held in registers for the units
  logic level_clk;
  logic child_length_clk;

  saca_clock_gate u_level_gate (
    .clk       (clk),
    .enable    (receive_done || build_done || return_done),
    .scan_en   (scan_en),
    .gated_clk (level_clk)
  );

  saca_clock_gate u_child_length_gate (
    .clk       (clk),
    .enable    (return_done),
    .scan_en   (scan_en),
    .gated_clk (child_length_clk)
  );

  always_ff @(posedge child_length_clk)
    child_length <= length;

  always_ff @(posedge level_clk) begin
    if (receive_done) begin
      length <= receive_length;
      bucket_count <= receive_bucket_count;
      table_base <= '0;
      table_stored <= 1'b1;
      text_in_counts <= 1'b0;
      text_word_base <= '0;
    end
    else if (build_done) begin
      length <= lms_count;
      bucket_count <= next_bucket_count;
      table_base <= child_table_base;
      table_stored <= child_table_stored;
      text_in_counts <= child_text_in_counts;
      text_word_base <= child_text_word_base;
    end
    else begin
      length <= length_stack[level - 1'b1];
      bucket_count <= bucket_stack[level - 1'b1];
      table_base <= base_stack[level - 1'b1];
      table_stored <= stored_stack[level - 1'b1];
      text_in_counts <= text_stack[level - 1'b1];
      text_word_base <= text_base_stack[level - 1'b1];
    end
  end

  // level 0 steers most multiplexers of the engine, so it has a register of its own
  always_ff @(posedge clk) begin
    if (rst)
      level_zero <= 1'b1;
    else if (phase == PHASE_FREE && grant)
      level_zero <= 1'b1;
    else if (phase_done && (phase == PHASE_BUILD))
      level_zero <= 1'b0;
    else if (phase_done && (phase == PHASE_FINAL_S))
      level_zero <= (level == LEVEL_BITS'(1)) || (level == '0);
  end

  assign text_base = 9'(10'd512 >> level);
  assign child_base = 9'(9'd256 >> level);

endmodule
