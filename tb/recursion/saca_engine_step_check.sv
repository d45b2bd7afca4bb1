// bound into saca_engine: follows each induce scan with the sequential algorithm
module saca_engine_step_check
  import saca_engine_pkg::*;
(
  input logic                  clk,
  input logic                  phase_start,
  input logic                  scan_phase,
  input scan_mode_t            induce_mode,
  input logic [POINTER_BITS-1:0] induce_count,
  input logic [ROUND_BITS-1:0] round,
  input logic                  mapped,
  input logic                  induce_seed,
  input logic [POS_BITS-1:0]   child_base
);

  // Shadow of the suffix-array space. It takes each write when the bucket
  // stage resolves it, in step order, so at every step it holds what the
  // sequential algorithm reads.
  logic [31:0] shadow [512];

  bit          scanning = 1'b0;
  scan_mode_t  model_mode;
  int          model_count;
  int          model_next;
  bit          model_down;
  bit          model_seed;
  int          step_errors = 0;
  int          scans = 0;
  int          steps = 0;

  function automatic logic [31:0] memory_word(int word);
    return word[0] ? g_bank[1].u_array.u_macro.mem[word / 2] : g_bank[0].u_array.u_macro.mem[word / 2];
  endfunction

  // whether the sequential algorithm makes a step at this slot
  function automatic bit makes_step(int slot);
    logic [31:0] word;
    if (slot < 0)
      return 1'b1;
    word = shadow[slot];
    case (model_mode)
      SCAN_L:
        return (entry_current(word, round)
                || (model_seed && entry_current(word, round - 1'b1) && word[ENTRY_LMS_BIT]))
               && (word[POS_BITS-1:0] != '0) && !word[ENTRY_LEFT_BIT];
      SCAN_S:
        return entry_current(word, round) && (word[POS_BITS-1:0] != '0) && word[ENTRY_LEFT_BIT];
      SCAN_PLACE:
        return mapped || (entry_current(word, round - 1'b1) && word[ENTRY_LMS_BIT]);
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic int expected_value(int slot);
    logic [31:0] word;
    if (slot < 0)
      return model_count - 1;
    word = shadow[slot];
    case (model_mode)
      SCAN_L, SCAN_S:
        return int'(word[POS_BITS-1:0]) - 1;
      SCAN_PLACE:
        return int'(word[POS_BITS-1:0]);
      default:
        return int'(shadow[child_base | word[POS_BITS-1:0]][TEXT_POS_LSB +: 9]);
    endcase
  endfunction

  task automatic error(input string message);
    step_errors++;
    $error("engine step check, %m: %s", message);
  endtask

  // slots passed over without a step
  task automatic pass_to(int slot);
    while (model_down ? (model_next > slot) : (model_next < slot)) begin
      if (makes_step(model_next))
        error($sformatf("mode %0d: slot %0d makes a step that never reached the bucket stage",
                        model_mode, model_next));
      model_next = model_down ? model_next - 1 : model_next + 1;
    end
  endtask

  always @(posedge clk) begin
    if (phase_start && scan_phase) begin
      for (int w = 0; w < 512; w++)
        shadow[w] = memory_word(w);
      scanning = 1'b1;
      scans++;
      model_mode = induce_mode;
      model_seed = induce_seed;
      model_count = int'(induce_count);
      model_down = (induce_mode == SCAN_S) || (induce_mode == SCAN_PLACE);
      case (induce_mode)
        SCAN_L: model_next = -1;
        SCAN_MAP: model_next = 0;
        default: model_next = model_count - 1;
      endcase
    end
    else if (scanning && !scan_phase) begin
      pass_to(model_down ? -1 : model_count);
      scanning = 1'b0;
    end
    else if (scanning && u_bucket.update_valid) begin
      int slot;
      slot = int'(u_bucket.update.slot);
      steps++;
      pass_to(slot);
      if (slot != model_next)
        error($sformatf("mode %0d: step at slot %0d, expected slot %0d", model_mode, slot, model_next));
      else if (!makes_step(slot))
        error($sformatf("mode %0d: step at slot %0d, which holds no step", model_mode, slot));
      else if ((model_mode != SCAN_MAP) && (int'(u_bucket.update.value) != expected_value(slot)))
        error($sformatf("mode %0d: slot %0d gave %0d, the sequential algorithm %0d", model_mode, slot,
                        u_bucket.update.value, expected_value(slot)));
      else if ((model_mode == SCAN_MAP) && (int'(u_bucket.update.value) != expected_value(slot)))
        error($sformatf("map: slot %0d gave position %0d, expected %0d", slot, u_bucket.update.value,
                        expected_value(slot)));
      if (u_bucket.update.write)
        shadow[u_bucket.target[POS_BITS-1:0]] = u_bucket.update.plain
          ? {{(32-POS_BITS){1'b0}}, u_bucket.update.value}
          : entry_word(round, u_bucket.update.lms, u_bucket.update.left_stype, u_bucket.update.distance,
                       u_bucket.update.value);
      model_next = model_down ? slot - 1 : slot + 1;
    end
  end

  final
    $display("engine step check, %m: %0d scans, %0d steps, %0d errors", scans, steps, step_errors);

endmodule

bind saca_engine saca_engine_step_check u_step_check (
  .clk          (clk),
  .phase_start  (phase_start),
  .scan_phase   (scan_phase),
  .induce_mode  (induce_mode),
  .induce_count (induce_count),
  .round        (round),
  .mapped       (mapped),
  .induce_seed  (induce_seed),
  .child_base   (child_base)
);
