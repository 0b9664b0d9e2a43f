// Testbench definitions

package lphy_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Lane modes of the behavioural transmitter
  typedef enum int {
    LANES_IDLE,
    LANES_DATA,
    LANES_PATTERN,
    LANES_LANEID
  } lane_mode_t;

  // Width as named by the receiving die
  typedef enum int {
    WIDTH_FULL,
    WIDTH_LOW,
    WIDTH_HIGH
  } width_t;

  // Beat records for the scoreboards
  typedef struct {
    logic [511:0] data;
    longint cycle;
    longint last_cycle;
    realtime stamp;
  } beat_t;

  // Sideband message, header and data
  typedef struct {
    logic [63:0] header;
    logic [63:0] data;
  } message_t;

  // Sideband header fields and codes
  localparam int SB_CREDIT_LSB = 32;
  localparam int SB_CREDIT_MSB = 37;
  localparam int SB_TRAIN_CREDIT_LSB = 48;
  localparam int SB_COMPLETION_CREDIT_LSB = 52;
  localparam int SB_DATA_PRESENT = 38;
  localparam int SB_DATA_LONG = 39;
  localparam int SB_TAG_LSB = 40;
  localparam int SB_REMOTE = 56;
  localparam logic [7:0] SB_SBINIT_REQ = 8'h01;
  localparam logic [7:0] SB_SBINIT_RSP = 8'h02;
  localparam logic [7:0] SB_CREDIT = 8'h03;
  localparam logic [7:0] SB_TRAIN_REQ = 8'h10;
  localparam logic [7:0] SB_TRAIN_RSP = 8'h11;
  localparam logic [7:0] SB_CFG_RD = 8'h40;
  localparam logic [7:0] SB_CFG_WR = 8'h41;
  localparam logic [7:0] SB_CFG_CPL = 8'h42;
  localparam logic [7:0] SB_ADAPTER = 8'h50;

  // Queue rings, filed by message code
  localparam int RING_TRAIN = 0;
  localparam int RING_COMPLETION = 1;
  localparam int RING_REQUEST = 2;
  localparam int RING_ENTRIES [3] = '{8, 8, 16};

  function automatic int ring_of(input logic [7:0] code);
    if (code == SB_TRAIN_REQ || code == SB_TRAIN_RSP) return RING_TRAIN;
    if (code == SB_CFG_CPL) return RING_COMPLETION;
    return RING_REQUEST;
  endfunction

  // Credits returned in a header, by ring
  function automatic int header_credits(input logic [63:0] header, input int ring);
    case (ring)
      RING_TRAIN: return int'(header[SB_TRAIN_CREDIT_LSB +: 4]);
      RING_COMPLETION: return int'(header[SB_COMPLETION_CREDIT_LSB +: 4]);
      default: return int'(header[SB_CREDIT_MSB:SB_CREDIT_LSB]);
    endcase
  endfunction

  function automatic logic [63:0] with_credits(input logic [63:0] header, input int credits [3]);
    logic [63:0] result;
    result = header;
    result[SB_CREDIT_MSB:SB_CREDIT_LSB] = 6'(credits[RING_REQUEST]);
    result[SB_TRAIN_CREDIT_LSB +: 4] = 4'(credits[RING_TRAIN]);
    result[SB_COMPLETION_CREDIT_LSB +: 4] = 4'(credits[RING_COMPLETION]);
    return result;
  endfunction

  // Training request sub-codes
  localparam logic [7:0] TR_PARAM = 8'h01;
  localparam logic [7:0] TR_LANEID_START = 8'h02;
  localparam logic [7:0] TR_LANEID_RESULT = 8'h03;
  localparam logic [7:0] TR_REPAIR_APPLY = 8'h04;
  localparam logic [7:0] TR_COMPARE_START = 8'h05;
  localparam logic [7:0] TR_COMPARE_RESULT = 8'h06;
  localparam logic [7:0] TR_TRAIN_APPLY = 8'h07;
  localparam logic [7:0] TR_LINKINIT = 8'h08;
  localparam logic [7:0] TR_PM_L1 = 8'h09;
  localparam logic [7:0] TR_PM_L2 = 8'h0A;
  localparam logic [7:0] TR_RETRAIN = 8'h0B;
  localparam logic [7:0] TR_ERROR = 8'h0C;

  // Training states as read in STATUS
  typedef enum int {
    LT_RESET = 0,
    LT_SBINIT = 1,
    LT_MBINIT_PARAM = 2,
    LT_MBINIT_LANEID = 3,
    LT_MBINIT_REPAIR = 4,
    LT_MBTRAIN = 5,
    LT_LINKINIT = 6,
    LT_ACTIVE = 7,
    LT_L1 = 8,
    LT_L2 = 9,
    LT_RETRAIN = 10,
    LT_TRAINERROR = 11
  } train_state_t;

  // RDI states
  localparam logic [3:0] RDI_NOP = 4'h0;
  localparam logic [3:0] RDI_ACTIVE = 4'h1;
  localparam logic [3:0] RDI_L1 = 4'h4;
  localparam logic [3:0] RDI_L2 = 4'h8;
  localparam logic [3:0] RDI_LINKERROR = 4'hA;
  localparam logic [3:0] RDI_RETRAIN = 4'hB;

  // Build a training message
  function automatic message_t train_message(input logic [7:0] code, input logic [7:0] sub,
                                             input logic [15:0] info, input logic [33:0] lanes, input bit with_data);
    message_t message;
    message.header = '0;
    message.data = '0;
    message.header[7:0] = code;
    message.header[15:8] = sub;
    message.header[31:16] = info;
    if (with_data) begin
      message.header[SB_DATA_PRESENT] = 1'b1;
      message.header[SB_DATA_LONG] = 1'b1;
      message.data[33:0] = lanes;
    end
    return message;
  endfunction

  // Lane map chosen from failed lanes, in the receiving die's numbering
  typedef struct {
    bit ok;
    width_t width;
    int fail_a;
    int fail_b;
  } lane_map_t;

  function automatic lane_map_t choose_map(input logic [33:0] failed, input bit force_x16);
    lane_map_t map;
    int first [3] = '{0, 0, 16};
    int last [3] = '{33, 17, 33};
    map.ok = 0;
    map.width = WIDTH_FULL;
    map.fail_a = -1;
    map.fail_b = -1;
    for (int region = force_x16 ? 1 : 0; region < 3; region++) begin
      int count;
      count = 0;
      for (int lane = first[region]; lane <= last[region]; lane++) if (failed[lane]) count++;
      if (count > 2) continue;
      map.ok = 1;
      map.width = width_t'(region);
      for (int lane = first[region]; lane <= last[region]; lane++) begin
        if (!failed[lane]) continue;
        if (map.fail_a < 0) map.fail_a = lane;
        else map.fail_b = lane;
      end
      return map;
    end
    return map;
  endfunction

  // Lane map as the info field of an APPLY message
  function automatic logic [15:0] map_info(input lane_map_t map);
    logic [15:0] info;
    info = '0;
    info[1:0] = 2'(map.width);
    if (map.fail_a >= 0) begin
      info[7:2] = 6'(map.fail_a);
      info[8] = 1'b1;
    end
    if (map.fail_b >= 0) begin
      info[14:9] = 6'(map.fail_b);
      info[15] = 1'b1;
    end
    return info;
  endfunction

  function automatic lane_map_t info_map(input logic [15:0] info);
    lane_map_t map;
    map.ok = 1;
    map.width = width_t'(info[1:0]);
    map.fail_a = info[8] ? int'(info[7:2]) : -1;
    map.fail_b = info[15] ? int'(info[14:9]) : -1;
    return map;
  endfunction

  // Checks and figures
  int error_count = 0;
  int error_limit = 100000;
  longint core_cycle = 0;

  int error_kinds [string];

  // Report a failed check, the first few of each kind
  function automatic void fail(input string message);
    string kind;
    error_count++;
    kind = message.substr(0, (message.len() < 20 ? message.len() : 20) - 1);
    if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3 && error_count <= error_limit) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // List the kinds of failed checks
  function automatic void error_summary();
    foreach (error_kinds[kind]) $display("errors: %0d of kind \"%s...\"", error_kinds[kind], kind);
  endfunction

  // Print a sign-off figure
  function automatic void figure(input string name, input real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction

  function automatic void figure_int(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // Scrambler seed of a logical lane
  function automatic logic [22:0] scrambler_seed(input int lane);
    case (lane % 8)
      0: return 23'h1DBFBC;
      1: return 23'h0607BB;
      2: return 23'h1EC760;
      3: return 23'h18C0DB;
      4: return 23'h010F12;
      5: return 23'h19CFC9;
      6: return 23'h0277CE;
      default: return 23'h1BB807;
    endcase
  endfunction

  // Scrambling bits of one lane word, bit i in unit interval i
  function automatic logic [15:0] scrambler_word(input logic [22:0] state);
    logic [22:0] next_state;
    logic [15:0] word;
    next_state = state;
    for (int ui = 0; ui < 16; ui++) begin
      word[ui] = next_state[22];
      next_state = {next_state[21:0], ^{next_state[22], next_state[20], next_state[15],
                                        next_state[7], next_state[4], next_state[1]}};
    end
    return word;
  endfunction

  // State after one lane word
  function automatic logic [22:0] scrambler_advance(input logic [22:0] state);
    logic [22:0] next_state;
    next_state = state;
    for (int ui = 0; ui < 16; ui++) begin
      next_state = {next_state[21:0], ^{next_state[22], next_state[20], next_state[15],
                                        next_state[7], next_state[4], next_state[1]}};
    end
    return next_state;
  endfunction

  // Logical lane that a transmit position takes, or -1 when idle
  function automatic int position_source(input int position, input width_t width, input bit reversed);
    case (width)
      WIDTH_FULL: return reversed ? 31 - position : position;
      WIDTH_LOW: begin
        if (!reversed && position < 16) return position;
        if (reversed && position >= 16) return 31 - position;
        return -1;
      end
      default: begin
        if (!reversed && position >= 16) return position - 16;
        if (reversed && position < 16) return 15 - position;
        return -1;
      end
    endcase
  endfunction

  // Logical lane that a receive position delivers, or -1 when unused
  function automatic int position_sink(input int position, input width_t width);
    case (width)
      WIDTH_FULL: return position;
      WIDTH_LOW: return position < 16 ? position : -1;
      default: return position >= 16 ? position - 16 : -1;
    endcase
  endfunction

  // Position that a physical lane carries under repair, or -1 when idle
  function automatic int repair_position(input int lane, input int fail_a, input int fail_b);
    int lower_below;
    int upper_above;
    int candidate;
    if (lane == fail_a || lane == fail_b) return -1;
    lower_below = 0;
    upper_above = 0;
    if (fail_a >= 0 && fail_a <= 16 && fail_a < lane) lower_below++;
    if (fail_b >= 0 && fail_b <= 16 && fail_b < lane) lower_below++;
    if (fail_a >= 17 && fail_a > lane) upper_above++;
    if (fail_b >= 17 && fail_b > lane) upper_above++;
    candidate = lane - lower_below;
    if (candidate <= 15) return candidate;
    candidate = lane - 2 + upper_above;
    if (candidate >= 16) return candidate;
    return -1;
  endfunction

  // Lane ID word of a physical lane
  function automatic logic [15:0] lane_id_word(input int lane);
    return {8'hA5, 8'(lane)};
  endfunction

  // Pseudo-random beat
  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int word = 0; word < 16; word++) begin
      beat[32*word +: 32] = $urandom;
    end
    return beat;
  endfunction

endpackage
