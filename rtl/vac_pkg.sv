// =============================================================================
// vac_pkg.sv : shared widths, token codes and sizes
// =============================================================================

package vac_pkg;

  // ---------------------------------------------------------------------------
  // Record and stream
  // ---------------------------------------------------------------------------
  localparam int RECORD_BITS    = 128;
  localparam int ATTRIBUTES     = 4;
  localparam int SID_BITS       = 4;
  localparam int LANES          = 4;

  // ---------------------------------------------------------------------------
  // Tokens
  // ---------------------------------------------------------------------------
  localparam int WORD_BITS      = 32;
  localparam int TOKEN_WORDS    = 5;
  localparam int TOKEN_BITS     = TOKEN_WORDS * WORD_BITS;
  localparam int BEAT_WORDS     = 8;
  localparam int BEAT_BITS      = BEAT_WORDS * WORD_BITS;

  localparam logic [2:0] KIND_FILLER  = 3'd0;
  localparam logic [2:0] KIND_LITERAL = 3'd1;
  localparam logic [2:0] KIND_EXACT   = 3'd2;
  localparam logic [2:0] KIND_NEAR    = 3'd3;
  localparam logic [2:0] KIND_CONFIG  = 3'd4;

  // ---------------------------------------------------------------------------
  // Configuration fields of a packet or entry
  // ---------------------------------------------------------------------------
  localparam int CFG_WIDTH_LSB  = 0;
  localparam int CFG_ENABLE_LSB = 4;
  localparam int CFG_FLUSH_BIT  = 8;
  localparam int CFG_HASH_OFF_BIT = 9;

  // ---------------------------------------------------------------------------
  // Lane tables
  // ---------------------------------------------------------------------------
  localparam int WINDOW_DEPTH   = 256;
  localparam int POSITION_BITS  = 8;
  localparam int BUCKET_BITS    = 8;
  localparam int TAG_BITS       = 23;

  // ---------------------------------------------------------------------------
  // Credit pools and staging store
  // ---------------------------------------------------------------------------
  localparam int INPUT_QUEUE_DEPTH = 4;
  localparam int PACKER_SLOTS      = 4;
  localparam int STAGING_BEATS     = 128;
  localparam int BANK_DEPTH        = 64;

endpackage
