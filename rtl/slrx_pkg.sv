// Sizes, buffer map and crossbar port numbers shared by every unit.
package slrx_pkg;

  // SIZE
  parameter int LANES = 2;                 // resource elements combined per cycle, 1 to 3

  // SAMPLE AND WORD FORMAT
  parameter int SAMPLE_W = 32;             // 16-bit I in [15:0], 16-bit Q in [31:16]
  parameter int SAMPLES_PER_WORD = 8;
  parameter int WORD_W = 256;
  parameter int ADDR_W = 11;               // global word address, 2,048 words

  // BUFFER MAP
  parameter int NUM_BANKS = 8;
  parameter int BANK_ROWS = 256;
  parameter int SUBCARRIERS = 600;
  parameter int WORDS_PER_SYMBOL = 75;     // per antenna
  parameter int NUM_SYMBOLS = 13;          // symbols 0 to 12 are stored, 13 is the gap
  parameter int WP_BASE = 1952;            // working plane, 72 words
  parameter int WP_WORDS = 72;
  parameter int SUMS_BASE = 1952;          // PSCCH rate-recovery sums, 45 words, before any PSSCH
  parameter int PSCCH_SCRATCH_BASE = 2000; // PSCCH combining and 24-point IDFT, 24 words

  function automatic logic [ADDR_W-1:0] data_word(input logic [3:0] symbol, input logic antenna,
                                                  input logic [6:0] word);
    return ADDR_W'((2 * symbol + antenna) * WORDS_PER_SYMBOL + word);
  endfunction

  function automatic logic [2:0] bank_of(input logic [ADDR_W-1:0] address);
    return address[2:0];
  endfunction

  function automatic logic [7:0] row_of(input logic [ADDR_W-1:0] address);
    return address[10:3];
  endfunction

  // CROSSBAR PORTS
  // Lower numbers win a bank; ingress is never refused.
  parameter int PORT_INGRESS = 0;
  parameter int PORT_CHEST = 1;
  parameter int PORT_MRC_A = 2;
  parameter int PORT_MRC_B = 3;
  parameter int PORT_IDFT_RD = 4;
  parameter int PORT_IDFT_WR = 5;
  parameter int PORT_DEMAP = 6;
  parameter int PORT_VITERBI = 7;
  parameter int NUM_PORTS = 8;
  parameter int XBAR_READ_LATENCY = 5;     // cycles from the grant cycle to read data

endpackage
