// Sizes, codes and constants shared by the top and the correlator partition.
package sfs_pkg;

  // SIZING
  localparam int HYP_PER_PART = 2;
  localparam int N_PART       = 4;
  localparam int N_HYP        = N_PART * HYP_PER_PART;
  localparam int HYP_ID_W     = 4;

  // DATAPATH WIDTHS
  localparam int IN_W     = 16;  // front-end I and Q
  localparam int SYM_W    = 8;   // scaled symbol
  localparam int DER_W    = 4;   // derotated sample
  localparam int CORR_W   = 12;  // full correlator sum
  localparam int C8_W     = 8;   // rounded sum kept in the delay memory
  localparam int METRIC_W = 16;
  localparam int SCORE_W  = 32;
  localparam int SUM_W    = 32;
  localparam int POS_W    = 20;
  localparam int PHASE_W  = 24;
  localparam int TAPS     = 128;

  // LOCK STATES
  localparam logic [1:0] ST_SEARCH = 2'd0;
  localparam logic [1:0] ST_SELECT = 2'd1;
  localparam logic [1:0] ST_VERIFY = 2'd2;
  localparam logic [1:0] ST_LOCK   = 2'd3;

  // PARTITION CONFIGURATION ADDRESSES
  localparam logic [3:0] CFG_ROW       = 4'd0;
  localparam logic [3:0] CFG_HYP_EN    = 4'd1;
  localparam logic [3:0] CFG_FREQ_BASE = 4'd2;
  localparam logic [3:0] CFG_FREQ_STEP = 4'd3;

  // START FIELD SCRAMBLING SEQUENCE
  // Chip bits follow c[k+8] = c[k] ^ c[k+3] ^ c[k+5] ^ c[k+7], starting from c[0] = 1 and c[1..7] = 0.
  function automatic logic [255:0] scramble_seq();
    logic [7:0]   state;
    logic [255:0] chips;
    logic         feedback;
    state = 8'h01;
    for (int k = 0; k < 256; k++) begin
      chips[k] = state[0];
      feedback = state[0] ^ state[3] ^ state[5] ^ state[7];
      state = {feedback, state[7:1]};
    end
    return chips;
  endfunction

  localparam logic [255:0] SOSF_SCRAMBLE = scramble_seq();

endpackage
