// Hornero-LPHY shared definitions

package lphy_pkg;

  // Lane counts
  localparam int LOGICAL_LANES = 32;
  localparam int PHYSICAL_LANES = 34;
  localparam int LANE_BITS = 16;
  localparam int RDI_BITS = 512;
  localparam int LANE_BUFFERS = 9;

  // RDI state encodings
  localparam logic [3:0] RDI_NOP = 4'h0;
  localparam logic [3:0] RDI_RESET = 4'h0;
  localparam logic [3:0] RDI_ACTIVE = 4'h1;
  localparam logic [3:0] RDI_L1 = 4'h4;
  localparam logic [3:0] RDI_L2 = 4'h8;
  localparam logic [3:0] RDI_LINKRESET = 4'h9;
  localparam logic [3:0] RDI_LINKERROR = 4'hA;
  localparam logic [3:0] RDI_RETRAIN = 4'hB;
  localparam logic [3:0] RDI_DISABLED = 4'hC;

  // Training states, as read in the STATUS register
  localparam logic [3:0] LT_RESET = 4'd0;
  localparam logic [3:0] LT_SBINIT = 4'd1;
  localparam logic [3:0] LT_MBINIT_PARAM = 4'd2;
  localparam logic [3:0] LT_MBINIT_LANEID = 4'd3;
  localparam logic [3:0] LT_MBINIT_REPAIR = 4'd4;
  localparam logic [3:0] LT_MBTRAIN = 4'd5;
  localparam logic [3:0] LT_LINKINIT = 4'd6;
  localparam logic [3:0] LT_ACTIVE = 4'd7;
  localparam logic [3:0] LT_L1 = 4'd8;
  localparam logic [3:0] LT_L2 = 4'd9;
  localparam logic [3:0] LT_RETRAIN = 4'd10;
  localparam logic [3:0] LT_TRAINERROR = 4'd11;

  // Transmit lane modes
  localparam logic [1:0] TXMODE_IDLE = 2'd0;
  localparam logic [1:0] TXMODE_DATA = 2'd1;
  localparam logic [1:0] TXMODE_PATTERN = 2'd2;
  localparam logic [1:0] TXMODE_LANEID = 2'd3;

  // Link width
  localparam logic [1:0] WIDTH_X32 = 2'd0;
  localparam logic [1:0] WIDTH_X16_LOW = 2'd1;
  localparam logic [1:0] WIDTH_X16_HIGH = 2'd2;

  // Mainband framing words
  localparam logic [15:0] VALID_WORD = 16'h0F0F;
  localparam logic [15:0] TRACK_WORD = 16'h5555;
  localparam logic [7:0] LANE_ID_MARK = 8'hA5;

  // Sideband header fields
  localparam int SB_CODE_LSB = 0;
  localparam int SB_SUB_LSB = 8;
  localparam int SB_INFO_LSB = 16;
  localparam int SB_CREDIT_LSB = 32;
  localparam int SB_DP_BIT = 38;
  localparam int SB_DL_BIT = 39;
  localparam int SB_TAG_LSB = 40;
  localparam int SB_REMOTE_BIT = 56;

  // Sideband message codes
  localparam logic [7:0] SB_SBINIT_REQ = 8'h01;
  localparam logic [7:0] SB_SBINIT_RSP = 8'h02;
  localparam logic [7:0] SB_CREDIT = 8'h03;
  localparam logic [7:0] SB_TRAIN_REQ = 8'h10;
  localparam logic [7:0] SB_TRAIN_RSP = 8'h11;
  localparam logic [7:0] SB_CFG_RD = 8'h40;
  localparam logic [7:0] SB_CFG_WR = 8'h41;
  localparam logic [7:0] SB_CFG_CPL = 8'h42;
  localparam logic [7:0] SB_ADAPTER = 8'h50;

  // Sideband queue rings, each with its own credits
  localparam int SB_RING_TRAIN = 0;
  localparam int SB_RING_COMPLETION = 1;
  localparam int SB_RING_REQUEST = 2;
  localparam int SB_TRAIN_CREDITS = 8;
  localparam int SB_COMPLETION_CREDITS = 8;
  localparam int SB_REQUEST_CREDITS = 16;
  localparam int SB_TRAIN_CREDIT_LSB = 48;
  localparam int SB_COMPLETION_CREDIT_LSB = 52;
  localparam int SB_ENTRY_BITS = 138;
  localparam int CFG_CREDITS = 4;

  // LFSR seed of a lane, by lane number mod 8
  function automatic logic [22:0] lane_seed(input int lane);
    case (lane % 8)
      0: lane_seed = 23'h1DBFBC;
      1: lane_seed = 23'h0607BB;
      2: lane_seed = 23'h1EC760;
      3: lane_seed = 23'h18C0DB;
      4: lane_seed = 23'h010F12;
      5: lane_seed = 23'h19CFC9;
      6: lane_seed = 23'h0277CE;
      default: lane_seed = 23'h1BB807;
    endcase
  endfunction

  // Advance the scrambler LFSR by 16 UI
  // Each UI the output bit is state[22] and the state shifts left with feedback
  // state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1], which is
  // G(X) = X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1. Output bit i goes with UI i.
  function automatic logic [22:0] lfsr_next(input logic [22:0] state);
    logic [22:0] s;
    s = state;
    for (int i = 0; i < 16; i++) begin
      s = {s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]};
    end
    lfsr_next = s;
  endfunction

  function automatic logic [15:0] lfsr_word(input logic [22:0] state);
    logic [22:0] s;
    logic [15:0] w;
    s = state;
    for (int i = 0; i < 16; i++) begin
      w[i] = s[22];
      s = {s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]};
    end
    lfsr_word = w;
  endfunction

endpackage
