// ==========================================================================
// dmt_pkg.sv  Format constants and shared types
// ==========================================================================

package dmt_pkg;

  // --------------------------------------------------------------------------
  // Symbol and tone plan
  // --------------------------------------------------------------------------
  localparam int N_FFT        = 1024;
  localparam int N_CP         = 32;
  localparam int N_SYM        = 1056;
  localparam int WORD_SAMPLES = 8;
  localparam int SYM_WORDS    = 132;
  localparam int LANES        = 6;
  localparam int COLUMNS      = 86;
  localparam int PILOTS       = 16;
  localparam int PILOT_FIRST  = 16;
  localparam int PILOT_STEP   = 32;
  localparam int PILOT_AMP    = 1024;
  localparam logic [15:0] TABLE_MARK = 16'h8C97;

  // --------------------------------------------------------------------------
  // Word widths
  // --------------------------------------------------------------------------
  localparam int ADC_W    = 8;    // ADC sample, two's complement
  localparam int BIN_W    = 16;   // FFT output and split output, per component
  localparam int XR_W     = 18;   // rotated tone value X'
  localparam int SL_W     = 18;   // slicer domain: Y, D, e
  localparam int AMP_W    = 12;   // slicer amplitude a(k)
  localparam int THETA_W  = 16;   // common phase, 2^-16 turn
  localparam int SLOPE_W  = 21;   // phase slope, 2^-24 turn per tone, signed

  // --------------------------------------------------------------------------
  // Symbol tag
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [4:0]  backoff;
    logic [31:0] number;
    logic [9:0]  window;
    logic [3:0]  epoch;
    logic [1:0]  slip;
    logic        second;
    logic        lock;
  } tag_t;

  localparam int TAG_W = $bits(tag_t);

  // --------------------------------------------------------------------------
  // Pilot estimate, one per symbol
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [THETA_W-1:0]        theta0;
    logic signed [SLOPE_W-1:0] slope;
    logic                      table_sel;
    logic                      fit_ok;
  } phase_est_t;

  // --------------------------------------------------------------------------
  // Output link codes
  // --------------------------------------------------------------------------
  localparam logic [3:0] CODE_IDLE   = 4'b0000;
  localparam logic [3:0] CODE_HEADER = 4'b1111;
  localparam logic [3:0] CODE_BODY   = 4'b1010;
  localparam logic [3:0] CODE_STATUS = 4'b1001;
  localparam logic [3:0] CODE_CRC    = 4'b1000;

  localparam logic [7:0] HEADER_SYNC = 8'hA5;
  localparam logic [7:0] STATUS_SYNC = 8'h5A;
  localparam logic [1:0] TYPE_DATA   = 2'b00;
  localparam logic [1:0] TYPE_EMPTY  = 2'b01;

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

endpackage
