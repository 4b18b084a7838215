// Gallarate-FDE package
package fde_pkg;

  // lanes and block geometry
  localparam int LANES = 2;
  localparam int BLOCK_SYMBOLS = 512;
  localparam int BLOCK_BEATS = BLOCK_SYMBOLS / LANES;
  localparam int UW_SYMBOLS = 64;
  localparam int PAYLOAD_BEATS = (BLOCK_SYMBOLS - UW_SYMBOLS) / LANES;
  localparam int HEADER_SYMBOLS = 64;
  localparam int HEADER_FIRST_BEAT = PAYLOAD_BEATS - HEADER_SYMBOLS / LANES;

  // port widths
  localparam int FBIN_BITS = 12;
  localparam int SYM_BITS = 14;
  localparam int LLR_BITS = 5;
  localparam int LLR_PER_WORD = 16;
  localparam int FBIN_WIDTH = 2 * FBIN_BITS * LANES;
  localparam int EQBIN_WIDTH = 2 * SYM_BITS * LANES;
  localparam int TSYM_WIDTH = 2 * SYM_BITS * LANES;
  localparam int LLR_WIDTH = LLR_BITS * LLR_PER_WORD;
  localparam int PROF_WIDTH = 16;
  localparam int RING_WIDTH = 8;
  localparam int SCAN_CHAINS = 8;

  // block types, in frame order
  typedef enum logic [1:0] {
    BLOCK_PILOT_A = 2'd0,
    BLOCK_PILOT_B = 2'd1,
    BLOCK_HEADER  = 2'd2,
    BLOCK_DATA    = 2'd3
  } block_type_t;

  // modulations
  typedef enum logic [1:0] {
    MOD_QPSK   = 2'd0,
    MOD_QAM16  = 2'd1,
    MOD_QAM64  = 2'd2,
    MOD_QAM256 = 2'd3
  } modulation_t;

  // profile word, as the profile table holds it
  typedef struct packed {
    logic [2:0]  llr_shift;
    logic [2:0]  pd_shift;
    logic [11:0] step;
    logic [11:0] gain;
    modulation_t modulation;
  } profile_t;

  // descriptor of a block between eqbin and tsym
  typedef struct packed {
    logic [7:0]  snr_scale;
    logic        bank;
    block_type_t block_type;
  } descriptor_t;

  // phase and SNR formats
  localparam int PHASE_BITS = 24;
  localparam int ROM_INDEX_BITS = 10;
  localparam int ROM_VALUE_BITS = 12;
  localparam int SNR_BITS = 8;
  localparam int PROFILES = 16;

  // resets and round trip, in core cycles
  localparam int CORE_RESET_MIN = 64;
  localparam int RING_RESET_MIN = 4;
  localparam int ROUND_TRIP_MAX = 1024;
  localparam int CREDIT_WAIT_MIN = 8;
  localparam int DESCRIPTOR_DEPTH = 8;

  localparam logic [15:0] CFG_WU_RESET = 16'h8002;
  localparam logic [15:0] CFG_PL_RESET = 16'h0009;
  localparam logic [15:0] CFG_DM_RESET = 16'h0000;
endpackage
