// kvb shared constants

package kvb_pkg;

  parameter int LANES = 8;

  parameter int SLICES = 8;
  parameter int SLICE_DIMS = 16;
  parameter int SLOTS = 16;
  parameter int TOKENS = 16;
  parameter int BRANCHES = 8;

  parameter logic [31:0] FP32_NEG_ZERO = 32'h8000_0000;

endpackage
