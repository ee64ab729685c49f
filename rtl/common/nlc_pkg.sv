// Sizes and constants shared by every level of Lockhart-NLC.
package nlc_pkg;

  // SIZING
  localparam int TAPS = 2;                 // kernel taps per term, 1 to 3
  localparam int SET_WORDS = 4 * TAPS;     // coefficients of one band's set
  localparam int NRANGES = 64 / SET_WORDS; // ranges in a 64-word bank
  localparam int INDEX_BITS = 4;           // word index within a set

  // SAMPLE AND COEFFICIENT FORMATS
  localparam int SAMPLE_BITS = 16;
  localparam int COEF_BITS = 28;
  localparam int COEF_FRACTION = 26;
  localparam int ACC_BITS = 40;
  localparam int TERM_SHIFT = 15;

  // CONFIGURATION PACKETS
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_UNKNOWN_ADDRESS = 4'd1;
  localparam logic [3:0] STATUS_UNKNOWN_OPCODE = 4'd2;
  localparam logic [3:0] STATUS_BAD_VALUE = 4'd3;
  localparam logic [3:0] STATUS_BUSY = 4'd4;
  localparam logic [3:0] STATUS_READ_ONLY = 4'd5;

  localparam logic [27:0] ID_VALUE = 28'h4C4E00 + 28'(TAPS);   // [27:24] read from the revision cells
  localparam logic [3:0]  METAL_REVISION = 4'd0;

  // ADAPTATION STATES AS READ IN ADAPT_STATUS
  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_INIT = 3'd1;
  localparam logic [2:0] STATE_CAPTURE = 3'd2;
  localparam logic [2:0] STATE_CORRELATE = 3'd3;
  localparam logic [2:0] STATE_UPDATE = 3'd4;
  localparam logic [2:0] STATE_LOAD = 3'd5;

endpackage
