module saca_engine
  import saca_engine_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // arbiter
  input  logic                grant,
  output logic                free,

  // reduced string in
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [POS_BITS-1:0] in_index,
  input  logic [8:0]          in_name,
  input  logic                in_last,

  // sorted order out
  output logic                out_valid,
  input  logic                out_ready,
  output logic [POS_BITS-1:0] out_index,
  output logic                out_last
);

  // control
  logic [PHASE_BITS-1:0]   phase;
  logic                    phase_start;
  logic [ROUND_BITS-1:0]   round;
  logic                    level_zero;
  logic [POS_BITS-1:0]     text_base;
  logic [POS_BITS-1:0]     child_base;
  logic [POINTER_BITS-1:0] length;
  logic [POINTER_BITS-1:0] bucket_count;
  logic [POINTER_BITS-1:0] child_length;
  logic [POINTER_BITS-1:0] lms_count;
  logic                    mapped;
  logic [6:0]              table_base;
  logic                    table_stored;
  logic [6:0]              child_table_base;
  logic                    child_table_stored;
  logic                    text_in_counts;
  logic [6:0]              text_word_base;
  logic                    child_text_in_counts;
  logic [6:0]              child_text_word_base;
  logic                    packed_text;
  logic                    dual_tables;
  logic                    table_behind;
  logic                    pointer_upper;
  logic [63:0]             text_word_q;
  logic                    unit_text_read;
  logic [6:0]              unit_text_address;
  logic                    scan_phase;
  logic                    induce_seed;
  logic                    table_phase;

  // memories and their registered read data
  logic        text_enable;
  logic        text_write;
  logic [6:0]  text_address;
  logic [63:0] text_write_data;
  logic [63:0] text_rdata;
  logic [63:0] text_q;
  logic        counts_enable;
  logic        counts_write;
  logic [6:0]  counts_address;
  logic [63:0] counts_write_data;
  logic [63:0] counts_rdata;
  logic [63:0] counts_q;
  logic [1:0]  sa_enable;
  logic [1:0]  sa_write;
  logic [7:0]  sa_address [2];
  logic [31:0] sa_write_data [2];
  logic [31:0] sa_rdata [2];
  logic [31:0] sa_q [2];
  logic        rf_read_enable;
  logic [6:0]  rf_read_address;
  logic [63:0] rf_rdata;
  logic [63:0] rf_q;
  logic        rf_write_enable;
  logic [6:0]  rf_write_address;
  logic [63:0] rf_write_mask;
  logic [63:0] rf_write_data;

  // receive
  logic                    receive_busy;
  logic [POINTER_BITS-1:0] receive_length;
  logic [POINTER_BITS-1:0] receive_bucket_count;
  logic [1:0]              receive_sa_write;
  logic [7:0]              receive_sa_address;
  logic [31:0]             receive_sa_write_data;
  logic                    receive_step_valid;
  logic [8:0]              receive_step_bucket;

  // pack
  logic        pack_busy;
  logic [1:0]  pack_sa_read_enable;
  logic [7:0]  pack_sa_read_address;
  logic        pack_text_write_enable;
  logic [6:0]  pack_text_write_address;
  logic [63:0] pack_text_write_data;

  // table
  logic        table_busy;
  table_cmd_t  table_command;
  logic        table_counts_enable;
  logic        table_counts_write;
  logic [6:0]  table_counts_address;
  logic [63:0] table_counts_write_data;
  logic [1:0]  table_sa_read_enable;
  logic [7:0]  table_sa_read_address;
  logic        table_rf_read_enable;
  logic [6:0]  table_rf_read_address;
  logic        table_rf_write_enable;
  logic [6:0]  table_rf_write_address;
  logic [63:0] table_rf_write_data;

  // seed
  logic                seed_busy;
  logic                seed_text_read_enable;
  logic [6:0]          seed_text_read_address;
  logic [1:0]          seed_sa_read_enable;
  logic [7:0]          seed_sa_read_address;
  logic                seed_step_valid;
  logic [8:0]          seed_step_bucket;
  logic [POS_BITS-1:0] seed_step_value;

  // induce
  scan_mode_t                  induce_mode;
  logic [POINTER_BITS-1:0]     induce_count;
  logic                        induce_busy;
  logic [1:0]                  induce_sa_enable;
  logic [1:0]                  induce_sa_write;
  logic [7:0]                  induce_sa_address [2];
  logic [31:0]                 induce_sa_write_data [2];
  logic                        induce_text_read_enable;
  logic [6:0]                  induce_text_read_address;
  logic signed [SLOT_BITS-1:0] fetch_reach;
  logic                        induce_step_valid;
  bucket_op_t                  induce_step_op;
  logic                        induce_step_plain;
  logic [8:0]                  induce_step_bucket;
  logic [POS_BITS-1:0]         induce_step_value;
  logic                        induce_step_lms;
  logic                        induce_step_left_stype;
  logic [DISTANCE_BITS-1:0]    induce_step_distance;
  logic signed [SLOT_BITS-1:0] induce_step_slot;

  // bucket
  logic                        step_valid;
  bucket_op_t                  step_op;
  logic                        step_write;
  logic                        step_plain;
  logic [8:0]                  step_bucket;
  logic [POS_BITS-1:0]         step_value;
  logic                        step_lms;
  logic                        step_left_stype;
  logic [DISTANCE_BITS-1:0]    step_distance;
  logic signed [SLOT_BITS-1:0] step_slot;
  logic                        bucket_rf_read_enable;
  logic [6:0]                  bucket_rf_read_address;
  logic                        bucket_rf_write_enable;
  logic [6:0]                  bucket_rf_write_address;
  logic [63:0]                 bucket_rf_write_mask;
  logic [63:0]                 bucket_rf_write_data;
  logic                        flush;
  logic signed [SLOT_BITS-1:0] flush_slot;
  logic signed [SLOT_BITS-1:0] refetch_slot;
  logic                        flush_chain;
  logic [POS_BITS-1:0]         flush_value;
  logic                        flush_left_stype;
  logic [63:0]                 induce_step_word;
  logic                        write_valid;
  logic [POS_BITS-1:0]         write_slot;
  logic [COMPACT_BITS-1:0]     write_data;
  logic                        bucket_idle;

  // name
  logic                    name_busy;
  logic [POINTER_BITS-1:0] name_lms_count;
  logic [POINTER_BITS-1:0] name_count;
  logic [1:0]              name_sa_read_enable;
  logic [7:0]              name_sa_read_address;
  logic                    name_text_read_enable;
  logic [6:0]              name_text_read_address;
  logic                    name_rf_write_enable;
  logic [6:0]              name_rf_write_address;
  logic [63:0]             name_rf_write_mask;
  logic [63:0]             name_rf_write_data;

  // build
  logic        build_busy;
  logic        build_text_read_enable;
  logic [6:0]  build_text_read_address;
  logic [1:0]  build_sa_enable;
  logic [1:0]  build_sa_write;
  logic [7:0]  build_sa_address [2];
  logic [31:0] build_sa_write_data;
  logic        build_rf_read_enable;
  logic [6:0]  build_rf_read_address;
  logic        build_counts_enable;
  logic        build_counts_write;
  logic [6:0]  build_counts_address;
  logic [63:0] build_counts_write_data;

  // output
  logic        output_busy;
  logic [1:0]  output_sa_read_enable;
  logic [7:0]  output_sa_read_address;

  saca_engine_control u_control (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .grant                (grant),
    .free                 (free),
    .phase                (phase),
    .phase_start          (phase_start),
    .round                (round),
    .level_zero           (level_zero),
    .text_base            (text_base),
    .child_base           (child_base),
    .length               (length),
    .bucket_count         (bucket_count),
    .child_length         (child_length),
    .lms_count            (lms_count),
    .mapped               (mapped),
    .table_base           (table_base),
    .table_stored         (table_stored),
    .child_table_base     (child_table_base),
    .child_table_stored   (child_table_stored),
    .text_in_counts       (text_in_counts),
    .text_word_base       (text_word_base),
    .child_text_in_counts (child_text_in_counts),
    .child_text_word_base (child_text_word_base),
    .dual_tables          (dual_tables),
    .receive_busy         (receive_busy),
    .receive_length       (receive_length),
    .receive_bucket_count (receive_bucket_count),
    .pack_busy            (pack_busy),
    .table_busy           (table_busy),
    .seed_busy            (seed_busy),
    .induce_busy          (induce_busy),
    .bucket_idle          (bucket_idle),
    .name_busy            (name_busy),
    .name_lms_count       (name_lms_count),
    .name_count           (name_count),
    .build_busy           (build_busy),
    .output_busy          (output_busy)
  );

  assign scan_phase = (phase == PHASE_FIRST_L) || (phase == PHASE_FIRST_S) || (phase == PHASE_MAP)
                      || (phase == PHASE_PLACE) || (phase == PHASE_FINAL_L) || (phase == PHASE_FINAL_S);
  assign table_phase = (phase == PHASE_FIRST_TAILS) || (phase == PHASE_FIRST_HEADS)
                       || (phase == PHASE_FIRST_TAILS_S) || (phase == PHASE_FINAL_TAILS)
                       || (phase == PHASE_FINAL_HEADS) || (phase == PHASE_FINAL_TAILS_S);

  // units
  saca_engine_receive u_receive (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (phase_start && (phase == PHASE_RECEIVE)),
    .busy          (receive_busy),
    .length        (receive_length),
    .bucket_count  (receive_bucket_count),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_index      (in_index),
    .in_name       (in_name),
    .in_last       (in_last),
    .sa_write      (receive_sa_write),
    .sa_address    (receive_sa_address),
    .sa_write_data (receive_sa_write_data),
    .step_valid    (receive_step_valid),
    .step_bucket   (receive_step_bucket)
  );

  saca_engine_pack u_pack (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .start              (phase_start && (phase == PHASE_PACK)),
    .length             (length),
    .busy               (pack_busy),
    .sa_read_enable     (pack_sa_read_enable),
    .sa_read_address    (pack_sa_read_address),
    .sa_q               (sa_q),
    .text_write_enable  (pack_text_write_enable),
    .text_write_address (pack_text_write_address),
    .text_write_data    (pack_text_write_data)
  );

  // The reload of the tails runs behind the L scan when the level has both
  // tables at once.
  assign table_behind = dual_tables && ((phase == PHASE_FIRST_L) || (phase == PHASE_FINAL_L));
  assign pointer_upper = dual_tables && ((phase == PHASE_SEED) || (phase == PHASE_PLACE)
                                         || (phase == PHASE_FIRST_S) || (phase == PHASE_FINAL_S));

  always_comb begin
    case (phase)
      PHASE_PACK:                                                 table_command = TABLE_PREFIX;
      PHASE_FIRST_HEADS, PHASE_FINAL_HEADS:                       table_command = TABLE_HEADS;
      PHASE_FIRST_TAILS, PHASE_FIRST_TAILS_S, PHASE_FINAL_TAILS,
      PHASE_FINAL_TAILS_S, PHASE_FIRST_L, PHASE_FINAL_L:          table_command = TABLE_TAILS;
      default:                                                    table_command = TABLE_CLEAR;
    endcase
  end

  saca_engine_table u_table (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (phase_start && (table_phase || table_behind || (phase == PHASE_PACK)
                                        || (phase == PHASE_CLEAR) || (phase == PHASE_OUTPUT))),
    .command           (table_command),
    .background        (table_behind),
    .upper_half        (dual_tables && (table_command == TABLE_TAILS)),
    .level_zero        (level_zero),
    .text_base         (text_base),
    .table_base        (table_base),
    .table_stored      (table_stored),
    .bucket_count      (bucket_count),
    .length            (length),
    .busy              (table_busy),
    .counts_enable     (table_counts_enable),
    .counts_write      (table_counts_write),
    .counts_address    (table_counts_address),
    .counts_write_data (table_counts_write_data),
    .counts_q          (counts_q),
    .sa_read_enable    (table_sa_read_enable),
    .sa_read_address   (table_sa_read_address),
    .sa_q              (sa_q),
    .rf_read_enable    (table_rf_read_enable),
    .rf_read_address   (table_rf_read_address),
    .rf_q              (rf_q),
    .rf_write_enable   (table_rf_write_enable),
    .rf_write_address  (table_rf_write_address),
    .rf_write_data     (table_rf_write_data),
    .counts_taken      (text_in_counts && unit_text_read),
    .rf_write_taken    (bucket_rf_write_enable)
  );

  saca_engine_seed u_seed (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (phase_start && (phase == PHASE_SEED)),
    .packed_text       (packed_text),
    .text_base         (text_base),
    .length            (length),
    .busy              (seed_busy),
    .text_read_enable  (seed_text_read_enable),
    .text_read_address (seed_text_read_address),
    .text_q            (text_word_q),
    .sa_read_enable    (seed_sa_read_enable),
    .sa_read_address   (seed_sa_read_address),
    .sa_q              (sa_q),
    .write_valid       (write_valid),
    .step_valid        (seed_step_valid),
    .step_bucket       (seed_step_bucket),
    .step_value        (seed_step_value)
  );

  // A level whose names are unique has no placement: its final L scan takes
  // as seeds the LMS entries of the first round, which the first S scan left
  // in sorted order in the S parts of their buckets, as the placement would
  // have found them. The final scans of a level after a map take the seeds
  // the placement wrote.
  assign induce_seed = (phase == PHASE_FINAL_L) && !mapped;

  always_comb begin
    case (phase)
      PHASE_FIRST_S, PHASE_FINAL_S: induce_mode = SCAN_S;
      PHASE_PLACE:                  induce_mode = SCAN_PLACE;
      PHASE_MAP:                    induce_mode = SCAN_MAP;
      default:                      induce_mode = SCAN_L;
    endcase
    case (phase)
      PHASE_MAP:   induce_count = child_length;
      PHASE_PLACE: induce_count = mapped ? child_length : length;
      default:     induce_count = length;
    endcase
  end

  saca_engine_induce u_induce (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (phase_start && scan_phase),
    .mode              (induce_mode),
    .count             (induce_count),
    .packed_text       (packed_text && (phase != PHASE_MAP)),
    .text_base         ((phase == PHASE_MAP) ? child_base : text_base),
    .round             (round),
    .filter_enable     (!mapped),
    .filter_round      (round - 1'b1),
    .seed_enable       (induce_seed),
    .busy              (induce_busy),
    .sa_enable         (induce_sa_enable),
    .sa_write          (induce_sa_write),
    .sa_address        (induce_sa_address),
    .sa_write_data     (induce_sa_write_data),
    .sa_q              (sa_q),
    .text_read_enable  (induce_text_read_enable),
    .text_read_address (induce_text_read_address),
    .text_q            (text_word_q),
    .write_valid       (write_valid),
    .write_slot        (write_slot),
    .write_data        (write_data),
    .flush             (flush),
    .flush_slot        (flush_slot),
    .refetch_slot      (refetch_slot),
    .flush_chain       (flush_chain),
    .flush_value       (flush_value),
    .flush_left_stype  (flush_left_stype),
    .bucket_idle       (bucket_idle),
    .fetch_reach       (fetch_reach),
    .step_valid        (induce_step_valid),
    .step_op           (induce_step_op),
    .step_plain        (induce_step_plain),
    .step_bucket       (induce_step_bucket),
    .step_value        (induce_step_value),
    .step_lms          (induce_step_lms),
    .step_left_stype   (induce_step_left_stype),
    .step_distance     (induce_step_distance),
    .step_slot         (induce_step_slot),
    .step_word         (induce_step_word)
  );

  // bucket steps: counts while receiving, seeds, or induced entries
  always_comb begin
    step_valid = induce_step_valid && scan_phase;
    step_op = induce_step_op;
    step_write = 1'b1;
    step_plain = induce_step_plain;
    step_bucket = induce_step_bucket;
    step_value = induce_step_value;
    step_lms = induce_step_lms;
    step_left_stype = induce_step_left_stype;
    step_distance = induce_step_distance;
    step_slot = induce_step_slot;
    if (phase == PHASE_RECEIVE) begin
      step_valid = receive_step_valid;
      step_op = BUCKET_INC;
      step_write = 1'b0;
      step_plain = 1'b0;
      step_bucket = receive_step_bucket;
    end
    else if (phase == PHASE_SEED) begin
      step_valid = seed_step_valid;
      step_op = BUCKET_DEC;
      step_write = 1'b1;
      step_plain = 1'b0;
      step_bucket = seed_step_bucket;
      step_value = seed_step_value;
      step_lms = 1'b1;
      step_left_stype = 1'b0;
      step_distance = DISTANCE_NONE;
    end
  end

  saca_engine_bucket u_bucket (
    .clk              (clk),
    .rst              (rst),
    .round            (round),
    .hazard_enable    ((phase == PHASE_FIRST_L) || (phase == PHASE_FIRST_S) || (phase == PHASE_PLACE)
                       || (phase == PHASE_FINAL_L) || (phase == PHASE_FINAL_S)),
    .chain_enable     (packed_text && ((phase == PHASE_FIRST_L) || (phase == PHASE_FIRST_S)
                                       || (phase == PHASE_FINAL_L) || (phase == PHASE_FINAL_S))),
    .pointer_upper    (pointer_upper),
    .scan_backward    (induce_mode != SCAN_L),
    .fetch_reach      (fetch_reach),
    .step_valid       (step_valid),
    .step_op          (step_op),
    .step_write       (step_write),
    .step_plain       (step_plain),
    .step_bucket      (step_bucket),
    .step_value       (step_value),
    .step_lms         (step_lms),
    .step_left_stype  (step_left_stype),
    .step_distance    (step_distance),
    .step_slot        (step_slot),
    .step_word        (induce_step_word),
    .rf_read_enable   (bucket_rf_read_enable),
    .rf_read_address  (bucket_rf_read_address),
    .rf_q             (rf_q),
    .rf_write_enable  (bucket_rf_write_enable),
    .rf_write_address (bucket_rf_write_address),
    .rf_write_mask    (bucket_rf_write_mask),
    .rf_write_data    (bucket_rf_write_data),
    .flush            (flush),
    .flush_slot       (flush_slot),
    .refetch_slot     (refetch_slot),
    .flush_chain      (flush_chain),
    .flush_value      (flush_value),
    .flush_left_stype (flush_left_stype),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_data       (write_data),
    .idle             (bucket_idle)
  );

  saca_engine_name u_name (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (phase_start && (phase == PHASE_NAME)),
    .packed_text       (packed_text),
    .text_base         (text_base),
    .length            (length),
    .round             (round),
    .busy              (name_busy),
    .lms_count         (name_lms_count),
    .name_count        (name_count),
    .sa_read_enable    (name_sa_read_enable),
    .sa_read_address   (name_sa_read_address),
    .sa_q              (sa_q),
    .text_read_enable  (name_text_read_enable),
    .text_read_address (name_text_read_address),
    .text_q            (text_word_q),
    .rf_write_enable   (name_rf_write_enable),
    .rf_write_address  (name_rf_write_address),
    .rf_write_mask     (name_rf_write_mask),
    .rf_write_data     (name_rf_write_data)
  );

  saca_engine_build u_build (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (phase_start && (phase == PHASE_BUILD)),
    .packed_text       (packed_text),
    .text_in_counts    (text_in_counts),
    .text_base         (text_base),
    .child_base        (child_base),
    .length            (length),
    .lms_count          (lms_count),
    .child_table_base   (child_table_base),
    .child_table_stored (child_table_stored),
    .child_text_in_counts (child_text_in_counts),
    .child_text_word_base (child_text_word_base),
    .busy               (build_busy),
    .counts_enable      (build_counts_enable),
    .counts_write       (build_counts_write),
    .counts_address     (build_counts_address),
    .counts_write_data  (build_counts_write_data),
    .text_read_enable  (build_text_read_enable),
    .text_read_address (build_text_read_address),
    .text_q            (text_word_q),
    .sa_enable         (build_sa_enable),
    .sa_write          (build_sa_write),
    .sa_address        (build_sa_address),
    .sa_write_data     (build_sa_write_data),
    .sa_q              (sa_q),
    .rf_read_enable    (build_rf_read_enable),
    .rf_read_address   (build_rf_read_address),
    .rf_q              (rf_q)
  );

  saca_engine_output u_output (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (phase_start && (phase == PHASE_OUTPUT)),
    .length          (length),
    .busy            (output_busy),
    .sa_read_enable  (output_sa_read_enable),
    .sa_read_address (output_sa_read_address),
    .sa_q            (sa_q),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_index       (out_index),
    .out_last        (out_last)
  );

  // suffix-array banks
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sa_enable[b] = 1'b0;
      sa_write[b] = 1'b0;
      sa_address[b] = '0;
      sa_write_data[b] = expand_word(write_data);
      if (phase == PHASE_RECEIVE) begin
        sa_enable[b] = receive_sa_write[b];
        sa_write[b] = receive_sa_write[b];
        sa_address[b] = receive_sa_address;
        sa_write_data[b] = receive_sa_write_data;
      end
      else if (phase == PHASE_PACK) begin
        sa_enable[b] = pack_sa_read_enable[b];
        sa_address[b] = pack_sa_read_address;
      end
      else if (scan_phase) begin
        sa_enable[b] = induce_sa_enable[b];
        sa_write[b] = induce_sa_write[b];
        sa_address[b] = induce_sa_address[b];
        sa_write_data[b] = induce_sa_write_data[b];
      end
      else if ((phase == PHASE_SEED) && write_valid && (write_slot[0] == 1'(b))) begin
        sa_enable[b] = 1'b1;
        sa_write[b] = 1'b1;
        sa_address[b] = write_slot[8:1];
      end
      else if (phase == PHASE_SEED) begin
        sa_enable[b] = seed_sa_read_enable[b];
        sa_address[b] = seed_sa_read_address;
      end
      else if (phase == PHASE_NAME) begin
        sa_enable[b] = name_sa_read_enable[b];
        sa_address[b] = name_sa_read_address;
      end
      else if (phase == PHASE_BUILD) begin
        sa_enable[b] = build_sa_enable[b];
        sa_write[b] = build_sa_write[b];
        sa_address[b] = build_sa_address[b];
        sa_write_data[b] = build_sa_write_data;
      end
      else if (table_phase) begin
        sa_enable[b] = table_sa_read_enable[b];
        sa_address[b] = table_sa_read_address;
      end
      else if (phase == PHASE_OUTPUT) begin
        sa_enable[b] = output_sa_read_enable[b];
        sa_address[b] = output_sa_read_address;
      end
    end
  end

  // Text of the current level: level 0's in the text memory, a deeper level's
  // in the counts memory when it fits there, four positions a word either way.
  assign packed_text = level_zero || text_in_counts;

  always_comb begin
    case (phase)
      PHASE_SEED: begin
        unit_text_read = seed_text_read_enable;
        unit_text_address = seed_text_read_address;
      end
      PHASE_NAME: begin
        unit_text_read = name_text_read_enable;
        unit_text_address = name_text_read_address;
      end
      PHASE_BUILD: begin
        unit_text_read = build_text_read_enable;
        unit_text_address = build_text_read_address;
      end
      default: begin
        unit_text_read = induce_text_read_enable && scan_phase;
        unit_text_address = induce_text_read_address;
      end
    endcase
  end

  always_comb begin
    text_enable = 1'b0;
    text_write = 1'b0;
    text_address = unit_text_address;
    text_write_data = pack_text_write_data;
    if (phase == PHASE_PACK) begin
      text_enable = pack_text_write_enable;
      text_write = pack_text_write_enable;
      text_address = pack_text_write_address;
    end
    else if (!text_in_counts)
      text_enable = unit_text_read;
  end

  assign text_word_q = text_in_counts ? counts_q : text_q;

  // counts: bucket starts, and the text of a deeper level
  always_comb begin
    counts_enable = table_counts_enable;
    counts_write = table_counts_write;
    counts_address = table_counts_address;
    counts_write_data = table_counts_write_data;
    if (phase == PHASE_BUILD && build_counts_enable) begin
      counts_enable = 1'b1;
      counts_write = build_counts_write;
      counts_address = build_counts_address;
      counts_write_data = build_counts_write_data;
    end
    else if (text_in_counts && unit_text_read) begin
      counts_enable = 1'b1;
      counts_write = 1'b0;
      counts_address = text_word_base + unit_text_address;
    end
  end

  // bucket pointers
  always_comb begin
    rf_read_enable = bucket_rf_read_enable;
    rf_read_address = bucket_rf_read_address;
    rf_write_enable = bucket_rf_write_enable;
    rf_write_address = bucket_rf_write_address;
    rf_write_mask = bucket_rf_write_mask;
    rf_write_data = bucket_rf_write_data;
    if (phase == PHASE_PACK) begin
      rf_read_enable = table_rf_read_enable;
      rf_read_address = table_rf_read_address;
    end
    else if (phase == PHASE_BUILD) begin
      rf_read_enable = build_rf_read_enable;
      rf_read_address = build_rf_read_address;
    end
    if (phase == PHASE_NAME) begin
      rf_write_enable = name_rf_write_enable;
      rf_write_address = name_rf_write_address;
      rf_write_mask = name_rf_write_mask;
      rf_write_data = name_rf_write_data;
    end
    else if (table_phase || (phase == PHASE_CLEAR) || (phase == PHASE_OUTPUT)
             || (table_behind && !bucket_rf_write_enable)) begin
      rf_write_enable = table_rf_write_enable;
      rf_write_address = table_rf_write_address;
      rf_write_mask = '1;
      rf_write_data = table_rf_write_data;
    end
  end

  // memories
  saca_sram_128x64 u_text (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (text_enable),
    .write      (text_write),
    .address    (text_address),
    .write_data (text_write_data),
    .read_data  (text_rdata)
  );

  saca_sram_128x64 u_counts (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (counts_enable),
    .write      (counts_write),
    .address    (counts_address),
    .write_data (counts_write_data),
    .read_data  (counts_rdata)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    saca_sram_256x32 u_array (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (sa_enable[b]),
      .write      (sa_write[b]),
      .address    (sa_address[b]),
      .write_data (sa_write_data[b]),
      .read_data  (sa_rdata[b])
    );
  end

  saca_regfile_128x64 u_pointers (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (rf_read_enable),
    .read_address  (rf_read_address),
    .read_data     (rf_rdata),
    .write_enable  (rf_write_enable),
    .write_address (rf_write_address),
    .write_mask    (rf_write_mask),
    .write_data    (rf_write_data)
  );

  always_ff @(posedge clk) begin
    text_q <= text_rdata;
    counts_q <= counts_rdata;
    sa_q <= sa_rdata;
    rf_q <= rf_rdata;
  end

  // checks start at the first reset, since every register holds a random value until then
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert ((phase != PHASE_CLEAR) || !write_valid)
        else $error("write queued in the clear phase");
  end

endmodule
