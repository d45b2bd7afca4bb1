package saca_lane_pkg;

  // text word: symbols T[4w-1] to T[4w+3], the types of 4w to 4w+3 (1 = S) and two fields
  localparam int TEXT_TYPE_LSB = 40;
  localparam int TEXT_FIELD0_LSB = 44;
  localparam int TEXT_FIELD1_LSB = 54;

  // suffix-array entry
  localparam int SLOT_VALID = 10;
  localparam int SLOT_FINAL = 11;
  localparam int SLOT_LMS = 12;
  localparam int SLOT_BWT_LSB = 13;
  localparam int SLOT_NAME_LSB = 13;
  localparam int SLOT_RANK_LSB = 22;
  localparam int SLOT_LEFT_S = 31;

  // induce commands
  typedef enum logic [2:0] {
    INDUCE_IDLE,
    INDUCE_SCAN_L,
    INDUCE_SCAN_S,
    INDUCE_STREAM_UP,
    INDUCE_STREAM_DOWN
  } induce_command_t;

  // lane phases
  typedef enum logic [4:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_COUNTS,
    PHASE_WAIT,
    PHASE_TYPING,
    PHASE_TYPING_END,
    PHASE_HEADS,
    PHASE_SCAN_L,
    PHASE_TAILS,
    PHASE_SCAN_S,
    PHASE_NAMING,
    PHASE_MOVE,
    PHASE_SENDING,
    PHASE_REGIONS,
    PHASE_SEEDING,
    PHASE_HANDOFF
  } lane_phase_t;

  typedef struct packed {
    logic [7:0] symbol;
    logic [7:0] previous;
    logic       stype;
    logic       left_stype;
    logic       lms;
    logic [9:0] field;
  } position_info_t;

  function automatic logic [7:0] text_symbol(logic [63:0] word, logic [2:0] index);
    return word[8 * index +: 8];
  endfunction

  // the type of 4w-1 follows from T[4w-1], T[4w] and the type of 4w
  function automatic position_info_t text_position(logic [63:0] word, logic [1:0] lane, logic first);
    position_info_t info;
    logic [7:0] left_symbol;
    logic [7:0] own_symbol;
    logic       left_type;
    logic [3:0] types;
    types = word[TEXT_TYPE_LSB +: 4];
    left_symbol = word[7:0];
    own_symbol = word[15:8];
    info.symbol = text_symbol(word, {1'b0, lane} + 3'd1);
    info.previous = text_symbol(word, {1'b0, lane});
    info.stype = types[lane];
    if (lane == 2'd0)
      left_type = (left_symbol < own_symbol) | ((left_symbol == own_symbol) & types[0]);
    else
      left_type = types[lane - 2'd1];
    info.left_stype = left_type;
    info.lms = info.stype & ~left_type & ~first;
    info.field = lane[1] ? word[TEXT_FIELD1_LSB +: 10] : word[TEXT_FIELD0_LSB +: 10];
    return info;
  endfunction

endpackage
