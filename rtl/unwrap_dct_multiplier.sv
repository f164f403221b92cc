// Secant multiplier of one level: product in the first stage, rounding and saturation in the second.
module unwrap_dct_multiplier
  import unwrap_dct_pkg::*;
#(
  parameter int SIZE = 64,
  parameter int SLOT = 6   // bits of the slot within a block, log2(SIZE)
) (
  input  logic                        clk,
  input  logic                        mode,       // 0 DCT-II, 1 DCT-III
  input  logic [SLOT-1:0]             next_slot,  // slot of the sample one cycle after this one
  input  logic signed [DCT_WIDTH-1:0] forward,    // from the unit before, in DCT-II
  input  logic signed [DCT_WIDTH-1:0] backward,   // from the unit after, in DCT-III
  output logic signed [DCT_WIDTH-1:0] out_data
);

  `include "unwrap_dct_coefficients.svh"

  localparam int MANTISSA = dct_mantissa_bits(SIZE);
  localparam int FRACTION = MANTISSA - 1;           // mantissa bits below the leading one
  localparam int CODES = dct_shift_count(SIZE);
  localparam int CODE_BITS = (CODES > 1) ? $clog2(CODES) : 1;
  localparam int FIRST_SHIFT = dct_shift(SIZE, 0);
  localparam int PRODUCT = DCT_WIDTH + MANTISSA + 1;
  localparam int KEPT = PRODUCT - FIRST_SHIFT;

  logic direction;
  logic signed [DCT_WIDTH-1:0] in_data;
  logic [FRACTION-1:0] mantissa;
  logic [CODE_BITS-1:0] code;
  logic [CODE_BITS-1:0] code_q;
  logic signed [PRODUCT-1:0] rounding;
  logic signed [PRODUCT-1:0] product;
  logic signed [KEPT-1:0] kept;
  logic signed [KEPT-1:0] scaled;

  always_ff @(posedge clk) begin
    direction <= mode;
  end

  assign in_data = direction ? backward : forward;

  // COEFFICIENT
  // The large tables are looked up a cycle early to keep them off the product
  // path. The small ones are decoded from the slot in the product stage, so
  // that synthesis folds their few constants into the product.

  if (SIZE >= 32) begin : g_table_ahead
    always_ff @(posedge clk) begin
      mantissa <= FRACTION'(dct_mantissa(SIZE, int'(next_slot)));
      code <= CODE_BITS'(dct_shift_code(SIZE, int'(next_slot)));
    end
  end else begin : g_table_decoded
    logic [SLOT-1:0] slot;

    always_ff @(posedge clk) begin
      slot <= next_slot;
    end

    assign mantissa = FRACTION'(dct_mantissa(SIZE, int'(slot)));
    assign code = CODE_BITS'(dct_shift_code(SIZE, int'(slot)));
  end

  // PRODUCT
  // Adding half an LSB of the result, less one for negative products, rounds
  // ties away from zero. Every shift of the level is at least FIRST_SHIFT, so
  // the bits below it are dropped once the constant is in.

  always_comb begin
    rounding = '0;
    for (int i = 0; i < CODES; i++) begin
      if (int'(code) == i) begin
        rounding = (PRODUCT'(1) <<< (dct_shift(SIZE, i) - 1)) - PRODUCT'(in_data[DCT_WIDTH-1]);
      end
    end
  end

  assign product = in_data * signed'({2'b01, mantissa}) + rounding;

  always_ff @(posedge clk) begin
    code_q <= code;
    kept <= KEPT'(product >>> FIRST_SHIFT);
  end

  // SHIFT AND SATURATION

  always_comb begin
    scaled = '0;
    for (int i = 0; i < CODES; i++) begin
      if (int'(code_q) == i) begin
        scaled = kept >>> (dct_shift(SIZE, i) - FIRST_SHIFT);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scaled > KEPT'(DCT_MAX)) begin
      out_data <= DCT_MAX;
    end else if (scaled < KEPT'(DCT_MIN)) begin
      out_data <= DCT_MIN;
    end else begin
      out_data <= scaled[DCT_WIDTH-1:0];
    end
  end

endmodule
