// bound into saca_lane: follows each induce scan with the sequential algorithm and counts phase cycles
module saca_lane_step_check
  import saca_lane_pkg::*;
(
  input logic clk,
  input logic reset
);

  logic [10:0] pointer [256];

  for (genvar e = 0; e < 256; e++) begin : g_pointer
    assign pointer[e] = u_induce.u_bucket_file.g_entry[e].value;
  end

  function automatic logic [31:0] slot_entry(int slot);
    case (slot % 4)
      0: return g_bank[0].u_bank.u_macro.mem[slot / 4];
      1: return g_bank[1].u_bank.u_macro.mem[slot / 4];
      2: return g_bank[2].u_bank.u_macro.mem[slot / 4];
      default: return g_bank[3].u_bank.u_macro.mem[slot / 4];
    endcase
  endfunction

  string test_name;

  // sequential scan state
  int  model_sa [1024];
  int  model_symbol [1024];
  int  model_type [1024];
  int  model_pointer [256];
  int  model_length;
  int  model_next;
  bit  model_down;
  bit  model_final;
  bit  scanning = 1'b0;
  int  step_errors = 0;
  int  scans = 0;
  int  steps = 0;
  int  chains = 0;
  int  flushes = 0;
  int  deepest_queue = 0;
  int  scan_cycles = 0;

  function automatic int slot_value(int slot);
    logic [31:0] entry = slot_entry(slot);
    if (entry[SLOT_VALID] && entry[SLOT_FINAL] == model_final)
      return int'(entry[9:0]);
    return -1;
  endfunction

  function automatic void model_step(int slot);
    int s = (slot < 0) ? model_length : model_sa[slot];
    if (s > 0 && model_type[s - 1] == (model_down ? 1 : 0)) begin
      int j = s - 1;
      int c = model_symbol[j];
      if (model_down) begin
        model_pointer[c]--;
        model_sa[model_pointer[c]] = j;
      end
      else begin
        model_sa[model_pointer[c]] = j;
        model_pointer[c]++;
      end
    end
  endfunction

  function automatic void model_advance(int upto);
    while (model_down ? (model_next > upto) : (model_next < upto)) begin
      if (model_next >= 0 && model_next < model_length && model_sa[model_next] > 0
          && model_type[model_sa[model_next] - 1] == (model_down ? 1 : 0)) begin
        if (step_errors < 10)
          $error("induce scan skipped slot %0d, which holds %0d in the sequential scan",
                   model_next, model_sa[model_next]);
        step_errors++;
      end
      model_next += model_down ? -1 : 1;
    end
  endfunction

  // a reset abandons the scan in progress; the power-on reset finds the lane in any phase
  logic reset_seen = 1'b0;
  bit   loaded = 1'b0;
  bit   final_scan_reset = 1'b0;

  final
    if (test_name == "reset" && !final_scan_reset)
      $error("the reset run reset no block in its final S scan");

  always @(posedge clk) begin
    reset_seen <= reset;
    if (!reset && u_control.phase == PHASE_LOAD)
      loaded = 1'b1;
    if (reset && !reset_seen && loaded && u_control.phase != PHASE_IDLE)
      $display("step check: lane reset in phase %s of the %s pass", u_control.phase.name(),
               u_control.induce_final ? "final" : "first");
    // one reset of the reset run must catch a block in its final S scan, with the slots full of entries
    if (reset && !reset_seen && loaded && u_control.phase == PHASE_SCAN_S && u_control.induce_final)
      final_scan_reset = 1'b1;
    if (reset) begin
      scanning = 1'b0;
    end
    else if (u_induce.start && (u_induce.command == INDUCE_SCAN_L || u_induce.command == INDUCE_SCAN_S)) begin
      logic [63:0] word;
      model_length = int'(u_induce.length);
      model_down = u_induce.command == INDUCE_SCAN_S;
      model_final = u_induce.final_pass;
      for (int i = 0; i < model_length; i++) begin
        word = u_text.u_macro.mem[i / 4];
        model_symbol[i] = int'(word[8 * (i % 4 + 1) +: 8]);
        model_type[i] = int'(word[TEXT_TYPE_LSB + i % 4]);
        model_sa[i] = slot_value(i);
      end
      for (int c = 0; c < 256; c++)
        model_pointer[c] = int'(pointer[c]);
      model_next = model_down ? model_length - 1 : 0;
      scanning = 1'b1;
      scans++;
    end
    else if (scanning) begin
      scan_cycles++;
      // final seeds placed while the L scan runs
      if (u_induce.external_valid && u_induce.external_data[SLOT_VALID]
          && u_induce.external_data[SLOT_FINAL] == model_final)
        model_sa[u_induce.external_slot] = int'(u_induce.external_data[9:0]);
      if ((u_induce.r5_valid && u_induce.r5_scan && !u_induce.kill_r5)) begin
        int slot;
        int expected;
        slot = $signed(u_induce.r5_own);
        if (slot >= 0)
          model_advance(slot);
        expected = (slot < 0) ? model_length : model_sa[slot];
        if (expected != int'((u_induce.r5_position + 11'd1))) begin
          if (step_errors < 10)
            $error("induce step at slot %0d read %0d, the sequential scan reads %0d",
                     slot, (u_induce.r5_position + 11'd1), expected);
          step_errors++;
        end
        model_step(slot);
        if (slot >= 0)
          model_next = slot + (model_down ? -1 : 1);
        steps++;
      end
      if (u_induce.chain)
        chains++;
      else if (u_induce.flush)
        flushes++;
      for (int b = 0; b < 4; b++) begin
        int depth;
        case (b)
          0: depth = int'(u_induce.u_port.g_queue[0].u_queue.count);
          1: depth = int'(u_induce.u_port.g_queue[1].u_queue.count);
          2: depth = int'(u_induce.u_port.g_queue[2].u_queue.count);
          default: depth = int'(u_induce.u_port.g_queue[3].u_queue.count);
        endcase
        if (depth > deepest_queue)
          deepest_queue = depth;
      end
      if (!u_induce.busy) begin
        model_advance(model_down ? -1 : model_length);
        for (int i = 0; i < model_length; i++) begin
          if (slot_value(i) != model_sa[i]) begin
            if (step_errors < 10)
              $error("after the scan slot %0d holds %0d, the sequential scan gives %0d",
                       i, slot_value(i), model_sa[i]);
            step_errors++;
          end
        end
        scanning = 1'b0;
      end
    end
  end

  // step traces of the model for the traced blocks of the case files
  logic [63:0] trace [8192];
  bit          traced = 1'b0;
  int          trace_line;
  int          trace_scan;
  int          block_index = -1;
  int          trace_errors = 0;
  lane_phase_t previous_phase = PHASE_IDLE;

  function automatic string traced_case(int index);
    case (index)
      0: return "hazard-caaabba";
      1: return "hazard-mmiissiissii";
      2: return "hazard-acgtacgtacga";
      8: return "periodic";
      13: return "genomic";
      default: return "";
    endcase
  endfunction

  // trace lines that the pipeline passes over must induce nothing
  function automatic void trace_skip(int upto_slot, bit to_end);
    while (trace[trace_line][63:60] == 4'(trace_scan)
           && (to_end || trace[trace_line][59:48] != 12'(upto_slot))) begin
      if (trace[trace_line][35:24] != 12'hFFF) begin
        if (trace_errors < 10)
          $error("trace: scan %0d passed over slot %0d, whose step induces a suffix", trace_scan,
                 trace[trace_line][59:48]);
        trace_errors++;
      end
      trace_line++;
    end
  endfunction

  always @(posedge clk) begin
    previous_phase <= u_control.phase;
    if (test_name == "cases" && u_control.phase == PHASE_LOAD && previous_phase == PHASE_IDLE) begin
      block_index++;
      traced = traced_case(block_index) != "";
      if (traced) begin
        for (int k = 0; k < 8192; k++)
          trace[k] = '1;
        $readmemh({"tests/cases/", traced_case(block_index), ".trace.hex"}, trace);
        trace_line = 0;
      end
    end
    if (traced && u_induce.start && (u_induce.command == INDUCE_SCAN_L || u_induce.command == INDUCE_SCAN_S)) begin
      trace_scan = (u_induce.command == INDUCE_SCAN_L ? 1 : 2) + (u_induce.final_pass ? 2 : 0);
      while (trace[trace_line][63:60] != 4'(trace_scan) && trace[trace_line] != '1)
        trace_line++;
    end
    else if (traced && scanning && u_induce.r5_valid && u_induce.r5_scan && !u_induce.kill_r5) begin
      int slot;
      logic [11:0] value;
      slot = $signed(u_induce.r5_own);
      trace_skip(slot, 1'b0);
      value = {1'b1, 11'(u_induce.r5_position + 11'd1)};
      if (trace[trace_line][63:60] != 4'(trace_scan) || trace[trace_line][47:36] != value) begin
        if (trace_errors < 10)
          $error("trace: scan %0d step at slot %0d read %0d, the model's trace has %03x", trace_scan, slot,
                 u_induce.r5_position + 11'd1, trace[trace_line][47:36]);
        trace_errors++;
      end
      else begin
        trace_line++;
      end
    end
    if (traced && scanning && !u_induce.busy && !u_induce.start)
      trace_skip(0, 1'b1);
  end

  // cycles of each phase of a block, by pass
  int  phase_cycles [string];
  bit  final_half;

  function automatic string phase_label(lane_phase_t phase, bit second);
    string pass = second ? "final" : "first";
    case (phase)
      PHASE_LOAD: return "load";
      PHASE_COUNTS: return "tails_from_counts";
      PHASE_WAIT: return "wait_for_drain";
      PHASE_TYPING, PHASE_TYPING_END: return "typing";
      PHASE_HEADS: return {"heads_", pass};
      PHASE_SCAN_L: return {"scan_l_", pass};
      PHASE_TAILS: return {"tails_", pass};
      PHASE_SCAN_S: return {"scan_s_", pass};
      PHASE_NAMING: return "naming";
      PHASE_MOVE: return "lms_order_unique";
      PHASE_SENDING: return "sending";
      PHASE_REGIONS: return "regions";
      PHASE_SEEDING: return "scan_l_final_with_ranks";
      default: return "other";
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
  end

  always @(posedge clk) begin
    lane_phase_t phase;
    phase = u_control.phase;
    if (reset)
      phase_cycles.delete();
    if (phase == PHASE_LOAD)
      final_half = 1'b0;
    if (phase == PHASE_TAILS && u_control.induce_final && !u_control.seeded)
      final_half = 1'b0;
    else if (phase == PHASE_MOVE || phase == PHASE_SENDING || phase == PHASE_REGIONS || phase == PHASE_SEEDING)
      final_half = 1'b1;
    if (phase != PHASE_IDLE && phase != PHASE_HANDOFF) begin
      string label;
      label = phase_label(phase, final_half);
      if (phase == PHASE_TAILS && u_control.induce_final && !u_control.seeded)
        label = "tails_after_naming";
      if (phase_cycles.exists(label))
        phase_cycles[label]++;
      else
        phase_cycles[label] = 1;
    end
    if (phase == PHASE_HANDOFF && u_drain.start) begin
      int own;
      own = 0;
      if (test_name == "genomic" || test_name == "runheavy" || test_name == "homopolymer" || test_name == "workload") begin
        foreach (phase_cycles[label]) begin
          $display("FIGURE lane_cycles_%s %0d", label, phase_cycles[label]);
          if (label != "wait_for_drain")
            own += phase_cycles[label];
        end
        $display("FIGURE lane_cycles_own %0d", own);
        $display("induce: %0d scans, %0d steps, %0d chained, %0d flushed, deepest write queue %0d",
                 scans, steps, chains, flushes, deepest_queue);
      end
      phase_cycles.delete();
    end
  end

  // the summary goes out before the bench's verdict, a failure after it
  always @(posedge clk) begin
    if (u_drain.start && traced)
      $display("step check: block %0d follows the trace of %s, %0d differences", block_index,
               traced_case(block_index), trace_errors);
    if (u_drain.start && scans != 0 && test_name != "exhaustive")
      $display("step check: %0d scans, %0d steps, %0d chained, %0d flushed, deepest write queue %0d, %0d errors",
               scans, steps, chains, flushes, deepest_queue, step_errors);
  end

  // the conflict run must fill a write queue to its limit
  final begin
    if (test_name == "random" && deepest_queue < 3) begin
      $display("step check: no write queue reached three entries in the bank-conflict run");
      $display("BENCH FAIL");
    end
    if (test_name == "cases" && block_index < 13) begin
      $display("step check: only %0d of the case blocks were traced", block_index + 1);
      $display("BENCH FAIL");
    end
    if (trace_errors != 0) begin
      $display("step check: %0d trace differences", trace_errors);
      $display("BENCH FAIL");
    end
    if (step_errors != 0) begin
      $display("step check: %0d errors", step_errors);
      $display("BENCH FAIL");
    end
  end

endmodule

bind saca_lane saca_lane_step_check u_step_check (.clk(clk), .reset(reset));
