// Shared constants of the decoder
package sdfec_pkg;

  // lane widths
  localparam int BEAT_POSITIONS = 32;
  localparam int LLR_BITS = 4;
  localparam int BEAT_BITS = BEAT_POSITIONS * LLR_BITS;
  localparam int TILE_POSITIONS = 16;
  localparam int LANES = 4;

  // Chase test patterns of every tile (8, 16 or 32)
  localparam int PATTERNS = 8;

  // tile timing: receive register of beat b to output register of beat b
  localparam int TILE_PIPE = 13;
  localparam int TILE_LATENCY = 7 + TILE_PIPE;

  // window
  localparam int BANKS = 16;
  localparam int BANK_WORDS = 128;
  localparam int WORD_BITS = 64;
  localparam int SECOND_LAG = 127;
  localparam int OUTPUT_LAG = 250;
  localparam int LONGEST_DELAY = 103;

  // configuration reset values
  localparam logic [3:0] SCALE_FIRST_RESET = 4'd6;
  localparam logic [3:0] SCALE_SECOND_RESET = 4'd8;

  // correction count of a decode that found no codeword
  localparam logic [3:0] COUNT_FAILED = 4'hf;

  // delay of buffer tile t in rows
  function automatic int tile_delay(input int t);
    return 19 + 12 * t;
  endfunction

endpackage
