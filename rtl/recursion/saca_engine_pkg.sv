package saca_engine_pkg;

  // positions, pointers and scan slots
  localparam int POS_BITS = 9;
  localparam int POINTER_BITS = 10;
  localparam int SLOT_BITS = 11;
  localparam int ROUND_BITS = 5;
  localparam int LEVEL_BITS = 4;

  // suffix-array word: an entry of the current round, or a plain value
  localparam int ENTRY_KIND_BIT = 31;
  localparam int ENTRY_ROUND_LSB = 26;
  localparam int ENTRY_LMS_BIT = 9;
  localparam int ENTRY_LEFT_BIT = 10;
  localparam int ENTRY_DISTANCE_LSB = 11;

  // text entry of a deeper level, one a suffix-array word
  localparam int TEXT_STYPE_BIT = 9;
  localparam int TEXT_LMS_BIT = 10;
  localparam int TEXT_START_LSB = 11;
  localparam int TEXT_POS_LSB = 20;
  localparam int TEXT_LEFT_BIT = 29;

  // text slot, four a word of the text or counts memory
  localparam int SLOT_WIDTH = 16;
  localparam int SLOT_LEFT_BIT = 11;
  localparam int SLOT_DISTANCE_LSB = 12;

  // distance from an LMS position to the next one: 0 when none follows
  // (the substring ends at the sentinel), 1 when it is eight or more
  localparam int DISTANCE_BITS = 3;
  localparam logic [DISTANCE_BITS-1:0] DISTANCE_NONE = 3'd0;
  localparam logic [DISTANCE_BITS-1:0] DISTANCE_LONG = 3'd1;

  // bucket step operations
  typedef enum logic [1:0] {
    BUCKET_NONE = 2'd0,
    BUCKET_INC  = 2'd1,
    BUCKET_DEC  = 2'd2
  } bucket_op_t;

  // scan modes of the induce unit
  typedef enum logic [1:0] {
    SCAN_L     = 2'd0,
    SCAN_S     = 2'd1,
    SCAN_PLACE = 2'd2,
    SCAN_MAP   = 2'd3
  } scan_mode_t;

  // table unit commands
  typedef enum logic [1:0] {
    TABLE_PREFIX = 2'd0,
    TABLE_HEADS  = 2'd1,
    TABLE_TAILS  = 2'd2,
    TABLE_CLEAR  = 2'd3
  } table_cmd_t;

  // engine phases
  localparam int PHASE_BITS = 5;
  localparam logic [PHASE_BITS-1:0] PHASE_CLEAR         = 5'd0;
  localparam logic [PHASE_BITS-1:0] PHASE_FREE          = 5'd1;
  localparam logic [PHASE_BITS-1:0] PHASE_RECEIVE       = 5'd2;
  localparam logic [PHASE_BITS-1:0] PHASE_PACK          = 5'd3;
  localparam logic [PHASE_BITS-1:0] PHASE_FIRST_TAILS   = 5'd4;
  localparam logic [PHASE_BITS-1:0] PHASE_SEED          = 5'd5;
  localparam logic [PHASE_BITS-1:0] PHASE_FIRST_HEADS   = 5'd6;
  localparam logic [PHASE_BITS-1:0] PHASE_FIRST_L       = 5'd7;
  localparam logic [PHASE_BITS-1:0] PHASE_FIRST_TAILS_S = 5'd8;
  localparam logic [PHASE_BITS-1:0] PHASE_FIRST_S       = 5'd9;
  localparam logic [PHASE_BITS-1:0] PHASE_NAME          = 5'd10;
  localparam logic [PHASE_BITS-1:0] PHASE_BUILD         = 5'd11;
  localparam logic [PHASE_BITS-1:0] PHASE_MAP           = 5'd12;
  localparam logic [PHASE_BITS-1:0] PHASE_FINAL_TAILS   = 5'd13;
  localparam logic [PHASE_BITS-1:0] PHASE_PLACE         = 5'd14;
  localparam logic [PHASE_BITS-1:0] PHASE_FINAL_HEADS   = 5'd15;
  localparam logic [PHASE_BITS-1:0] PHASE_FINAL_L       = 5'd16;
  localparam logic [PHASE_BITS-1:0] PHASE_FINAL_TAILS_S = 5'd17;
  localparam logic [PHASE_BITS-1:0] PHASE_FINAL_S       = 5'd18;
  localparam logic [PHASE_BITS-1:0] PHASE_OUTPUT        = 5'd19;

  typedef struct packed {
    logic [8:0] name;
    logic       stype;
    logic       lms;
    logic       left_stype;
    logic [DISTANCE_BITS-1:0] distance;
    logic [8:0] start;
    logic [8:0] pos;
  } text_fields_t;

  // an entry of suffix j carries the type of j - 1, so that a scan can drop
  // it before the text read when it induces nothing
  function automatic logic [31:0] entry_word(input logic [ROUND_BITS-1:0] round,
                                              input logic lms,
                                              input logic left_stype,
                                              input logic [DISTANCE_BITS-1:0] distance,
                                              input logic [POS_BITS-1:0] value);
    logic [31:0] word;
    word = '0;
    word[ENTRY_KIND_BIT] = 1'b1;
    word[ENTRY_ROUND_LSB +: ROUND_BITS] = round;
    word[ENTRY_LMS_BIT] = lms;
    word[ENTRY_LEFT_BIT] = left_stype;
    word[ENTRY_DISTANCE_LSB +: DISTANCE_BITS] = distance;
    word[POS_BITS-1:0] = value;
    return word;
  endfunction

  // A suffix-array word written by a scan or the map has bits 25:14 clear,
  // so the write queues and forwarding registers hold the other 20 bits.
  localparam int COMPACT_BITS = 20;

  function automatic logic [COMPACT_BITS-1:0] compact_word(input logic [31:0] word);
    return {word[31:26], word[13:0]};
  endfunction

  function automatic logic [31:0] expand_word(input logic [COMPACT_BITS-1:0] compact);
    return {compact[19:14], 12'd0, compact[13:0]};
  endfunction

  function automatic logic entry_current(input logic [31:0] word,
                                         input logic [ROUND_BITS-1:0] round);
    return word[ENTRY_KIND_BIT] && (word[ENTRY_ROUND_LSB +: ROUND_BITS] == round);
  endfunction

  // one position of the level's text, from a word of four text slots or from a
  // text entry in the suffix-array space
  function automatic text_fields_t text_decode(input logic packed_text,
                                               input logic [63:0] text_word,
                                               input logic [31:0] array_word,
                                               input logic [1:0] slot);
    text_fields_t fields;
    logic [SLOT_WIDTH-1:0] text_slot;
    text_slot = text_word[SLOT_WIDTH*slot +: SLOT_WIDTH];
    fields = '0;
    if (packed_text) begin
      fields.name = text_slot[8:0];
      fields.stype = text_slot[TEXT_STYPE_BIT];
      fields.lms = text_slot[TEXT_LMS_BIT];
      fields.left_stype = text_slot[SLOT_LEFT_BIT];
      fields.distance = text_slot[SLOT_DISTANCE_LSB +: DISTANCE_BITS];
    end
    else begin
      fields.name = array_word[8:0];
      fields.stype = array_word[TEXT_STYPE_BIT];
      fields.lms = array_word[TEXT_LMS_BIT];
      fields.left_stype = array_word[TEXT_LEFT_BIT];
      fields.start = array_word[TEXT_START_LSB +: 9];
      fields.pos = array_word[TEXT_POS_LSB +: 9];
    end
    return fields;
  endfunction

endpackage
