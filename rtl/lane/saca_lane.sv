module saca_lane
  import saca_pkg::*;
  import saca_lane_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        load_valid,
  output logic                        load_ready,
  input  logic [63:0]                 load_data,
  input  logic [7:0]                  load_keep,
  input  logic                        load_last,

  output logic                        drain_valid,
  input  logic                        drain_ready,
  output logic [63:0]                 drain_data,
  output logic                        drain_last,

  output logic                        reduce_valid,
  input  logic                        reduce_ready,
  output logic [17:0]                 reduce_data,
  output logic                        reduce_last,

  input  logic                        order_valid,
  output logic                        order_ready,
  input  logic [8:0]                  order_data,
  input  logic                        order_last,

  output logic                        status_busy,
  output logic                        status_error,

  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // reset registered at the boundary
  logic reset;

  always_ff @(posedge clk)
    reset <= rst;

  // units
  lane_phase_t     phase;
  logic [10:0]     length;
  logic            holds_block;

  logic            load_enable;
  logic            load_started;
  logic            load_done;
  logic [10:0]     load_length;
  logic            load_truncated;
  logic [7:0]      lowest;
  logic [7:0]      highest;
  logic            count_valid;
  logic [7:0]      count_symbol;
  logic            loader_text_write;
  logic [7:0]      loader_text_address;
  logic [63:0]     loader_text_data;

  logic            bucket_clear;
  logic            prefix_start;
  logic [1:0]      prefix_operation;
  logic            prefix_done;
  logic            select_valid;
  logic [7:0]      select_symbol;
  logic [10:0]     even_pointer;
  logic [10:0]     odd_pointer;
  logic            reload_valid;
  logic [6:0]      reload_pair;
  logic [10:0]     reload_even;
  logic [10:0]     reload_odd;
  logic            prefix_counts_enable;
  logic            prefix_counts_write;
  logic [7:0]      prefix_counts_address;
  logic [31:0]     prefix_counts_data;

  logic            typing_start;
  logic            typing_done;
  logic [9:0]      lms_count;
  logic            typing_text_enable;
  logic            typing_text_write;
  logic [7:0]      typing_text_address;
  logic [63:0]     typing_text_data;
  logic            seed_valid;
  logic [7:0]      seed_symbol;
  logic [9:0]      seed_position;
  logic            typing_counts_enable;
  logic            typing_counts_write;
  logic [7:0]      typing_counts_address;
  logic [31:0]     typing_counts_data;

  logic            naming_start;
  logic            naming_done;
  logic [9:0]      name_count;
  logic            namer_ready;
  logic            namer_text_enable;
  logic [7:0]      namer_text_address;
  logic            name_write_valid;
  logic [9:0]      name_write_slot;
  logic [31:0]     name_write_data;

  logic            sending_start;
  logic            sending_done;
  logic            sender_ready;

  logic            regions_start;
  logic            regions_done;
  logic [8:0]      region_count;
  logic            regions_select_valid;
  logic [7:0]      regions_select_symbol;
  logic            regions_counts_enable;
  logic [7:0]      regions_counts_address;
  logic            regions_text_enable;
  logic            regions_text_write;
  logic [7:0]      regions_text_address;
  logic [63:0]     regions_text_data;

  logic            seeding_start;
  logic            seeding_done;
  logic            seeding_error;
  logic            seeder_counts_enable;
  logic [7:0]      seeder_counts_address;
  logic            seeder_text_claim;
  logic            seeder_text_grant;
  logic [7:0]      seeder_text_address;
  logic            seed_write_valid;
  logic            external_ready;
  logic [9:0]      seed_write_slot;
  logic [31:0]     seed_write_data;
  logic            seed_gate;
  logic signed [11:0] seed_limit;

  logic            induce_start;
  induce_command_t induce_command;
  logic            induce_final;
  logic            induce_busy;
  logic            stream_valid;
  logic [9:0]      stream_slot;
  logic [31:0]     stream_entry;
  logic            stream_ready;
  logic            induce_text_read;
  logic [7:0]      induce_text_address;
  logic [3:0]      induce_bank_enable;
  logic [3:0]      induce_bank_write;
  logic [3:0][7:0] induce_bank_address;
  logic [3:0][31:0] induce_bank_write_data;

  logic            clear_start;
  logic            drain_start;
  logic [10:0]     drain_length;
  logic            drain_truncated;
  logic            drain_owns_banks;
  logic            drain_busy;
  logic            drain_holding;
  logic [3:0]      drain_bank_enable;
  logic [3:0]      drain_bank_write;
  logic [3:0][7:0] drain_bank_address;

  // memories
  logic             text_enable;
  logic             text_write;
  logic [7:0]       text_address;
  logic [63:0]      text_write_data;
  logic [63:0]      text_read_data;
  logic             counts_enable;
  logic             counts_write;
  logic [7:0]       counts_address;
  logic [31:0]      counts_write_data;
  logic [31:0]      counts_read_data;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][31:0] bank_write_data;
  logic [3:0][31:0] bank_read_data;

  saca_lane_control u_control (
    .clk              (clk),
    .rst              (reset),
    .scan_en          (scan_en),
    .load_enable      (load_enable),
    .load_started     (load_started),
    .load_done        (load_done),
    .load_length      (load_length),
    .load_truncated   (load_truncated),
    .bucket_clear     (bucket_clear),
    .prefix_start     (prefix_start),
    .prefix_operation (prefix_operation),
    .prefix_done      (prefix_done),
    .typing_start     (typing_start),
    .typing_done      (typing_done),
    .lms_count        (lms_count),
    .naming_start     (naming_start),
    .naming_done      (naming_done),
    .name_count       (name_count),
    .sending_start    (sending_start),
    .sending_done     (sending_done),
    .regions_start    (regions_start),
    .regions_done     (regions_done),
    .seeding_start    (seeding_start),
    .seeding_done     (seeding_done),
    .induce_start     (induce_start),
    .induce_command   (induce_command),
    .induce_final     (induce_final),
    .induce_busy      (induce_busy),
    .clear_start      (clear_start),
    .drain_start      (drain_start),
    .drain_length     (drain_length),
    .drain_truncated  (drain_truncated),
    .drain_owns_banks (drain_owns_banks),
    .drain_busy       (drain_busy),
    .phase            (phase),
    .length           (length),
    .holds_block      (holds_block)
  );

  saca_lane_loader u_loader (
    .clk          (clk),
    .rst          (reset),
    .scan_en      (scan_en),
    .enable       (load_enable),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_data    (load_data),
    .load_keep    (load_keep),
    .load_last    (load_last),
    .started      (load_started),
    .done         (load_done),
    .length       (load_length),
    .truncated    (load_truncated),
    .lowest       (lowest),
    .highest      (highest),
    .count_valid  (count_valid),
    .count_symbol (count_symbol),
    .text_write   (loader_text_write),
    .text_address (loader_text_address),
    .text_data    (loader_text_data)
  );

  saca_lane_prefix u_prefix (
    .clk               (clk),
    .rst               (reset),
    .scan_en           (scan_en),
    .start             (prefix_start),
    .operation         (prefix_operation),
    .lowest            (lowest),
    .highest           (highest),
    .done              (prefix_done),
    .select_valid      (select_valid),
    .select_symbol     (select_symbol),
    .even_pointer      (even_pointer),
    .odd_pointer       (odd_pointer),
    .reload_valid      (reload_valid),
    .reload_pair       (reload_pair),
    .reload_even       (reload_even),
    .reload_odd        (reload_odd),
    .counts_enable     (prefix_counts_enable),
    .counts_write      (prefix_counts_write),
    .counts_address    (prefix_counts_address),
    .counts_write_data (prefix_counts_data),
    .counts_read_data  (counts_read_data)
  );

  saca_lane_typing u_typing (
    .clk               (clk),
    .rst               (reset),
    .scan_en           (scan_en),
    .start             (typing_start),
    .length            (length),
    .done              (typing_done),
    .lms_count         (lms_count),
    .text_enable       (typing_text_enable),
    .text_write        (typing_text_write),
    .text_address      (typing_text_address),
    .text_write_data   (typing_text_data),
    .text_read_data    (text_read_data),
    .seed_valid        (seed_valid),
    .seed_symbol       (seed_symbol),
    .seed_position     (seed_position),
    .counts_enable     (typing_counts_enable),
    .counts_write      (typing_counts_write),
    .counts_address    (typing_counts_address),
    .counts_write_data (typing_counts_data),
    .counts_read_data  (counts_read_data)
  );

  saca_lane_namer u_namer (
    .clk            (clk),
    .rst            (reset),
    .scan_en        (scan_en),
    .start          (naming_start),
    .length         (length),
    .lms_count      (lms_count),
    .done           (naming_done),
    .name_count     (name_count),
    .stream_valid   (stream_valid & (phase == PHASE_NAMING)),
    .stream_slot    (stream_slot),
    .stream_entry   (stream_entry),
    .stream_ready   (namer_ready),
    .text_enable    (namer_text_enable),
    .text_address   (namer_text_address),
    .text_read_data (text_read_data),
    .write_valid    (name_write_valid),
    .write_slot     (name_write_slot),
    .write_data     (name_write_data)
  );

  saca_lane_sender u_sender (
    .clk          (clk),
    .rst          (reset),
    .scan_en      (scan_en),
    .start        (sending_start),
    .lms_count    (lms_count),
    .done         (sending_done),
    .stream_valid (stream_valid & (phase == PHASE_SENDING)),
    .stream_entry (stream_entry),
    .stream_ready (sender_ready),
    .reduce_valid (reduce_valid),
    .reduce_ready (reduce_ready),
    .reduce_data  (reduce_data),
    .reduce_last  (reduce_last)
  );

  saca_lane_regions u_regions (
    .clk              (clk),
    .rst              (reset),
    .scan_en          (scan_en),
    .start            (regions_start),
    .lowest           (lowest),
    .highest          (highest),
    .done             (regions_done),
    .region_count     (region_count),
    .select_valid     (regions_select_valid),
    .select_symbol    (regions_select_symbol),
    .even_pointer     (even_pointer),
    .odd_pointer      (odd_pointer),
    .counts_enable    (regions_counts_enable),
    .counts_address   (regions_counts_address),
    .counts_read_data (counts_read_data),
    .text_enable      (regions_text_enable),
    .text_write       (regions_text_write),
    .text_address     (regions_text_address),
    .text_write_data  (regions_text_data),
    .text_read_data   (text_read_data)
  );

  saca_lane_seeder u_seeder (
    .clk              (clk),
    .rst              (reset),
    .scan_en          (scan_en),
    .start            (seeding_start),
    .lms_count        (lms_count),
    .region_count     (region_count),
    .done             (seeding_done),
    .error            (seeding_error),
    .order_valid      (order_valid),
    .order_ready      (order_ready),
    .order_data       (order_data),
    .order_last       (order_last),
    .counts_enable    (seeder_counts_enable),
    .counts_address   (seeder_counts_address),
    .counts_read_data (counts_read_data),
    .text_claim       (seeder_text_claim),
    .text_grant       (seeder_text_grant),
    .text_address     (seeder_text_address),
    .text_read_data   (text_read_data),
    .write_valid      (seed_write_valid),
    .write_ready      (external_ready),
    .write_slot       (seed_write_slot),
    .write_data       (seed_write_data),
    .seeding          (seed_gate),
    .seed_limit       (seed_limit)
  );

  // the induce unit also takes the counting steps, the pair selects and the typing seeds
  logic        direct_valid;
  logic        direct_step;
  logic [7:0]  direct_symbol;
  logic        direct_decrement;
  logic        direct_write;

  always_comb begin
    direct_valid = 1'b0;
    direct_step = 1'b0;
    direct_symbol = count_symbol;
    direct_decrement = 1'b0;
    direct_write = 1'b0;
    case (phase)
      PHASE_LOAD: begin
        direct_valid = count_valid;
        direct_step = 1'b1;
      end
      PHASE_COUNTS: begin
        direct_valid = select_valid;
        direct_symbol = select_symbol;
      end
      PHASE_REGIONS: begin
        direct_valid = regions_select_valid;
        direct_symbol = regions_select_symbol;
      end
      PHASE_TYPING, PHASE_TYPING_END: begin
        direct_valid = seed_valid;
        direct_step = 1'b1;
        direct_symbol = seed_symbol;
        direct_decrement = 1'b1;
        direct_write = 1'b1;
      end
      default: ;
    endcase
  end

  always_comb begin
    stream_ready = 1'b1;
    if (phase == PHASE_NAMING)
      stream_ready = namer_ready;
    else if (phase == PHASE_SENDING)
      stream_ready = sender_ready;
  end

  saca_lane_induce u_induce (
    .clk              (clk),
    .rst              (reset),
    .scan_en          (scan_en),
    .start            (induce_start),
    .command          (induce_command),
    .final_pass       (induce_final),
    .length           (length),
    .busy             (induce_busy),
    .stream_valid     (stream_valid),
    .stream_slot      (stream_slot),
    .stream_entry     (stream_entry),
    .stream_ready     (stream_ready),
    .stream_place     ((phase == PHASE_SENDING) | (phase == PHASE_MOVE)),
    .place_decrement  (1'b1),
    .place_write      (phase == PHASE_MOVE),
    .direct_valid     (direct_valid),
    .direct_step      (direct_step),
    .direct_symbol    (direct_symbol),
    .direct_decrement (direct_decrement),
    .direct_write     (direct_write),
    .direct_position  (seed_position),
    .external_valid   (name_write_valid | seed_write_valid),
    .external_slot    (seed_write_valid ? seed_write_slot : name_write_slot),
    .external_data    (seed_write_valid ? seed_write_data : name_write_data),
    .external_ready   (external_ready),
    .text_claim       (seeder_text_claim),
    .text_grant       (seeder_text_grant),
    .text_read        (induce_text_read),
    .text_address     (induce_text_address),
    .text_data        (text_read_data),
    .seed_gate        (seed_gate),
    .seed_limit       (seed_limit),
    .bucket_clear     (bucket_clear),
    .reload_valid     (reload_valid),
    .reload_pair      (reload_pair),
    .reload_even      (reload_even),
    .reload_odd       (reload_odd),
    .even_pointer     (even_pointer),
    .odd_pointer      (odd_pointer),
    .bank_enable      (induce_bank_enable),
    .bank_write       (induce_bank_write),
    .bank_address     (induce_bank_address),
    .bank_write_data  (induce_bank_write_data),
    .bank_read_data   (bank_read_data)
  );

  saca_lane_drain u_drain (
    .clk            (clk),
    .rst            (reset),
    .scan_en        (scan_en),
    .clear_start    (clear_start),
    .start          (drain_start),
    .length         (drain_length),
    .truncated      (drain_truncated),
    .owns_banks     (drain_owns_banks),
    .busy           (drain_busy),
    .holding        (drain_holding),
    .bank_enable    (drain_bank_enable),
    .bank_write     (drain_bank_write),
    .bank_address   (drain_bank_address),
    .bank_read_data (bank_read_data),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_data     (drain_data),
    .drain_last     (drain_last)
  );

  // text port by phase
  always_comb begin
    text_enable = induce_text_read;
    text_write = 1'b0;
    text_address = induce_text_address;
    text_write_data = typing_text_data;
    case (phase)
      PHASE_LOAD, PHASE_COUNTS: begin
        text_enable = loader_text_write;
        text_write = loader_text_write;
        text_address = loader_text_address;
        text_write_data = loader_text_data;
      end
      PHASE_TYPING: begin
        text_enable = typing_text_enable;
        text_write = typing_text_write;
        text_address = typing_text_address;
      end
      PHASE_NAMING: begin
        text_enable = namer_text_enable;
        text_address = namer_text_address;
      end
      PHASE_REGIONS: begin
        text_enable = regions_text_enable;
        text_write = regions_text_write;
        text_address = regions_text_address;
        text_write_data = regions_text_data;
      end
      default: begin
        if (seeder_text_grant) begin
          text_enable = 1'b1;
          text_address = seeder_text_address;
        end
      end
    endcase
  end

  // counts port by phase
  always_comb begin
    counts_enable = prefix_counts_enable;
    counts_write = prefix_counts_write;
    counts_address = prefix_counts_address;
    counts_write_data = prefix_counts_data;
    case (phase)
      PHASE_TYPING: begin
        counts_enable = typing_counts_enable;
        counts_write = typing_counts_write;
        counts_address = typing_counts_address;
        counts_write_data = typing_counts_data;
      end
      PHASE_REGIONS: begin
        counts_enable = regions_counts_enable;
        counts_write = 1'b0;
        counts_address = regions_counts_address;
      end
      PHASE_SEEDING: begin
        counts_enable = seeder_counts_enable;
        counts_write = 1'b0;
        counts_address = seeder_counts_address;
      end
      default: ;
    endcase
  end

  // suffix-array banks: the drain and the clears take them from the induce unit
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (drain_owns_banks) begin
        bank_enable[b] = drain_bank_enable[b];
        bank_write[b] = drain_bank_write[b];
        bank_address[b] = drain_bank_address[b];
        bank_write_data[b] = '0;
      end
      else begin
        bank_enable[b] = induce_bank_enable[b];
        bank_write[b] = induce_bank_write[b];
        bank_address[b] = induce_bank_address[b];
        bank_write_data[b] = induce_bank_write_data[b];
      end
    end
  end

  saca_sram_256x64 u_text (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (text_enable),
    .write      (text_write),
    .address    (text_address),
    .write_data (text_write_data),
    .read_data  (text_read_data)
  );

  saca_sram_256x32 u_counts (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (counts_enable),
    .write      (counts_write),
    .address    (counts_address),
    .write_data (counts_write_data),
    .read_data  (counts_read_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    saca_sram_256x32 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      status_busy <= 1'b0;
      status_error <= 1'b0;
    end
    else begin
      status_busy <= holds_block | drain_holding;
      if (seeding_error)
        status_error <= 1'b1;
    end
  end

  // checks start at the first reset, since every register holds a random value until then
  logic reset_seen;

  initial reset_seen = 1'b0;

  // The prefix unit's count registers follow the bucket file from the bucket-ends phase until the
  // heads start, typing included, so they are held to their values only in the later phases.
  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert (!(phase inside {PHASE_SCAN_L, PHASE_TAILS, PHASE_SCAN_S, PHASE_NAMING, PHASE_SENDING,
                              PHASE_REGIONS, PHASE_MOVE, PHASE_SEEDING})
              || ($stable(u_prefix.count_even) && $stable(u_prefix.count_odd)))
        else $error("bucket counts taken outside the bucket-ends and typing phases");
  end

endmodule
