// Constants of the transform engine.
package unwrap_dct_pkg;

  // Cycles from a sample on in_data to its result on out_data, same in both modes
  localparam int DCT_LATENCY = 121;

  // INTERNAL FORMAT
  // Must match DATA_BITS and FRACTION_BITS of model/dct.py.
  localparam int DCT_WIDTH = 24;
  localparam int DCT_FRACTION_II = 1;
  localparam int DCT_FRACTION_III = 7;
  localparam logic signed [DCT_WIDTH-1:0] DCT_MAX = {1'b0, {(DCT_WIDTH-1){1'b1}}};
  localparam logic signed [DCT_WIDTH-1:0] DCT_MIN = {1'b1, {(DCT_WIDTH-1){1'b0}}};

  // Sum or difference of two internal values, saturated to DCT_WIDTH bits
  function automatic logic signed [DCT_WIDTH-1:0] dct_saturate(input logic signed [DCT_WIDTH:0] value);
    if (value[DCT_WIDTH] == value[DCT_WIDTH-1]) begin
      return value[DCT_WIDTH-1:0];
    end
    return value[DCT_WIDTH] ? DCT_MIN : DCT_MAX;
  endfunction

endpackage
