// Constants of the transform engine that other units need.
package unwrap_dct_pkg;

  // 1: coefficients in natural order in both modes.
  // 0: slot t carries coefficient 2 (t mod 32) + t / 32, which saves 31 words a lane.
  localparam bit DCT_NATURAL_ORDER = 1'b1;

  // Cycles from a sample on in_data to its result on out_data, same in both modes
  localparam int DCT_LATENCY = DCT_NATURAL_ORDER ? 166 : 130;

endpackage
